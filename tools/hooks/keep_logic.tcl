# ============================================================================
# keep_logic.tcl : B0 keeps the logic of its frozen netlist
# ============================================================================

# Sourced whenever a step of a B0 layout loads its design, in place of the
# platform's own file, which it sources first. B0 re-closes the netlist of
# the RTL freeze: its [frozen] table allows sizes, buffers, inverter pairs,
# cloned gates and swaps of like pins, and nothing else. laypnr's repair
# otherwise rebuilds cones of logic (remap* cells), which run pipe-b0-so2
# read as 7,086 changes of logic.
#
# set_opt_config -keep_logic 1 (runs pipe-b0-so3 and so4) stopped that, but
# it also bars the pin swaps and gate copies that the table allows. So
# repair_timing now runs with -skip_remap alone: it rebuilds no cone but
# may still swap like pins and copy gates, and the [frozen] check judges
# the result (run pipe-b0-x12: frozen passes).
#
# Without rebuilt cones the B0 pipe's repair left its estimate of the view
# SRAMs' write enables 47 ps short, over 4% of the period, and then closed
# neither the other ends at higher prices nor any in the clock tree: 350
# ends stayed short in the flow and 97 at sign-off, most of them in the
# colour conversion's products 14 ps short (run pipe-b0-so4). So the repair
# closes the ends within reach (-close_reachable) and prices 1% of the
# period at 10% of area, which also lets it close misses up to 8% of the
# period in the clock tree (-area_per_period).
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info commands ::keep_logic_repair_timing] eq ""} {
  rename ::repair_timing ::keep_logic_repair_timing
  proc ::repair_timing {args} {
    if {"-remap" in $args} {
      error "keep_logic: B0 rebuilds no cone of logic (repair_timing -remap)"
    }
    uplevel 1 [list ::keep_logic_repair_timing -skip_remap {*}$args]
  }
}
# set_opt_config needs a design, and the platform's file comes before one
# is read, so the settings follow each read
proc ::keep_logic_after_read {args} {
  set_opt_config -close_reachable 1 -area_per_period 10
}
foreach command {read_db link_design} {
  if {[lsearch -exact [trace info execution $command] {leave ::keep_logic_after_read}] < 0} {
    trace add execution $command leave ::keep_logic_after_read
  }
}
