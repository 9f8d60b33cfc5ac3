# ============================================================================
# macros.tcl : texel and view SRAMs of the pipe
# ============================================================================

source [file join [file dirname [info script]] .. ktex_top floorplan_sizes.tcl]
source [file join [file dirname [info script]] straps.tcl]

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
set x      [expr {round(($centre - $view_width) * 250.0) / 250.0}]
set y      [expr {$core_y1 - $view_height}]

# Supply bars on the strap pitch
# The grid keeps a via on an SRAM's M4 supply bar only under a whole M5
# strap of the bar's net (sram_pin_access.tcl). A view SRAM's bars are
# 5.984 um long and the straps of a net repeat every 2.976 um, so a bar
# holds one or two whole straps by the pair's place. In B0 each VDD bar of
# the high SRAM kept one via, and the stacked drop read 4.789% there
# (runs/ir-b0-x1.rst). The pair moves by the least step of 4 nm, east
# first, that leaves every bar of both SRAMs two whole straps of its net
# with 0.1 um to spare at its ends.
proc bar_spans {master} {
  set spans {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend spans [list [string tolower $type] [um [$box xMin]] [um [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

proc bars_on_straps {spans width core_x0 places} {
  foreach place $places {
    lassign $place x orientation
    foreach span $spans {
      lassign $span net a b
      if {$orientation eq "MY"} {
        lassign [list [expr {$x + $width - $b}] [expr {$x + $width - $a}]] a b
      } else {
        lassign [list [expr {$x + $a}] [expr {$x + $b}]] a b
      }
      if {[llength [::straps::whole $core_x0 $net $a $b 0.1]] < 2} {
        return 0
      }
    }
  }
  return 1
}

set spans [bar_spans $view_master]
if {![llength $spans]} {
  error "macros: the view SRAM has no M4 supply bars"
}
set shift ""
for {set step 0} {$step * 0.004 < $::straps::pitch} {incr step} {
  foreach move [list [expr {$step * 0.004}] [expr {-$step * 0.004}]] {
    set places [list [list [expr {$x + $move}] R0] [list [expr {$x + $move + $view_width}] MY]]
    if {[bars_on_straps $spans $view_width $core_x0 $places]} {
      set shift $move
      break
    }
  }
  if {$shift ne ""} {
    break
  }
}
if {$shift eq ""} {
  error "macros: no place of the view pair leaves each supply bar two whole straps"
}
set x [expr {$x + $shift}]
puts [format "macros: view pair moved %.3f um onto the strap pitch" $shift]
set box    [place_sram [lindex $views 0] $x $y R0]
set left   [um [$box xMin]]
set box    [place_sram [lindex $views 1] [um [$box xMax]] $y MY]
set right  [um [$box xMax]]
set bottom [um [$box yMin]]

keep_out $block [list [expr {$left - $view_channel}] [expr {$bottom - $::env(MACRO_ROWS_HALO_Y)}] \
    [expr {$right + $view_channel}] $core_y1]
