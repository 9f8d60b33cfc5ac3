# ============================================================================
# routed_repair.tcl : timing repair of the routed layout, as a last step
# ============================================================================

# Sourced by the flow after detailed routing. Hold and setup are repaired
# on extracted parasitics with the level's own constraints read again on
# the built tree, and the changed nets routed again, in rounds that are
# undone where they lose.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# The tree again on extracted wires first: its gated branches came 44 ps
# late on average at the request registers and up to 103 ps in slew once
# routed (run top-a0-so1), while the placement's estimates showed them
# balanced. Rounds are rerouted, extracted and kept only where they gain.
repair_clock_tree -max_slew 50.0 -max_skew 30.0 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# B0 keeps the frozen netlist's logic, so there the setup rounds rebuild no
# cone (-skip_remap), as tools/hooks/keep_logic.tcl does for every other
# repair; A0 keeps the call that signed it off.
set repair_args {}
if {$::env(KTEX_REVISION) eq "B0"} {
  set repair_args [list -repair_args [list -skip_remap]]
}
repair_routed_timing -rounds 6 -setup_margin 0 -hold_margin 5 {*}$repair_args \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

report_worst_slack -max
report_worst_slack -min
