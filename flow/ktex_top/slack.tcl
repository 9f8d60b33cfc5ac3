# ============================================================================
# slack.tcl : slow-corner slack of the placed top by clock
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set folder $::env(SLACK_REPORTS)
file mkdir $folder

proc worst_and_count {clock} {
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set late  [find_timing_paths -path_delay max -path_group $clock \
      -group_path_count 100000 -slack_max 0.0]
  if {![llength $worst]} {
    return [list - 0]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] [llength $late]]
}

# ============================================================================
# Summary
# ============================================================================

set stream [open [file join $folder slack.txt] w]
puts $stream [format "%-11s %-10s %10s %10s" clock mode setup_ps failing]

# The flow's constraints time the test inputs at the functional clocks.
# Functional mode holds them low, as sign-off's func mode does.
foreach mode {flow func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
  foreach clock {clk_core clk_fabric} {
    lassign [worst_and_count $clock] slack count
    puts $stream [format "%-11s %-10s %10s %10d" $clock $mode $slack $count]
  }

  # Worst endpoints and paths of each clock, in each mode
  foreach clock {clk_core clk_fabric} {
    report_checks -path_delay max -path_group $clock -group_path_count 40 \
        -format end > [file join $folder ${clock}_${mode}_ends.txt]
    report_checks -path_delay max -path_group $clock -group_path_count 5 \
        -fields {fanout capacitance slew} > [file join $folder ${clock}_${mode}_paths.txt]
  }
}

set block [ord::get_db_block]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [$block getDefUnits]
puts $stream ""
puts $stream [format "cells %d area_um2 %.1f" $cells [expr {$area / $units / $units}]]
close $stream

puts [read [open [file join $folder slack.txt]]]
exit
