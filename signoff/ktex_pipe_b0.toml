# ============================================================================
# ktex_pipe_b0.toml : sign-off configuration of the B0 pipe
# ============================================================================

include = ["signoff/ktex_pipe.limits.toml", "signoff/ktex_pipe_common.toml"]
name    = "ktex_pipe-b0"

[vars]
variant = "b0"
build   = "build"

# B0 re-closes the netlist of the RTL freeze in the shorter outline
[frozen]
start  = "$build/ktex_pipe/synth/ktex_pipe.v"
keep   = ["logic"]
reason = "B0 places and routes the frozen netlist again in a new partition shape; only layout may change its cells"

# B0's own partition outline, 128.304 um x 131.76 um, at about 65% utilization
[[goal]]
figure = "die_area_um2"
max    = 16906
