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
