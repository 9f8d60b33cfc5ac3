# ============================================================================
# flat_timing.tcl : the whole block timed flat, or one pipe alone
# ============================================================================

set level   $::env(FLAT_LEVEL)
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set pipes   {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5}
file mkdir $reports

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# Libraries and netlists
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

read_verilog $::env(FLAT_PIPE).v
if {$level eq "ktex_top"} {
  read_verilog $::env(FLAT_TOP).v
  link_design -hier ktex_top
} else {
  link_design ktex_pipe
}

# One file per level, read once for each copy of the pipe
if {$level eq "ktex_top"} {
  set top_tree $::env(FLAT_TOP_TREE)
  read_spef [expr {$top_tree ? "$::env(FLAT_TOP).spef" : "$::env(FLAT_TOP).noclock.spef"}]
  foreach pipe $pipes {
    read_spef -path $pipe $::env(FLAT_PIPE).spef
  }
} else {
  read_spef $::env(FLAT_PIPE).spef
}

# ============================================================================
# Stand-in clock tree of the top
# ============================================================================

# get_cells returns the leaf cells of every level, so the top's own cells
# are told apart by name
set top_cells {}
if {$level eq "ktex_top"} {
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[lindex [split $name /] 0] ni $pipes} {
      dict set top_cells $name $cell
    }
  }
}

# Until the top has its own tree, its clock nets are wires with no load, so
# every pipe's clock pin sees the port's edge at once and the pipes' own
# trees are timed as built. Each load of a clock port in the top gets a wire
# delay equal to the pipe's mean insertion delay from its clock pin, which is
# the latency that the top's tree will be balanced to, and its clock gates
# pass the edge at once. The delays are annotated rather than set as ideal
# latencies, so that the port budgets still find a register at the mean
# arrival.
set alone {}
set stand_in {}
if {$level eq "ktex_top"} {
  set stream [open $::env(FLAT_PIPE_ALONE)]
  set alone [read $stream]
  close $stream

  if {!$top_tree} {
    # Loads of the clock ports, and the clock gates behind them
    set delays {}
    set gates {}
    foreach clock [dict keys [dict get $alone latency]] {
      set latency [format %.3f [dict get $alone latency $clock]]
      set queue [list [get_nets $clock]]
      set first 1
      set count 0
      while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $stand_in $name]} {
          continue
        }
        dict set stand_in $name $clock
        set_load -subtract_pin_load 0 $net
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          if {![dict exists $top_cells [get_full_name $cell]]} {
            continue
          }
          if {$first} {
            lappend delays [list $clock [get_full_name $pin] $latency]
            incr count
          }
          if {[get_property $cell is_clock_gate]} {
            lappend gates [list [get_property $cell ref_name] [get_full_name $cell] [get_full_name $pin] \
                [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]]
          }
          if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer]
              || [get_property $cell is_inverter]} {
            lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          }
        }
        set first 0
      }
      dict set alone stand_in_loads $clock $count
    }

    # SDF names escape every character but the divider
    proc sdf_name {name} {
      regsub -all {([^A-Za-z0-9_/])} [string map {\\ {}} $name] {\\\1}
    }
    set stream [open [file join $reports stand_in.sdf] w]
    puts $stream "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"ktex_top\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
    puts $stream " (CELL\n  (CELLTYPE \"ktex_top\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE"
    foreach item $delays {
      lassign $item from to value
      puts $stream "    (INTERCONNECT $from [sdf_name $to] (${value}::${value}) (${value}::${value}))"
    }
    puts $stream "   )\n  )\n )"
    foreach item $gates {
      lassign $item type name input output
      set input [lindex [split $input /] end]
      set output [lindex [split $output /] end]
      puts $stream " (CELL\n  (CELLTYPE \"$type\")\n  (INSTANCE [sdf_name $name])"
      puts $stream "  (DELAY\n   (ABSOLUTE\n    (IOPATH (posedge $input) $output (0::0) (0::0))\n   )\n  )\n )"
    }
    puts $stream ")"
    close $stream
    read_sdf [file join $reports stand_in.sdf]

    # A real tree shares its trunk, which reconvergence takes back, so the
    # stand-in's wires carry no derate
    set port_nets [get_nets [dict keys [dict get $alone latency]]]
    set_timing_derate -early 1.0 -net_delay $port_nets
    set_timing_derate -late  1.0 -net_delay $port_nets
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

# The top's constraints have no crossing between the clocks, which meet only
# inside the pipes. The bounds of the pipe's own constraints are set again
# here for the flat netlist, one core period with no hold check.
if {$level eq "ktex_top"} {
  set bound [get_property [get_clocks clk_core] period]
  foreach {launch capture} {clk_core clk_fabric clk_fabric clk_core} {
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }

  # The top's functional constraints take setup off the chains' links into
  # the pipes' scan_in pins, for the reason given there. Those pins end
  # paths in the top's own run and lie inside the paths here, so the same
  # exception is set through them. Without it the link from u_pipe3 to
  # u_pipe4 read -50.0 ps in the B0 flat run (run checks-b0-9).
  if {$mode eq "func"} {
    set_false_path -setup -through [get_pins -quiet {u_pipe*/scan_in[*]}]
  }
}

# ============================================================================
# Path sets
# ============================================================================

set pipe_cells {}
if {$level eq "ktex_top"} {
  foreach pipe $pipes {
    dict set pipe_cells $pipe [get_cells $pipe/*]
  }
  set top_cells [dict values $top_cells]
  set all_pipes [concat {*}[dict values $pipe_cells]]
  set sets [list \
    top          $top_cells        $top_cells \
    "top to pipe" $top_cells       $all_pipes \
    "pipe to top" $all_pipes       $top_cells]
  foreach pipe $pipes {
    lappend sets "inside $pipe" [dict get $pipe_cells $pipe] [dict get $pipe_cells $pipe]
  }
} else {
  set inner [get_cells *]
  set sets [list "inside pipe" $inner $inner]
}
set ports [list inputs [all_inputs] {} outputs {} [all_outputs]]
# The first group, any, takes the worst of all groups, clock gating checks
# among them, whose group names differ between timers
set groups [concat [list any] $clocks [list "path delay"]]

proc worst {delay from to group} {
  set options [list -path_delay $delay -group_path_count 1]
  if {$group ne "any"} {
    lappend options -path_group [list $group]
  }
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  set slacks [lmap path [find_timing_paths {*}$options] { get_property $path slack }]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# ============================================================================
# Slack
# ============================================================================

# Every group in every set of paths
set table {}
set failing {}
foreach {name from to} [concat [list all {} {}] $sets $ports] {
  foreach group $groups {
    set row {}
    foreach delay {max min} {
      set slack [worst $delay $from $to $group]
      lappend row $slack
      if {$group eq "any" && $slack ne "" && $slack < 0} {
        lappend failing "$name, [expr {$delay eq {max} ? {setup} : {hold}}] [ps $slack] ps"
      }
    }
    if {[lindex $row 0] ne "" || [lindex $row 1] ne ""} {
      lappend table [list $name $group {*}$row]
    }
  }
}

# Worst hold and setup inside the pipe, and the mean insertion delay from
# the clock port's loads to the flip-flops, for the flat run
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {$level eq "ktex_pipe"} {
  set figures {}
  foreach clock $clocks {
    dict set figures setup $clock [worst max $inner $inner $clock]
    dict set figures hold $clock [worst min $inner $inner $clock]
    set flops {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        lappend flops $pin
      }
    }
    set entry [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    dict set figures latency $clock [expr {[mean_arrival $flops] - [mean_arrival $entry]}]
    dict set figures registers $clock [llength $flops]
  }
  set stream [open [file join $reports pipe_alone.dict] w]
  puts $stream $figures
  close $stream
}

# ============================================================================
# Parasitics annotation
# ============================================================================

# A driver with loads and no parasitics is timed as a bare pin. Apart from
# the stand-in clock nets there must be none, which also shows that every
# copy of the pipe found its file.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # A port's net bears the port's name
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    # Tie cells drive constants
    set cell [get_cells -of_objects $driver]
    if {![llength [get_pins -of_objects $cell -filter "direction == input"]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend bare $name
    continue
  }
  if {$net in {"" NULL} || [dict exists $stand_in [get_full_name $net]]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  lappend failing "[llength $bare] drivers with loads have no parasitics, first [join [lrange $bare 0 4] {, }]"
}

# ============================================================================
# Summary
# ============================================================================

# Tables
set stream [open [file join $reports summary.txt] w]
set title [expr {$level eq "ktex_top" ? "ktex_top with six ktex_pipe, flat" : "ktex_pipe alone"}]
puts $stream "$title, $corner corner, $mode mode"
if {$level eq "ktex_top"} {
  if {$top_tree} {
    puts $stream "top clock tree: built"
  } else {
    puts $stream "top clock tree: stand-in, loads of each clock port at the pipe's mean insertion delay"
    foreach clock [dict keys [dict get $alone latency]] {
      puts $stream [format "  %-11s %8s ps to %d loads" $clock \
          [ps [dict get $alone latency $clock]] [dict get $alone stand_in_loads $clock]]
    }
  }
}
puts $stream ""

puts $stream "Worst slack (ps) by set of paths and path group"
puts $stream [format "%-15s %-26s %9s %9s" paths group setup hold]
foreach row $table {
  lassign $row name group setup hold
  puts $stream [format "%-15s %-26s %9s %9s" $name $group [ps $setup] [ps $hold]]
}

if {$level eq "ktex_top"} {
  puts $stream ""
  puts $stream "Reg-to-reg slack (ps) inside each pipe, against the pipe alone"
  puts $stream [format "%-11s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" \
      clock check alone {*}$pipes change]
  foreach clock $clocks {
    foreach {check delay key} {setup max setup hold min hold} {
      set reference [dict get $alone $key $clock]
      set values {}
      set change ""
      foreach pipe $pipes {
        set cells [dict get $pipe_cells $pipe]
        set slack [worst $delay $cells $cells $clock]
        lappend values [ps $slack]
        if {$slack ne "" && $reference ne ""} {
          set delta [expr {$slack - $reference}]
          if {$change eq "" || $delta < $change} {
            set change $delta
          }
        }
      }
      puts $stream [format "%-11s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" \
          $clock $check [ps $reference] {*}$values [ps $change]]
    }
  }
}

# The pipe alone is a reference for the flat run, and its own sign-off
# judges its slack
if {![llength $table]} {
  lappend failing "no timed path"
} elseif {$level eq "ktex_pipe"} {
  set failing [lsearch -all -inline $failing "*parasitics*"]
}
puts $stream ""
foreach item $failing {
  puts $stream "  FAIL  $item"
}
set verdict [expr {[llength $failing] ? "FAIL" : "PASS"}]
puts $stream "flat_timing: $verdict, $level, $corner, $mode"
close $stream

# ============================================================================
# Worst paths
# ============================================================================

set stream [open [file join $reports paths.txt] w]
close $stream

# The worst setup path of each clock over the whole block, which may lie in
# none of the sets below
foreach clock $clocks {
  set options [list -path_delay max -group_path_count 1 -path_group [list $clock] -fields {slew capacitance fanout} -digits 1]
  with_output_to_variable text { report_checks {*}$options }
  set stream [open [file join $reports paths.txt] a]
  puts $stream "==== all, $clock, setup\n$text"
  close $stream
}

foreach {name from to} [concat $sets $ports] {
  foreach delay {max min} {
    set options [list -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} -digits 1]
    if {[llength $from]} {
      lappend options -from $from
    }
    if {[llength $to]} {
      lappend options -to $to
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    with_output_to_variable text { report_checks {*}$options }
    set stream [open [file join $reports paths.txt] a]
    puts $stream "==== $name, $check\n$text"
    close $stream
  }
}

set stream [open [file join $reports summary.txt]]
puts [read $stream]
close $stream
if {$verdict ne "PASS"} {
  exit 1
}
