# ============================================================================
# sram_pin_access.tcl : SRAM pin columns and supply pin ends kept clear
# ============================================================================

# The SRAM pins are 24 nm squares on M4 at the macro's edge, 48 nm from the
# macro's M4 supply bars. A via from such a pin up to M5 breaks the M4 and
# V4 spacing rules against its neighbours (the first routed pipe kept 376
# faults, all at pin edges that no supply strap covered). A strip of
# blockage on M5 along each pin edge makes the router reach every pin
# along M4. It is made after the grid, so that the straps cross it.
set block   [ord::get_db_block]
set units   [$block getDefUnits]
set outside [expr {round(0.25 * $units)}]
set inside  [expr {round(0.10 * $units)}]
set layer   [[ord::get_db_tech] findLayer M5]

set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set sum  0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr sum $x
      incr pins
    }
  }
  if {!$pins} {
    continue
  }
  if {$sum / $pins < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $inside}]
  } else {
    set x0 [expr {[$box xMax] - $inside}]
    set x1 [expr {[$box xMax] + $outside}]
  }
  odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
  incr strips
}

puts "sram_pin_access: M5 blocked along $strips SRAM pin edges"

# ----------------------------------------------------------------------------
# Supply vias at the ends of the SRAM supply bars
# ----------------------------------------------------------------------------

# Where an M5 strap crosses the end of an SRAM's M4 supply bar, the grid
# puts a narrower via on the part of the bar under the strap, and gives it
# an M4 landing 96 nm tall. Outside the macro that landing stands alone,
# and the deck reads its height as an even multiple of the M4 width and its
# gap to the next bar (88 of M4.W.3 and 16 of M4.S.2 inside the pipes, top
# run top-a0-so3). Such vias are removed. A texel SRAM's bar of 8.264 um
# keeps at least two full vias, since the straps of each net repeat every
# 2.976 um. A view SRAM's bar is 5.984 um long; in both revisions each of
# them keeps at least one, which a rebuild of the grid showed.
set strap_width [expr {round(0.408 * $units)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      if {[$wire getDX] >= $strap_width} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      foreach sram $sram_boxes {
        lassign $sram x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $wire
          incr removed
          break
        }
      }
    }
  }
}

puts "sram_pin_access: $removed supply vias removed at the ends of SRAM supply bars"
