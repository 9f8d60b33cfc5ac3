# ============================================================================
# ktex_pipe_func.sdc : pipe constraints in functional mode
# ============================================================================

set mode    func
set drivers 1
source [file join [file dirname [info script]] ktex_pipe_ports.tcl]
