# ============================================================================
# macros.tcl : texel and view SRAMs of the pipe
# ============================================================================

source [file join [file dirname [info script]] .. ktex_top floorplan_sizes.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDefUnits])}]
}

proc srams_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Each macro's left edge lies on a 4 nm grid. Its M4 supply pins begin
# 48 nm inside it, and the grid's vias onto them are centred on the 1 nm
# grid, so a pin that begins on an odd nanometre under a strap's edge got a
# landing 1 nm short of the pin's end. The deck then read the landing's own
# 96 nm height and its 25 nm gap to a signal pin beside it (88 of M4.W.3
# and 16 of M4.S.2 in the top's run top-a0-so2).
proc place_sram {inst x y orientation} {
  set x [expr {round($x * 250.0) / 250.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macros: %-48s %-2s at (%.3f, %.3f)" [$inst getName] $orientation \
      [um [$box xMin]] [um [$box yMin]]]
  return $box
}

proc keep_out {block box} {
  lassign $box x0 y0 x1 y1
  set units [$block getDefUnits]
  odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Texel banks
# ----------------------------------------------------------------------------

# The eight banks stand in one row on the south core edge, away from the
# spine. Their pins all lie on the west edge, so the banks pair back to
# back, R0 then MY, and each keeps its own pin channel on its outer side.
set texels [srams_of $block fakeregfile_128x64]
if {[llength $texels] != 8} {
  error "macros: found [llength $texels] texel banks, expected 8"
}
set texel_master [[lindex $texels 0] getMaster]
set texel_width  [um [$texel_master getWidth]]
set texel_height [um [$texel_master getHeight]]
set row_end      $::floorplan::texel_row_end
set channel      [expr {($core_x1 - $core_x0 - 2 * $row_end - 8 * $texel_width) / 8.0}]
if {$channel < $::floorplan::texel_pin_channel - 0.01} {
  error "macros: the core leaves $channel um of pin channel, the plan asks for $::floorplan::texel_pin_channel"
}

set pair_width [expr {2 * ($channel + $texel_width)}]
set band_top   $core_y0
foreach {left right} $texels pair {0 1 2 3} {
  set x [expr {$core_x0 + $row_end + $pair * $pair_width + $channel}]
  set box [place_sram $left $x $core_y0 R0]
  set box [place_sram $right [um [$box xMax]] $core_y0 MY]
  set band_top [expr {max($band_top, [um [$box yMax]])}]
}

# Cells stay out of the band and its pin channels altogether. Rows there
# would be too short for taps, so they go too.
set band_top [expr {$band_top + $::env(MACRO_ROWS_HALO_Y)}]
keep_out $block [list $core_x0 $core_y0 $core_x1 $band_top]
set removed 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMin]] < $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts [format "macros: texel band up to %.3f um, %d rows removed under it" $band_top $removed]

# ----------------------------------------------------------------------------
# View table
# ----------------------------------------------------------------------------

# Both halves of the view table sit on the port edge over the request pins,
# back to back with a pin channel each.
set views [srams_of $block fakeram_32x46]
if {[llength $views] != 2} {
  error "macros: found [llength $views] view-table SRAMs, expected 2"
}
set view_master [[lindex $views 0] getMaster]
set view_width  [um [$view_master getWidth]]
set view_height [um [$view_master getHeight]]
set view_channel $::floorplan::texel_pin_channel

set centre [expr {$core_x0 + 0.30 * ($core_x1 - $core_x0)}]
set x      [expr {$centre - $view_width}]
set y      [expr {$core_y1 - $view_height}]
set box    [place_sram [lindex $views 0] $x $y R0]
set left   [um [$box xMin]]
set box    [place_sram [lindex $views 1] [um [$box xMax]] $y MY]
set right  [um [$box xMax]]
set bottom [um [$box yMin]]

keep_out $block [list [expr {$left - $view_channel}] [expr {$bottom - $::env(MACRO_ROWS_HALO_Y)}] \
    [expr {$right + $view_channel}] $core_y1]
