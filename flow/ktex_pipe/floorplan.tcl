# ============================================================================
# floorplan.tcl : pipe outline from its first synthesis
# ============================================================================

# The top level's sizing script holds the rules that shape the A0 and B0
# pipes. The pipe feeds it the count and area of its first synthesis, so
# that both levels derive the same outline.
source [file join [file dirname [info script]] .. ktex_top floorplan_sizes.tcl]

# ----------------------------------------------------------------------------
# First synthesis
# ----------------------------------------------------------------------------

# Standard cells alone. The SRAMs enter the outline from their LEF sizes.
set first_cells      55337
set first_cell_area  8016.2
set least_cell_area  0.13

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set revision [::floorplan::revision]
set planned_width  [::floorplan::get $revision pipe_width]
set planned_height [::floorplan::get $revision pipe_height]

set ::floorplan::pipe_cells     $first_cells
set ::floorplan::pipe_cell_area [expr {max($first_cell_area / $first_cells, $least_cell_area)}]
::floorplan::derive

set width       [::floorplan::get $revision pipe_width]
set height      [::floorplan::get $revision pipe_height]
set margin      [::floorplan::get $revision pipe_core_margin]
set utilization [::floorplan::get $revision pipe_utilization]

if {$width != $planned_width || $height != $planned_height} {
  puts "floorplan: WARNING the top level still plans a $planned_width x $planned_height pipe,\
        the first synthesis gives $width x $height"
}

# Barred cells, ahead of the floorplan's repair
source [file join [file dirname [info script]] .. common dont_use.tcl]

set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts "floorplan: $revision pipe $width x $height um, core margin $margin um,\
      cells and macros fill [format %.1f [expr {100.0 * $utilization}]]% of the core"
