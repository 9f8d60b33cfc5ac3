# ============================================================================
# dont_use.tcl : the flow's barred cells, ahead of early repairs
# ============================================================================

# The floorplan and the repair after placement resize cells before any stock
# step has barred the platform's weak cells, so bar them here first.
set_dont_use $::env(DONT_USE_CELLS)
