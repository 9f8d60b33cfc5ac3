# ============================================================================
# floorplan.tcl : outline checked, notch closed, scan flops swapped in
# ============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]

set revision [::floorplan::revision]
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set units    [$block getDefUnits]

# ============================================================================
# Outline
# ============================================================================

set planned {}
foreach {x y} [::floorplan::get $revision die_polygon] {
  lappend planned [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
}
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  if {[llength $point] == 2} {
    lappend corners $point
  } else {
    lappend corners [list [$point getX] [$point getY]]
  }
}
if {[lsort $corners] ne [lsort $planned]} {
  error "floorplan: die corners $corners differ from floorplan_sizes.tcl, $planned"
}
puts "floorplan: $revision outline has [llength $corners] corners as planned"

# ============================================================================
# Notch
# ============================================================================

# The L2 slice owns the notch on every layer, so keep the router and the
# supply grid out of it even where they look only at the die's box. The
# floorplan of a polygon die already blocks it, and so does any tool that
# reads the DEF, so no wire may run within spacing of the notch's edges.
# The miss pins (M4) and fill pins (M5) end on those edges, and the router
# takes a blockage that meets a pin's end for a fault. On those two layers
# the blockage therefore leaves a window 0.144 um deep in front of each
# pin, a line-end keep-out (0.048 um) wider than the pin on each side, and
# stays closed along the edge between pins. There it reaches 0.072 um into
# the die too, so that no other wire ends within spacing of the edge, as a
# reader of the polygon die sees it.
set die       [$block getDieArea]
set left      [expr {round([::floorplan::get $revision notch_x] * $units)}]
set bottom    [expr {round([::floorplan::get $revision notch_y] * $units)}]
set right     [$die xMax]
set top       [$die yMax]
set depth     [expr {round(0.144 * $units)}]
set margin    [expr {round(0.048 * $units)}]
set inset     [expr {round(0.072 * $units)}]
set end_margin [expr {round(0.048 * $units)}]

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M4 M5} && [$box xMin] == $left && [$box yMin] == $bottom} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Open stretches of an edge, from FIRST to LAST, between windows
proc notch_gaps {first last windows} {
  set gaps {}
  set from $first
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window low high
    if {$low > $from} {
      lappend gaps [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $last} {
    lappend gaps [list $from $last]
  }
  return $gaps
}

foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] ni {M4 M5}} {
    odb::dbObstruction_create $block $layer $left $bottom $right $top
    continue
  }

  # Windows in front of the pins on this layer
  set west_windows  {}
  set south_windows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMax] == $left && [$box yMin] >= $bottom} {
          lappend west_windows [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[$box yMax] == $bottom && [$box xMin] >= $left} {
          lappend south_windows [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }

  # The first and last pin of an edge face a long stretch of blockage, which
  # needs the wider spacing of a long parallel run. With the keep-out alone
  # the router kept one fault at each of these four pins (run top-a0-r4).
  foreach name {west_windows south_windows} {
    set windows [lsort -integer -index 0 [set $name]]
    if {[llength $windows]} {
      lset windows 0 0 [expr {[lindex $windows 0 0] - $end_margin}]
      lset windows end 1 [expr {[lindex $windows end 1] + $end_margin}]
    }
    set $name $windows
  }

  odb::dbObstruction_create $block $layer [expr {$left + $depth}] [expr {$bottom + $depth}] $right $top
  foreach gap [notch_gaps [expr {$bottom + $depth}] $top $west_windows] {
    odb::dbObstruction_create $block $layer [expr {$left - $inset}] [lindex $gap 0] \
        [expr {$left + $depth}] [lindex $gap 1]
  }
  foreach gap [notch_gaps $left $right $south_windows] {
    odb::dbObstruction_create $block $layer [lindex $gap 0] [expr {$bottom - $inset}] \
        [lindex $gap 1] [expr {$bottom + $depth}]
  }
  puts "floorplan: [llength $west_windows] west and [llength $south_windows] south pin windows on [$layer getName]"
}
puts "floorplan: notch closed from ($left, $bottom) on every routing layer"

# ============================================================================
# Scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]
