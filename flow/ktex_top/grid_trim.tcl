# ============================================================================
# grid_trim.tcl : top straps cut back at the pipes' edges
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
