# ============================================================================
# scan_timing.tcl : scan enable timing in the sign-off modes
# ============================================================================

# One session for each mode. A sign-off mode passes when it times every end
# that scan_en reaches, for setup and for hold, and the level passes when
# one of its sign-off modes does.
set level       $::env(SCAN_LEVEL)
set timing_mode $::env(SCAN_MODE)
set reports     $::env(SCAN_REPORTS)
file mkdir $reports

# Netlist
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SCAN_NETLIST)
link_design $level
# The constraints set variables of their own, mode among them
source $::env(SCAN_SDC)

# Timed ends
proc timed_ends {delay} {
  set ends {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# Ends that scan_en reaches
# The flow mode leaves scan_en free, so its timed ends are every end that
# scan_en reaches. Its session writes them for the sign-off modes to match.
set reached_file [file join $reports reached.txt]
if {$timing_mode eq "flow"} {
  set reached [dict keys [timed_ends max]]
  if {![llength $reached]} {
    puts "scan_timing: $level flow FAIL, scan_en reaches no end"
    exit 1
  }
  set stream [open $reached_file w]
  puts $stream [join $reached \n]
  close $stream
  puts "scan_timing: $level flow reaches [llength $reached] ends"
  exit 0
}
set stream [open $reached_file]
set reached [split [string trim [read $stream]] \n]
close $stream

set setup_ends [timed_ends max]
set hold_ends  [timed_ends min]

set stream [open [file join $reports $timing_mode.txt] w]
foreach pin $reached {
  set setup [expr {[dict exists $setup_ends $pin] ? [format %.1f [dict get $setup_ends $pin]] : "untimed"}]
  set hold  [expr {[dict exists $hold_ends $pin]  ? [format %.1f [dict get $hold_ends $pin]]  : "untimed"}]
  puts $stream [format "%-60s %10s %10s" $pin $setup $hold]
}
close $stream

set setup_count 0
set hold_count  0
foreach pin $reached {
  incr setup_count [dict exists $setup_ends $pin]
  incr hold_count  [dict exists $hold_ends $pin]
}
set timed [expr {$setup_count == [llength $reached] && $hold_count == [llength $reached]}]
puts [format "scan_timing: %s %s %s, %d ends reached, %d timed for setup, %d for hold" $level $timing_mode \
        [expr {$timed ? "timed" : "untimed"}] [llength $reached] $setup_count $hold_count]
