# ============================================================================
# grt_repair.tcl : timing repair on the global routes, slew and load left
# ============================================================================

# The stock repair on the global routes starts with a repair of slew and
# load, which at the top buffered almost every net against margins that no
# limit sets. The level skips it and repairs only setup and hold here, on
# the global routes' parasitics, before the incremental route.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental \
    -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_timing.rpt]
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
