# ============================================================================
# grid_trim.tcl : top straps cut back at the pipes' edges, M7 landings
#                 of the stacked vias lengthened
# ============================================================================

# The pipes' abstracts may leave M5 open along the port edge for the pins,
# and the core grid's M5 straps then run on into it, onto pin tracks. Cut
# every top wire on M1 to M5 back to the pipe's edge. Vias stay as built.
set block [ord::get_db_block]
set pipes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ktex_pipe"} {
    set box [$inst getBBox]
    lappend pipes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set trimmed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni {M1 M2 M3 M4 M5}} {
        continue
      }
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      set cut 0
      foreach pipe $pipes {
        lassign $pipe px0 py0 px1 py1
        if {$x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} {
          continue
        }
        set cut 1
        if {$y1 - $y0 >= $x1 - $x0} {
          if {$y0 < $py0} { set y1 $py0 } elseif {$y1 > $py1} { set y0 $py1 } else { set y1 $y0 }
        } else {
          if {$x0 < $px0} { set x1 $px0 } elseif {$x1 > $px1} { set x0 $px1 } else { set x1 $x0 }
        }
      }
      if {!$cut} {
        continue
      }
      set shape [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
      incr trimmed
    }
  }
}
puts "grid_trim: $trimmed top supply wires cut back at the pipes"

# ============================================================================
# M7 landings of the stacks
# ============================================================================

# The technology's rule for generated M7 to M8 vias gives the M7 landing no
# enclosure, so a stack's column of cuts ends flush with its M7 at both
# ends, where the deck asks 11 nm on two opposite sides of each cut
# (V7.M7.EN.1). Where the via's M8 reaches past its M7 at both ends, the
# landing gets an M7 piece of its own as tall as that M8, which the M8
# strap covers anyway and which reaches 16 to 20 nm past the end cuts.
# Where the generator trims a strap to the height of the cut column, its
# M8 gives no such room, and the top's ECO stage drops those vias' end rows
# on the routed layout (eco_landings.tcl).
set landings 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set pieces {}
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set m7 {}
      set m8 {}
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name eq "M7"} {
          set m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]]
        } elseif {$name eq "M8"} {
          set m8 [list [$box yMin] [$box yMax]]
        }
      }
      if {$m7 eq "" || $m8 eq ""} {
        continue
      }
      lassign [$wire getViaXY] x y
      lassign $m7 x0 y0 x1 y1 layer
      lassign $m8 top_y0 top_y1
      if {$top_y0 >= $y0 || $top_y1 <= $y1} {
        continue
      }
      lappend pieces [list $layer [expr {$x + $x0}] [expr {$y + $top_y0}] \
          [expr {$x + $x1}] [expr {$y + $top_y1}]]
    }
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      incr landings
    }
  }
}
puts "grid_trim: $landings M7 landings of stacked vias lengthened to their M8"
