# ============================================================================
# sram_pin_access.tcl : M5 kept off the SRAM pin columns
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
