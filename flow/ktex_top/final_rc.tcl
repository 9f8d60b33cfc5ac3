# ============================================================================
# final_rc.tcl : resistance of the supply-only layers M8 and M9
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on a layer without it. The values are those of the
# kit's extraction rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
