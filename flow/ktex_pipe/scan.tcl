# ============================================================================
# scan.tcl : four scan chains of the pipe
# ============================================================================

# Chains 0 to 2 shift in the core domain and chain 3 in the fabric domain.
set scan_chain_clocks {clk_core clk_core clk_core clk_fabric}

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
