# ============================================================================
# ktex_top.toml : sign-off configuration of the A0 top level
# ============================================================================

include = ["signoff/ktex_top.limits.toml", "signoff/ktex_top_common.toml"]
name    = "ktex_top-a0"

[vars]
variant = "a0"
build   = "build"
