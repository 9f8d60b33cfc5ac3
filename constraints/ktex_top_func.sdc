# ============================================================================
# ktex_top_func.sdc : top constraints in functional mode
# ============================================================================

set mode    func
set drivers 1
source [file join [file dirname [info script]] ktex_top_ports.tcl]
