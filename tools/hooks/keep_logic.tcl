# ============================================================================
# keep_logic.tcl : B0 keeps the logic of its frozen netlist
# ============================================================================

# Sourced whenever a step of a B0 layout loads its design, in place of the
# platform's own file, which it sources first. B0 re-closes the netlist of
# the RTL freeze: its [frozen] table allows sizes, buffers, inverter pairs,
# cloned gates and swaps of like pins, and nothing else. laypnr's repair
# otherwise rebuilds cones of logic (remap* cells) and copies clock gates,
# which run pipe-b0-so2 read as 7,086 changes of logic. With keep_logic no
# step swaps pins, rebuilds logic, drops inverters or copies clock gates.
# The platform's file comes before the design is read, and set_opt_config
# needs a design, so the setting follows each read of one.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
proc ::keep_logic_after_read {args} {
  set_opt_config -keep_logic 1
}
foreach command {read_db link_design} {
  if {[lsearch -exact [trace info execution $command] {leave ::keep_logic_after_read}] < 0} {
    trace add execution $command leave ::keep_logic_after_read
  }
}
