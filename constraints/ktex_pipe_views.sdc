# ============================================================================
# ktex_pipe_views.sdc : pipe constraints for its timing views
# ============================================================================

# The views leave the input drivers out. A driver on the clock port would
# otherwise enter every arc of the abstract and shift the top's hold.
set mode    func
set drivers 0
source [file join [file dirname [info script]] ktex_pipe_ports.tcl]

# Clock edge at the pins
# The top's tree reaches each pipe's clock pins with an edge of 39 to 51 ps
# at the slow corner. The views take 40 ps, so that the latency and arcs of
# the model match the pipe inside the top rather than an ideal edge.
set_input_transition 40.0 [get_ports {clk_core clk_fabric}]

# Scan enable arcs
# The views keep scan_en's arcs, so that the top's shift mode times it into
# each pipe. The top's functional mode holds it low at its own port.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core   -max $core_scan_budget              [get_ports scan_en]
set_input_delay {*}$core   -min 0.0                            [get_ports scan_en]
set_input_delay {*}$fabric -max $fabric_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0                 -add_delay [get_ports scan_en]
