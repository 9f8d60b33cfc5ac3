# ============================================================================
# ktex_top_flow.sdc : top constraints for synthesis and layout
# ============================================================================

set mode    flow
set drivers 1
source [file join [file dirname [info script]] ktex_top_ports.tcl]
