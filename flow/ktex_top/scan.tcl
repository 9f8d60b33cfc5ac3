# ============================================================================
# scan.tcl : eight scan chains of the top level
# ============================================================================

# Chains 0 to 5 shift in the core domain, 6 and 7 in the fabric domain. They
# are stitched once the first placement gives each flop a place.
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_fabric clk_fabric}

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
