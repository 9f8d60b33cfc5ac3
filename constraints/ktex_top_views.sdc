# ============================================================================
# ktex_top_views.sdc : top constraints for timing views
# ============================================================================

# The views leave the input drivers out. A driver on the clock port would
# otherwise enter every arc of a written timing model.
set mode    func
set drivers 0
source [file join [file dirname [info script]] ktex_top_ports.tcl]
