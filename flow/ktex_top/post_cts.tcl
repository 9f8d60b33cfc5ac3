# ============================================================================
# post_cts.tcl : tree evened out, pipe clock pins placed, then the repair
# ============================================================================

# The tree repair weighs its rounds by slack, so the port budgets must
# already count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CLOCK_REPAIR_TCL)
source [file join [file dirname [info script]] pipe_clock_taps.tcl]
source [file join [file dirname [info script]] notch_row.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
