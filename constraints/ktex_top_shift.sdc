# ============================================================================
# ktex_top_shift.sdc : top constraints in scan shift mode
# ============================================================================

set mode    shift
set drivers 1
source [file join [file dirname [info script]] ktex_top_ports.tcl]
