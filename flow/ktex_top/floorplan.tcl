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
# miss and fill pins end on the notch's edges on M4 and M5, and the router
# takes a blockage that meets a pin's end for a spacing fault, so on those
# two layers the blockage stands 0.144 um (three M4 tracks) back from both
# edges. No wire fits along that strip. The floorplan of a polygon die
# already blocks the notch on every layer, and those M4 and M5 blockages
# give way to the ones set back.
set die       [$block getDieArea]
set left      [expr {round([::floorplan::get $revision notch_x] * $units)}]
set bottom    [expr {round([::floorplan::get $revision notch_y] * $units)}]
set clearance [expr {round(0.144 * $units)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M4 M5} && [$box xMin] == $left && [$box yMin] == $bottom} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] in {M4 M5}} {
    odb::dbObstruction_create $block $layer [expr {$left + $clearance}] [expr {$bottom + $clearance}] \
        [$die xMax] [$die yMax]
  } else {
    odb::dbObstruction_create $block $layer $left $bottom [$die xMax] [$die yMax]
  }
}
puts "floorplan: notch closed from ($left, $bottom) on every routing layer"

# ============================================================================
# Scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]
