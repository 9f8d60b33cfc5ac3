# ============================================================================
# clock_repair.tcl : the built tree evened out to its slew and skew aims
# ============================================================================

# The tree builder relaxed its slew aim to 1.6 times the limit and left the
# request unit's and the gather's gated branches on BUFx2 and BUFx3, with
# 89 ps of clock slew and 149 ps of skew on the placement's estimates
# (run top-a0-r3). Each round is kept only where it gains.
set clock_slew_aim 45.0
set clock_skew_aim 30.0

repair_clock_tree -max_slew $clock_slew_aim -max_skew $clock_skew_aim
detailed_placement
