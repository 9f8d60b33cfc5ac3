# ============================================================================
# tracks.tcl : platform tracks held on the A0 grid in every revision
# ============================================================================

# Tracks count from the die's corner. B0's corner sits on the strip, which is
# no whole number of the 64 nm M6 and M7 pitches, so shift those patterns back
# onto the grid that starts at zero. West-edge pins then keep their places.
set block [ord::get_db_block]
set die   [$block getDieArea]
set x0    [$die xMin]
set y0    [$die yMin]

foreach grid [$block getTrackGrids] {
  set layer    [$grid getTechLayer]
  set patterns {}
  set shifted  0

  foreach axis {X Y} corner [list $x0 $y0] {
    for {set i 0} {$i < [$grid getNumGridPatterns$axis]} {incr i} {
      lassign [$grid getGridPattern$axis $i] origin count step
      set error [expr {$corner % $step}]
      if {$error != 0} {
        set origin [expr {$origin - $error}]
        if {$origin < $corner} {
          incr origin $step
          incr count -1
        }
        set shifted 1
      }
      lappend patterns $axis $origin $count $step
    }
  }

  if {$shifted} {
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach {axis origin count step} $patterns {
      $grid addGridPattern$axis $origin $count $step
    }
    puts "tracks: [$layer getName] shifted onto the zero-based grid"
  }
}
