# ============================================================================
# ktex_pipe_shift.sdc : pipe constraints in scan shift mode
# ============================================================================

set mode    shift
set drivers 1
source [file join [file dirname [info script]] ktex_pipe_ports.tcl]
