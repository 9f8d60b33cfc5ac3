# ============================================================================
# ktex_top_b0.toml : sign-off configuration of the B0 top level
# ============================================================================

include = ["signoff/ktex_top.limits.toml", "signoff/ktex_top_common.toml"]
name    = "ktex_top-b0"

[vars]
variant = "b0"
build   = "build"

# B0 re-closes the netlist of the RTL freeze in the shorter outline
[frozen]
start  = "$build/ktex_top/synth/ktex_top.v"
keep   = ["logic"]
reason = "B0 places and routes the frozen netlist again in the outline that the load-store strip leaves; only layout may change its cells"

# B0's own die, the bounding box of the L less the south strip of 19.44 um,
# 552.528 um x 299.16 um
[[goal]]
figure = "die_area_um2"
max    = 165295
