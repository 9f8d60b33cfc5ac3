# ============================================================================
# ktex_pipe_flow.sdc : pipe constraints for synthesis and layout
# ============================================================================

set mode    flow
set drivers 1
source [file join [file dirname [info script]] ktex_pipe_ports.tcl]
