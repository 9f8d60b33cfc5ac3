# ============================================================================
# pins.tcl : top-level pins by interface and edge, with their table
# ============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]
source [file join [file dirname [info script]] tracks.tcl]

namespace eval ::pins {
  variable revision [::floorplan::revision]
  variable depth    0.384
  variable rows     {}

  proc size {name} {
    return [::floorplan::get $pins::revision $name]
  }

  # Centre lines of a layer's tracks inside [low, high], every step-th one
  proc tracks {layer low high step} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set units [$block getDefUnits]
    set layer [$tech findLayer $layer]
    set grid  [$block findTrackGrid $layer]
    set axis  [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
    lassign [$grid getGridPattern$axis 0] origin count pitch
    set first [expr {int(ceil(($low * $units - $origin) / double($pitch)))}]
    set last  [expr {int(floor(($high * $units - $origin) / double($pitch)))}]
    set lines {}
    for {set k $first} {$k <= $last} {incr k $step} {
      lappend lines [expr {($origin + $k * $pitch) / double($units)}]
    }
    return $lines
  }

  # Bits of the named ports, in index order
  proc bits {args} {
    set terms [lmap term [[ord::get_db_block] getBTerms] {$term getName}]
    set bits {}
    foreach port $args {
      set found {}
      foreach name $terms {
        if {$name eq $port} {
          lappend found [list -1 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name - base index] && $base eq $port} {
          lappend found [list $index $name]
        }
      }
      foreach item [lsort -integer -index 0 $found] {
        lappend bits [lindex $item 1]
      }
    }
    return $bits
  }

  proc place {name layer x y edge} {
    variable depth
    variable rows
    set tech  [ord::get_db_tech]
    set width [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
    if {$edge eq "west" || $edge eq "notch_west"} {
      set box [list $depth $width]
    } else {
      set box [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $box
    lappend rows [list $name $layer [format %.3f $x] [format %.3f $y] $edge]
  }

  proc fill {names slots layer edge fixed} {
    if {[llength $names] > [llength $slots]} {
      error "pins: $edge on $layer has [llength $slots] places for [llength $names] pins"
    }
    foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
      if {$edge eq "west" || $edge eq "notch_west"} {
        place $name $layer $fixed $slot $edge
      } else {
        place $name $layer $slot $fixed $edge
      }
    }
  }
}

set half     [expr {$pins::depth / 2.0}]
set spine_y0 [pins::size spine_y0]
set spine_y1 [pins::size spine_y1]
set die_y0   [pins::size die_y0]
set notch_x  [pins::size notch_x]
set notch_y  [pins::size notch_y]

# ============================================================================
# West edge: request, clocks, resets and scan
# ============================================================================

# Clocks and resets sit mid-spine on M4, the two clocks one place apart
set spine_m4 [pins::tracks M4 [expr {$spine_y0 + 0.5}] [expr {$spine_y1 - 0.5}] 2]
set spine_m6 [pins::tracks M6 [expr {$spine_y0 + 0.5}] [expr {$spine_y1 - 0.5}] 2]
set middle   [expr {[llength $spine_m4] / 2}]
set slots    [lrange $spine_m4 [expr {$middle - 2}] [expr {$middle + 2}]]
foreach name {rst_core_n clk_core - clk_fabric rst_fabric_n} slot $slots {
  if {$name ne "-"} {
    pins::place $name M4 $half $slot west
  }
}
set request_m4 [concat [lrange $spine_m4 0 [expr {$middle - 4}]] \
                       [lrange $spine_m4 [expr {$middle + 4}] end]]

# The request fills the spine's end, then M6 over the north-row pipe. The
# handshake and the header bits, which decide req_ready, go nearest.
set words    [pins::bits req_data]
set request  [concat [pins::bits req_valid req_ready] \
                     [lreverse [lrange $words 435 443]] [lrange $words 0 434]]
set north_m6 [pins::tracks M6 [expr {$spine_y1 + 0.5}] [pins::size die_y1] 2]
set count_m4 [llength $request_m4]
set count_m6 [llength $spine_m6]
pins::fill [lrange $request 0 [expr {$count_m4 - 1}]] $request_m4 M4 west $half
set request  [lrange $request $count_m4 end]
pins::fill [lrange $request 0 [expr {$count_m6 - 1}]] $spine_m6 M6 west $half
pins::fill [lrange $request $count_m6 end] $north_m6 M6 west $half

# Scan ports on M6 over the west end of the south row
set scan     [pins::bits scan_en scan_mode scan_in scan_out]
set south_m6 [lreverse [pins::tracks M6 [expr {$spine_y0 - 12.0}] [expr {$spine_y0 - 0.5}] 2]]
pins::fill $scan $south_m6 M6 west $half

# ============================================================================
# South edge: results on M7 across the south row
# ============================================================================

# Each pipe's 96 result bits sit together on every second M7 track, below
# the middle of the pipe's own result pins, so that its queue in the spine
# has them in reach. The tags and the handshake sit below the middle of all.
proc pins::result_centre {master pipe} {
  set units [[ord::get_db_block] getDefUnits]
  set sum   0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match "pres_data*" [$mterm getName]]} {
      set box [$mterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
      incr count
    }
  }
  foreach plan [pins::size pipes] {
    lassign $plan name x
    if {$name eq "u_pipe$pipe"} {
      return [expr {$x + $sum / $count}]
    }
  }
}

set master  [[ord::get_db] findMaster ktex_pipe]
set words   [pins::bits res_data]
set pitch   [expr {2 * 0.064}]
set groups  {}
for {set pipe 0} {$pipe < 6} {incr pipe} {
  set bits [lrange $words [expr {96 * $pipe}] [expr {96 * $pipe + 95}]]
  lappend groups [list [pins::result_centre $master $pipe] $bits]
}
set middle [expr {([lindex $groups 1 0] + [lindex $groups 2 0]) / 2.0}]
lappend groups [list $middle [concat [pins::bits res_valid] [lrange $words 576 599] \
                                   [pins::bits res_credit]]]

# West to east by their wanted centres, each pushed clear of the one before
set next 0.0
foreach group [lsort -real -index 0 $groups] {
  lassign $group centre bits
  set start [expr {max($next, $centre - [llength $bits] * $pitch / 2.0)}]
  set slots [pins::tracks M7 $start [expr {$start + [llength $bits] * $pitch}] 2]
  pins::fill $bits $slots M7 south [expr {$die_y0 + $half}]
  set next [expr {[lindex $slots [expr {[llength $bits] - 1}]] + 2 * $pitch}]
}

# ============================================================================
# Notch edges: fill beats facing south, misses facing west
# ============================================================================

# Notch pins take every third track. Their ends face the notch's blockage,
# which leaves a window in front of each pin and must stand a line-end
# keep-out (0.048 um) clear of the pin's sides, and the blockage between
# two windows then still closes both tracks between the pins.
set fill [pins::bits fill_valid fill_ready fill_data]
set fill_at [pins::tracks M5 [expr {$notch_x + 1.0}] [expr {$notch_x + 40.0}] 3]
pins::fill $fill $fill_at M5 notch_south [expr {$notch_y - $half}]

set miss [pins::bits miss_valid miss_ready miss_data]
set miss_at [pins::tracks M4 [expr {$notch_y + 0.5}] [expr {$notch_y + 10.0}] 3]
pins::fill $miss $miss_at M4 notch_west [expr {$notch_x - $half}]

# ============================================================================
# Table
# ============================================================================

set unplaced [lmap term [[ord::get_db_block] getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "pins: no place for [join [lrange $unplaced 0 9] {, }]"
}

set table [open [file join $::env(RESULTS_DIR) pins.tsv] w]
puts $table "pin\tlayer\tx\ty\tedge"
foreach row $pins::rows {
  puts $table [join $row \t]
}
close $table
puts "pins: [llength $pins::rows] placed, table in [file join $::env(RESULTS_DIR) pins.tsv]"
