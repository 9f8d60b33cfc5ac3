# ============================================================================
# post_cts.tcl : constraints read again on the built tree, then repair
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built. The flow unsets SDC_FILE before this step,
# so the constraints come under their own name.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
