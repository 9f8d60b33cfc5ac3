# ============================================================================
# slack.tcl : slow-corner slack of the placed top by clock
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

proc worst_and_count {clock} {
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set late  [find_timing_paths -path_delay max -path_group $clock \
      -group_path_count 100000 -slack_max 0.0]
  return [list [get_property [lindex $worst 0] slack] [llength $late]]
}

set report [file join $::env(REPORTS_DIR) placed_slack.txt]
set stream [open $report w]
puts $stream [format "%-11s %-10s %10s %10s" clock mode setup_ps failing]

# The flow's constraints time the test inputs at the functional clocks.
# Functional mode holds them low, as sign-off's func mode does.
foreach mode {flow func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  foreach clock {clk_core clk_fabric} {
    lassign [worst_and_count $clock] slack count
    puts $stream [format "%-11s %-10s %10.1f %10d" $clock $mode $slack $count]
  }
}
close $stream

foreach clock {clk_core clk_fabric} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -format end
}
puts "slack: table in $report"
exit
