# ============================================================================
# clock_tree.tcl : insertion delay, skew and slew of one level's trees
# ============================================================================

set level   $::env(CLOCK_LEVEL)
set corner  $::env(CLOCK_CORNER)
set mode    $::env(CLOCK_MODE)
set limit   $::env(CLOCK_SLEW_LIMIT)
set reports $::env(CLOCK_REPORTS)
file mkdir $reports

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Latency midway between the early and late arrival, which takes the
# on-chip variation derates out
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Count, least, mean and greatest
proc spread {values} {
  if {![llength $values]} {
    return [list 0 "" "" ""]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]
}

# ============================================================================
# Design
# ============================================================================

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST).v
link_design $level
read_spef $::env(CLOCK_NETLIST).spef

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Clock networks
# ============================================================================

# From each clock port through buffers, inverters and clock gates to the
# registers and macros. A port's net bears the port's name.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set network {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set queue [lmap source [get_property $clock sources] { get_nets [get_full_name $source] }]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macro
      } elseif {[get_property $cell is_clock_gate]} {
        set kind "clock gate"
      } elseif {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } elseif {[dict exists $registers [get_full_name $cell]]} {
        set kind register
      } else {
        set kind logic
      }
      dict lappend network $name [list $kind $pin]
      if {$kind in {macro register}} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict lappend network $name [list $kind $output]
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend queue $next
        }
      }
    }
  }
}

# ============================================================================
# Latency and skew
# ============================================================================

# Clock pins of each clock
set latency_rows {}
set unreached {}
set register_pins {}
foreach clock [dict keys $network] {
  set values {}
  set macros {}
  set gates {}
  foreach item [dict get $network $clock] {
    lassign $item kind pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      if {$kind in {register macro}} {
        dict lappend unreached $clock [get_full_name $pin]
      }
      continue
    }
    switch -- $kind {
      register {
        lappend values $value
        dict set register_pins [get_full_name [get_cells -of_objects $pin]] [list $clock $value]
      }
      macro {
        lappend macros $value
      }
      "clock gate" {
        lappend gates $value
      }
    }
  }
  lassign [spread $values] count low mean high
  lappend latency_rows [list $clock registers $count $low $mean $high]
  lappend latency_rows [list $clock macros {*}[spread $macros]]
  lappend latency_rows [list $clock "clock gates" {*}[spread $gates]]
  dict set means $clock $mean
}

# Registers that take or drive a port, whose budgets count from the mean
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] 1
  }
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $sources [get_full_name $port]]} {
    lappend inputs $port
  }
}
set at_inputs {}
foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne ""} {
    lappend at_inputs [get_full_name $cell]
  }
}
set at_outputs {}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 10] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    lappend at_outputs [get_full_name $cell]
  }
}
set port_rows {}
foreach {side names} [list inputs $at_inputs outputs $at_outputs] {
  set offsets {}
  foreach name [lsort -unique $names] {
    if {[dict exists $register_pins $name]} {
      lassign [dict get $register_pins $name] clock value
      dict lappend offsets $clock [expr {$value - [dict get $means $clock]}]
    }
  }
  dict for {clock values} $offsets {
    lappend port_rows [list $clock $side {*}[spread $values]]
  }
}

# ============================================================================
# Slew
# ============================================================================

# Every pin of each network
set slews {}
set over {}
set worst_slew {}
dict for {clock items} $network {
  foreach item $items {
    lassign $item kind pin
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set name [get_full_name $pin]
    dict set slews $name [list $slew $kind $clock]
    if {![dict exists $worst_slew $kind] || $slew > [lindex [dict get $worst_slew $kind] 0]} {
      dict set worst_slew $kind [list $slew $name]
    }
    if {$slew > $limit} {
      dict set over $name [list $slew $kind $clock]
    }
  }
}

# ============================================================================
# Summary
# ============================================================================

# Verdict
set failing {}
foreach clock [dict keys $network] {
  if {[dict get $means $clock] eq ""} {
    lappend failing "$clock reaches no register"
  }
  set kinds [lsort -unique [lmap item [dict get $network $clock] { lindex $item 0 }]]
  if {"buffer" ni $kinds && "inverter" ni $kinds} {
    lappend failing "$clock has no tree, not a buffer or inverter on its network"
  }
}
if {[dict size $over]} {
  lappend failing "[dict size $over] clock pins over $limit ps"
}

# Tables
set stream [open [file join $reports summary.txt] w]
puts $stream "$level clock trees, $corner corner, $mode mode"
puts $stream ""
puts $stream "Latency (ps) at clock pins, midway between early and late arrival"
puts $stream [format "%-11s %-12s %7s %9s %9s %9s %9s" clock pins count min mean max skew]
foreach row $latency_rows {
  lassign $row clock kind count low mean high
  set skew [expr {$count ? $high - $low : ""}]
  puts $stream [format "%-11s %-12s %7d %9s %9s %9s %9s" $clock $kind $count \
      [ps $low] [ps $mean] [ps $high] [ps $skew]]
}
dict for {clock names} $unreached {
  puts $stream "  $clock: [llength $names] register and macro clock pins get no clock in this mode, first [lindex $names 0]"
}
puts $stream ""

puts $stream "Registers at ports, latency less the clock's mean (ps)"
puts $stream [format "%-11s %-12s %7s %9s %9s %9s" clock registers count min mean max]
foreach row $port_rows {
  lassign $row clock side count low mean high
  puts $stream [format "%-11s %-12s %7d %9s %9s %9s" $clock "at $side" $count [ps $low] [ps $mean] [ps $high]]
}
puts $stream ""

puts $stream "Slew (ps) on the clock networks, limit $limit ps"
puts $stream [format "%-12s %7s %9s  %s" pins count worst "worst pin"]
foreach kind {buffer inverter "clock gate" logic register macro} {
  set count 0
  dict for {name value} $slews {
    if {[lindex $value 1] eq $kind} {
      incr count
    }
  }
  if {[dict exists $worst_slew $kind]} {
    lassign [dict get $worst_slew $kind] slew name
    puts $stream [format "%-12s %7d %9s  %s" $kind $count [ps $slew] $name]
  }
}
set listed 0
foreach {name value} [lsort -stride 2 -index {1 0} -real -decreasing $over] {
  if {[incr listed] > 20} {
    break
  }
  lassign $value slew kind clock
  puts $stream [format "  over  %9s  %-11s %-11s %s" [ps $slew] $clock $kind $name]
}
puts $stream ""

foreach item $failing {
  puts $stream "  FAIL  $item"
}
set verdict [expr {[llength $failing] ? "FAIL" : "PASS"}]
puts $stream "clock_tree: $verdict, $level, $corner, $mode"
close $stream

set stream [open [file join $reports summary.txt]]
puts [read $stream]
close $stream
if {$verdict ne "PASS"} {
  exit 1
}
