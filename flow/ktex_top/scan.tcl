# ============================================================================
# scan.tcl : eight scan chains of the top level
# ============================================================================

# Chains 0 to 5 shift in the core domain, 6 and 7 in the fabric domain. They
# are stitched once the first placement gives each flop a place. The RTL
# runs each chain through the pipes' chains first, so the top's flip-flops
# follow the last pipe of each chain.
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_fabric clk_fabric}
set ::scan_chain_heads {
  u_pipe0/scan_out[2] u_pipe1/scan_out[2] u_pipe2/scan_out[2]
  u_pipe3/scan_out[2] u_pipe4/scan_out[2] u_pipe5/scan_out[2]
  u_pipe2/scan_out[3] u_pipe5/scan_out[3]
}

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
