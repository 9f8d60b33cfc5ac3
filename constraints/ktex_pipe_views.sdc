# ============================================================================
# ktex_pipe_views.sdc : pipe constraints for its timing views
# ============================================================================

# The views leave the input drivers out. A driver on the clock port would
# otherwise enter every arc of the abstract and shift the top's hold.
set mode    func
set drivers 0
source [file join [file dirname [info script]] ktex_pipe_ports.tcl]
