# ============================================================================
# straps.tcl : the pipe's M5 strap plan, read by the grid and the SRAM
#              placement
# ============================================================================

namespace eval ::straps {
  # Width, gap and pitch in um. The offset is the centre of the first strap
  # from the core's west edge.
  variable width   0.408
  variable spacing 0.072
  variable pitch   2.976
  variable offset  1.5
}

# Spans in um of the whole straps of NET ("power" or "ground") that lie
# inside the span from X0 to X1 with MARGIN to spare at each end. The grid
# builds the ground strap at the offset and the power strap one width and
# one gap east of it (the floorplan DEF of both revisions: ground straps
# centred at 2.580 um and power straps at 3.060 um, with the core's west
# edge at 1.080 um).
proc ::straps::whole {core_x0 net x0 x1 margin} {
  variable width
  variable spacing
  variable pitch
  variable offset
  set first [expr {$core_x0 + $offset + ($net eq "power" ? $width + $spacing : 0.0)}]
  set k     [expr {int(ceil(($x0 + $margin + $width / 2.0 - $first) / $pitch - 1e-9))}]
  set spans {}
  while 1 {
    set centre [expr {$first + $k * $pitch}]
    if {$centre + $width / 2.0 > $x1 - $margin + 1e-9} {
      break
    }
    if {$centre - $width / 2.0 >= $x0 + $margin - 1e-9} {
      lappend spans [list [expr {$centre - $width / 2.0}] [expr {$centre + $width / 2.0}]]
    }
    incr k
  }
  return $spans
}
