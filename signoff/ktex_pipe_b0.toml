# ============================================================================
# ktex_pipe_b0.toml : sign-off configuration of the B0 pipe
# ============================================================================

include = ["signoff/ktex_pipe.limits.toml", "signoff/ktex_pipe_common.toml"]
name    = "ktex_pipe-b0"

[vars]
variant = "b0"
build   = "build"

# B0 re-closes the netlist of the RTL freeze in the shorter outline, from
# the point where its scan is in (make frozen-start-pipe)
[frozen]
start  = "$build/ktex_pipe/b0/frozen_start.v"
keep   = ["logic"]
reason = "B0 places and routes the netlist of the RTL freeze again in its new outline. The start is that netlist once layout has swapped in the scan flip-flops and stitched the chains by place, since the chains follow B0's own placement; every later step may change only sizes and buffers. equiv proves the final netlist against the frozen netlist itself, with scan held off"

# B0's own partition outline, 128.304 um x 131.76 um, at about 65% utilization
[[goal]]
figure = "die_area_um2"
max    = 16906
