# ============================================================================
# ktex_clocks.tcl : clocks and margins of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The including file sets mode to func, shift or flow. The flow mode times
# the functional clocks for synthesis and layout, with scan_en left free.
set shift_period          10000.0

if {$mode eq "shift"} {
  set core_period         $shift_period
  set fabric_period       $shift_period
  set core_setup_margin   300.0
  set fabric_setup_margin 300.0
} else {
  set core_period         689.6
  set fabric_period       1000.0
  set core_setup_margin   20.7
  set fabric_setup_margin 30.0
}
set hold_margin           8.0

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup $core_setup_margin   [get_clocks clk_core]
set_clock_uncertainty -setup $fabric_setup_margin [get_clocks clk_fabric]
set_clock_uncertainty -hold  $hold_margin         [get_clocks {clk_core clk_fabric}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ktex_derates.tcl]
