# ============================================================================
# pipe_clock_taps.tcl : pipe clock pins moved to the tree level they need
# ============================================================================

# Each pipe clocks its registers some 300 ps behind its clock pin. The tree
# builder counts less than that from the pipe's timing view, so the pipes'
# registers came 50 to 70 ps after the top's, and hold into the pipes and
# setup out of them paid for it (run top-a0-r2). Each pipe clock pin moves
# to the tree net whose arrival is nearest the top's mean register arrival
# less the pipe's own mean latency, which the pipe's views stage measured.
set block     [ord::get_db_block]
set units     [$block getDefUnits]
set tolerance 10.0

# A tap further than this from the pin would add its own wire's delay, as
# two far pipes on one leaf did in the first run with wired views, which
# put them 350 ps late
set reach [expr {60 * $units}]

set pipe_latency {}
set stream [open $::env(PIPE_CLOCK_LATENCY)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 3} {
    dict set pipe_latency [lindex $line 0] [lindex $line 1]
  } elseif {[string trim $line] ne ""} {
    error "pipe_clock_taps: line not read in $::env(PIPE_CLOCK_LATENCY): $line"
  }
}
close $stream

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found_a xa ya
  lassign [$iterm_b getAvgXY] found_b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# The pipes, listed before any buffer is removed
set pipe_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ktex_pipe"} {
    lappend pipe_insts $inst
  }
}

foreach clock {clk_core clk_fabric} {
  if {![dict exists $pipe_latency $clock]} {
    error "pipe_clock_taps: no pipe latency of $clock"
  }

  # Mean arrival at the top's own registers
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[[get_property [get_property $pin instance] liberty_cell] name] eq "ktex_pipe"} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set target [expr {$total / $count - [dict get $pipe_latency $clock]}]

  # Outputs of the tree's buffers, with their arrival
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*_$clock [$inst getName]] && ![string match clkbuf_*_${clock}_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set arrival [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {$arrival ne ""} {
          lappend taps [list $arrival $iterm]
        }
      }
    }
  }

  foreach inst $pipe_insts {
    set iterm   [$inst findITerm $clock]
    set now     [rise_arrival [get_pins [$inst getName]/$clock]]
    if {$now eq "" || $now - $target < $tolerance} {
      puts [format "pipe_clock_taps: %s/%s at %.1f ps, aim %.1f ps, kept" [$inst getName] $clock $now $target]
      continue
    }

    # The nearest tap among those within the tolerance of the aim, else
    # the one whose arrival comes closest to it
    set best ""
    set best_key ""
    foreach tap $taps {
      lassign $tap arrival driver
      set gap [expr {abs($arrival - $target)}]
      set length [distance $driver $iterm]
      if {$length > $reach || $arrival >= $now || $gap >= $now - $target} {
        continue
      }
      set key [expr {$gap <= $tolerance ? $length : 1e12 + $gap}]
      if {$best eq "" || $key < $best_key} {
        set best $tap
        set best_key $key
      }
    }
    if {$best eq ""} {
      puts [format "pipe_clock_taps: %s/%s at %.1f ps, aim %.1f ps, kept: no earlier tap within %.0f um" \
          [$inst getName] $clock $now $target [expr {$reach / double($units)}]]
      continue
    }
    lassign $best arrival driver
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [$driver getNet]
    puts [format "pipe_clock_taps: %s/%s from %.1f ps to the net of %s at %.1f ps, aim %.1f ps" \
        [$inst getName] $clock $now [[$driver getInst] getName] $arrival $target]

    # A buffer left without loads goes, and so on up the tree
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set lone [lindex [$old_net getITerms] 0]
      if {![$lone isOutputSignal]} {
        break
      }
      set buffer [$lone getInst]
      set parent "NULL"
      foreach input [$buffer getITerms] {
        if {[$input isInputSignal]} {
          set parent [$input getNet]
        }
      }
      puts "pipe_clock_taps: [$buffer getName] drives nothing now and is removed"
      set kept {}
      foreach tap $taps {
        if {[[lindex $tap 1] getInst] ne $buffer} {
          lappend kept $tap
        }
      }
      set taps $kept
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $parent
    }
  }
}

estimate_parasitics -placement
foreach clock {clk_core clk_fabric} {
  foreach pin [get_pins u_pipe*/$clock] {
    puts [format "pipe_clock_taps: %s now at %.1f ps" [get_full_name $pin] [rise_arrival $pin]]
  }
}
