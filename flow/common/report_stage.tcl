# ============================================================================
# report_stage.tcl : slack by clock and corner of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_NAME).odb $::env(STAGE_NAME).sdc
estimate_parasitics -placement

set folder $::env(STAGE_REPORTS)
file mkdir $folder

proc worst {group corner delay} {
  set paths [find_timing_paths -path_delay $delay -path_group $group -scenes $corner \
      -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open [file join $folder slack.txt] w]
puts $summary [format "%-11s %-6s %10s %10s" clock corner setup_ps hold_ps]
foreach corner {slow fast} {
  foreach group {clk_core clk_fabric} {
    puts $summary [format "%-11s %-6s %10s %10s" $group $corner \
        [worst $group $corner max] [worst $group $corner min]]
  }
}
puts $summary ""
foreach corner {slow fast} {
  puts $summary [format "tns %-6s %10.1f" $corner [total_negative_slack -corner $corner -max]]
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
puts $summary [format "cells %d area_um2 %.1f" $cells [expr {$area / $units / $units}]]
close $summary

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

foreach group {clk_core clk_fabric} {
  report_checks -path_delay max -path_group $group -scenes slow -group_path_count 30 \
      -format end > [file join $folder ${group}_ends.txt]
  report_checks -path_delay max -path_group $group -scenes slow -group_path_count 5 \
      -fields {fanout capacitance slew} > [file join $folder ${group}_paths.txt]
}
report_checks -path_delay min -scenes fast -group_path_count 20 -format end \
    > [file join $folder hold_ends.txt]

puts [read [open [file join $folder slack.txt]]]
