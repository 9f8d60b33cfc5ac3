# ============================================================================
# ktex_pipe_ports.tcl : port budgets and test modes of the pipe
# ============================================================================

source [file join [file dirname [info script]] ktex_clocks.tcl]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous and meet only inside the pipe, at synchronizers
# and held FIFO words. Bound each crossing to one core period of logic and
# wire, whatever the tree latencies, so that the bits of a Gray pointer or
# count reach their synchronizer within one core period of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Hold between asynchronous clocks has no fixed edge pair to check, so drop
# only the hold side of the crossings and keep the bound above.
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode ties both test inputs low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "flow"} {
  # scan_mode stays still in every mode of use, so the flow holds it low
  # and leaves only scan_en free.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # scan_mode stands still through a whole test session, so shift mode holds
  # it high. scan_en is timed below at the shift budget.
  set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

if {$drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The spine registers of the top level keep half of each functional period
# for their clock-to-output and wire, and the pipe has the other half. Scan
# ports, and every port in shift, leave the pipe 70% of the period.
if {$mode eq "shift"} {
  set core_budget    [expr {0.30 * $core_period}]
  set fabric_budget  [expr {0.30 * $fabric_period}]
} else {
  set core_budget    [expr {0.50 * $core_period}]
  set fabric_budget  [expr {0.50 * $fabric_period}]
}
set core_scan_budget   [expr {0.30 * $core_period}]
set fabric_scan_budget [expr {0.30 * $fabric_period}]

set core_inputs      [get_ports {rst_core_n preq_valid preq_data[*]}]
set core_outputs     [get_ports {preq_credit preq_running pres_valid pres_data[*]}]
set fabric_inputs    [get_ports {rst_fabric_n pfill_valid pfill_data[*] pmiss_ready}]
set fabric_outputs   [get_ports {pmiss_valid pmiss_data[*]}]
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set fabric_scan_in   [get_ports {scan_in[3]}]
set fabric_scan_out  [get_ports {scan_out[3]}]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

set_input_delay  {*}$core   -max $core_budget        $core_inputs
set_input_delay  {*}$core   -min 0.0                 $core_inputs
set_output_delay {*}$core   -max $core_budget        $core_outputs
set_output_delay {*}$core   -min 0.0                 $core_outputs

set_input_delay  {*}$fabric -max $fabric_budget      $fabric_inputs
set_input_delay  {*}$fabric -min 0.0                 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_budget      $fabric_outputs
set_output_delay {*}$fabric -min 0.0                 $fabric_outputs

set_input_delay  {*}$core   -max $core_scan_budget   $core_scan_in
set_input_delay  {*}$core   -min 0.0                 $core_scan_in
set_output_delay {*}$core   -max $core_scan_budget   $core_scan_out
set_output_delay {*}$core   -min 0.0                 $core_scan_out

set_input_delay  {*}$fabric -max $fabric_scan_budget $fabric_scan_in
set_input_delay  {*}$fabric -min 0.0                 $fabric_scan_in
set_output_delay {*}$fabric -max $fabric_scan_budget $fabric_scan_out
set_output_delay {*}$fabric -min 0.0                 $fabric_scan_out

# Scan enable
# Shift mode times scan_en, and the flow leaves it free so that the enable
# tree and the shift paths get their own repair. It reaches registers of both
# clocks, and takes the scan budget from each.
if {$mode in {flow shift}} {
  set_input_delay {*}$core   -max $core_scan_budget              [get_ports scan_en]
  set_input_delay {*}$core   -min 0.0                            [get_ports scan_en]
  set_input_delay {*}$fabric -max $fabric_scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0.0                 -add_delay [get_ports scan_en]
}

# scan_en changes only between shift cycles, so in the flow its paths need
# the shift budget of 70% of 10 ns, not the functional period. The bound
# takes precedence over the crossings' bounds above.
if {$mode eq "flow"} {
  set_max_delay [expr {0.70 * $shift_period}] -from [get_ports scan_en]
}
