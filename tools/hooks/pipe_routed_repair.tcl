# ============================================================================
# pipe_routed_repair.tcl : the B0 pipe's timing repair on its routed layout
# ============================================================================

# Sourced by the flow after detailed routing of the B0 pipe. The repair
# before routing left the view SRAMs' write enables short at sign-off by
# 7.1 ps, at two ends (run pipe-b0-x14), where the estimates of global
# routing had read 35 ps. Here setup and hold are repaired on extracted
# parasitics, with the pipe's own constraints read again on the built tree,
# and the changed nets are routed again, in rounds that are undone where
# they lose. The tree stays as built: its skew towards the SRAMs is the
# tree builder's, and a bound on skew would take it back.
#
# B0 keeps the frozen netlist's logic, so the setup rounds rebuild no cone
# (-skip_remap), as tools/hooks/keep_logic.tcl does for every other repair.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin 5 \
    -repair_args [list -skip_remap] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

report_worst_slack -max
report_worst_slack -min
