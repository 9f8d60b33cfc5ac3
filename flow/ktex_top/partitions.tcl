# ============================================================================
# partitions.tcl : six pipes on the grid, keep-outs beside the rows
# ============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]

set revision [::floorplan::revision]
set block    [ord::get_db_block]
set units    [$block getDefUnits]

# ============================================================================
# Pipes
# ============================================================================

set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ktex_pipe"} {
    lappend pipes [$inst getName]
  }
}
if {[llength $pipes] != 6} {
  error "partitions: found [llength $pipes] ktex_pipe instances, expected 6"
}

foreach plan [::floorplan::get $revision pipes] {
  lassign $plan name x y orientation
  set matches [lsearch -all -inline -regexp $pipes "(^|/)$name\$"]
  if {[llength $matches] != 1} {
    error "partitions: $name matches '$matches' among $pipes"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name $inst -location [list $x $y] -orientation $orientation -exact
  set placed [$block findInst $inst]
  $placed setPlacementStatus LOCKED
  set box [$placed getBBox]
  puts [format "partitions: %-10s %-3s at (%.3f, %.3f)" $inst $orientation \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  if {[$box xMin] != round($x * $units) || [$box yMin] != round($y * $units)} {
    error "partitions: $inst landed off its planned corner ($x, $y)"
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

# Top cells go only into the spine and the channels between partitions, so
# every other strip of the core beside a row of pipes is blocked. That is the
# outer ends, which hold A0's reserve for the wider B0 pipes, the slivers
# along the die's edge, and the band that B0's shorter north row leaves
# under the north edge.
set core   [$block getCoreArea]
set notch  [expr {round([::floorplan::get $revision notch_x] * $units)}]

proc keep_out {block x0 y0 x1 y1 why} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "partitions: keep-out %-22s (%d %d) to (%d %d)" $why $x0 $y0 $x1 $y1]
  }
}

set rows {}
foreach name $pipes {
  set box [[$block findInst $name] getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

set south [lindex [lsort -integer [dict keys $rows]] 0]
set north [lindex [lsort -integer [dict keys $rows]] end]

# The north row's east end is the notch channel and stays open
dict for {bottom members} $rows {
  set members [lsort -integer -index 0 $members]
  set top     [lindex $members 0 2]
  set first   [lindex $members 0 0]
  set last    [lindex $members end 1]
  keep_out $block [$core xMin] $bottom $first $top "west end"
  if {$bottom != $north} {
    keep_out $block $last $bottom [$core xMax] $top "east end"
  }
}

set north_top [lindex [dict get $rows $north] 0 2]
keep_out $block [$core xMin] [$core yMin] [$core xMax] $south "south sliver"
keep_out $block [$core xMin] $north_top $notch [$core yMax] "north band"
