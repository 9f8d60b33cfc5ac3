# ============================================================================
# post_cts.tcl : pipe clock pins placed in the tree, then the common repair
# ============================================================================

source [file join [file dirname [info script]] pipe_clock_taps.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
