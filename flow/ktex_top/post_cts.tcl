# ============================================================================
# post_cts.tcl : tree evened out, pipe clock pins placed, then the repair
# ============================================================================

source $::env(CLOCK_REPAIR_TCL)
source [file join [file dirname [info script]] pipe_clock_taps.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
