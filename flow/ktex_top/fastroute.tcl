# ============================================================================
# fastroute.tcl : global routing layers and capacities of the top
# ============================================================================

# The spine's cells use M2 to M5, and the platform keeps a quarter of
# their tracks back for the detailed router. M6 and M7 carry only the top's
# long buses, mostly over the partitions, so they keep less back. Every
# net out of the spine's east end crosses the inside corner of the L, where
# the first global routes fell 15% short of tracks.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
