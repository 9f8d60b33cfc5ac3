# ============================================================================
# sram_bar_vias.tcl : each SRAM supply bar keeps two supply vias
# ============================================================================

# The grid step removes the vias that stand only partly on an SRAM's M4
# supply bar. A bar left with one via carries the SRAM's current through it,
# which gave the B0 stack its 4.789% drop (runs/ir-b0-x1.rst). The step
# stops where any bar keeps fewer than two vias of its net from M4.
set block [ord::get_db_block]
set short {}
set bars  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box         [$inst getBBox]
  set orientation [$inst getOrient]
  set width       [$master getWidth]
  set height      [$master getHeight]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend short "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      continue
    }
    # Vias from M4 on the net, by centre
    set cuts {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        lappend cuts [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$orientation in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orientation in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        if {$orientation ni {R0 MY MX R180}} {
          error "sram_bar_vias: [$inst getName] has orientation $orientation"
        }
        set x0 [expr {$x0 + [$box xMin]}]
        set x1 [expr {$x1 + [$box xMin]}]
        set y0 [expr {$y0 + [$box yMin]}]
        set y1 [expr {$y1 + [$box yMin]}]
        set count 0
        foreach cut $cuts {
          lassign $cut x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr count
          }
        }
        incr bars
        if {$count < 2} {
          lappend short [format "%s %s bar at y %.3f um keeps %d vias" [$inst getName] \
              [$net getName] [expr {($y0 + $y1) / 2000.0}] $count]
        }
      }
    }
  }
}
if {[llength $short]} {
  foreach line [lrange $short 0 19] {
    puts "sram_bar_vias: $line"
  }
  error "sram_bar_vias: [llength $short] of $bars SRAM supply bars keep fewer than two vias"
}
if {!$bars} {
  error "sram_bar_vias: no SRAM supply bar found"
}
puts "sram_bar_vias: each of $bars SRAM supply bars keeps at least two vias"
