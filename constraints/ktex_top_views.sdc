# ============================================================================
# ktex_top_views.sdc : top constraints for timing views
# ============================================================================

# The views leave the input drivers out. A driver on the clock port would
# otherwise enter every arc of a written timing model.
set mode    func
set drivers 0
source [file join [file dirname [info script]] ktex_top_ports.tcl]

# Scan enable arcs
# The views keep scan_en's arcs, so that a parent's shift mode can time it
# into the block. A functional mode holds it low.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core   -max $core_scan_budget              [get_ports scan_en]
set_input_delay {*}$core   -min 0.0                            [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0                 -add_delay [get_ports scan_en]
