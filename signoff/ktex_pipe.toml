# ============================================================================
# ktex_pipe.toml : sign-off configuration of the A0 pipe
# ============================================================================

include = ["signoff/ktex_pipe.limits.toml", "signoff/ktex_pipe_common.toml"]
name    = "ktex_pipe-a0"

[vars]
variant = "a0"
build   = "build"
