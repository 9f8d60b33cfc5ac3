# ============================================================================
# floorplan.tcl : pipe outline from the top level's sizing script
# ============================================================================

# The top level's sizing script holds the rules and the synthesis figures
# that shape the A0 and B0 pipes, so that both levels take the same outline.
source [file join [file dirname [info script]] .. ktex_top floorplan_sizes.tcl]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set revision    [::floorplan::revision]
set width       [::floorplan::get $revision pipe_width]
set height      [::floorplan::get $revision pipe_height]
set margin      [::floorplan::get $revision pipe_core_margin]
set utilization [::floorplan::get $revision pipe_utilization]

# Barred cells, ahead of the floorplan's repair
source [file join [file dirname [info script]] .. common dont_use.tcl]

set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts "floorplan: $revision pipe $width x $height um, core margin $margin um,\
      placed cells, taps and macros planned at [format %.1f [expr {100.0 * $utilization}]]% of the core"
