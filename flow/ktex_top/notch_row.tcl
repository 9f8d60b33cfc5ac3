# ============================================================================
# notch_row.tcl : B0 keeps cells out of the top row under the notch
# ============================================================================

# East of the notch the core's top edge is the top row's VDD rail, 0.27 um
# under the notch's edge, where the fill pins stand on M5 down to 0.384 um
# inside the die. The grid ends each M5 strap at the last rail that it can
# join, so that rail takes no via from M5 and is fed only along M1 and M2
# from its ends. In run top-b0-so4 the fill pins' buffers in that row
# dropped 12.4 mV (1.765%, limit 1.5%), against 1.5 mV one row lower.
#
# B0 places no cell in that row. Sourced after the clock tree is built,
# ahead of the repair and its legalization, which move the row's cells
# down: made at the floorplan, the blockage changed the placement, and the
# repair after the tree left 50 ends short by up to 80.1 ps, against 4 on
# the unchanged placement (runs top-b0-r11 and r12). The blockage is made
# in the gaps between the row's taps and end caps, which stay. A0 keeps its
# signed-off layout, whose drop there stays inside the limit (1.24% in run
# top-a0-so6).
source [file join [file dirname [info script]] floorplan_sizes.tcl]

set revision [::floorplan::revision]
if {$revision eq "B0"} {
  set block      [ord::get_db_block]
  set units      [$block getDefUnits]
  set row_height [expr {round($::floorplan::row_height * $units)}]
  set left       [expr {round([::floorplan::get $revision notch_x] * $units)}]
  set edge       [expr {round([::floorplan::get $revision notch_y] * $units)}]
  set right      [[$block getDieArea] xMax]
  set bottom     [expr {$edge - 2 * $row_height}]

  # Fixed cells in the row, as spans along x
  set fixed {}
  set moving 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $edge} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed [list [$box xMin] [$box xMax]]
    } else {
      incr moving
    }
  }

  set from   $left
  set boxes  0
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span x0 x1
    if {$x0 > $from} {
      odb::dbBlockage_create $block $from $bottom $x0 $edge
      incr boxes
    }
    set from [expr {max($from, $x1)}]
  }
  if {$from < $right} {
    odb::dbBlockage_create $block $from $bottom $right $edge
    incr boxes
  }
  puts [format "notch_row: %d cells leave the top row under the notch, %.3f to %.3f um, in %d gaps between %d fixed cells" \
      $moving [expr {double($bottom) / $units}] [expr {double($edge) / $units}] $boxes [llength $fixed]]
}
