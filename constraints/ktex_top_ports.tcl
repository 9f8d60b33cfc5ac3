# ============================================================================
# ktex_top_ports.tcl : port budgets and test modes of the top level
# ============================================================================

source [file join [file dirname [info script]] ktex_clocks.tcl]

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode ties both test inputs low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # scan_mode selects the reset bypass for a whole test session and stands
  # still through it, so shift mode holds it high. scan_en is timed below at
  # the shift budget.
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

# The block's limits in functional mode, and 30% of the period in shift
if {$mode eq "shift"} {
  set request_budget [expr {0.30 * $core_period}]
  set result_budget  [expr {0.30 * $core_period}]
  set fabric_budget  [expr {0.30 * $fabric_period}]
} else {
  set request_budget 310.0
  set result_budget  275.0
  set fabric_budget  500.0
}
set core_scan_budget   [expr {0.30 * $core_period}]
set fabric_scan_budget [expr {0.30 * $fabric_period}]

# Scan chains 0 to 5 shift in the core domain and 6 and 7 in the fabric
# domain.
set request_inputs   [get_ports {req_valid req_data[*]}]
set request_outputs  [get_ports {req_ready}]
set result_inputs    [get_ports {res_credit}]
set result_outputs   [get_ports {res_valid res_data[*]}]
set fabric_inputs    [get_ports {fill_valid fill_data[*] miss_ready}]
set fabric_outputs   [get_ports {fill_ready miss_valid miss_data[*]}]
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fabric_scan_in   [get_ports {scan_in[6] scan_in[7]}]
set fabric_scan_out  [get_ports {scan_out[6] scan_out[7]}]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

set_input_delay  {*}$core   -max $request_budget     $request_inputs
set_input_delay  {*}$core   -min 0.0                 $request_inputs
set_output_delay {*}$core   -max $request_budget     $request_outputs
set_output_delay {*}$core   -min 0.0                 $request_outputs

set_input_delay  {*}$core   -max $result_budget      $result_inputs
set_input_delay  {*}$core   -min 0.0                 $result_inputs
set_output_delay {*}$core   -max $result_budget      $result_outputs
set_output_delay {*}$core   -min 0.0                 $result_outputs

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

# Scan data in functional mode
if {$mode eq "func"} {
  # scan_in reaches only the scan inputs of flip-flops, which take it only
  # while scan_en is 1, and this mode holds scan_en at 0. The proofs of both
  # levels' final netlists against the RTL, with scan_en at 0, show that no
  # register or output depends on scan_in, since neither level's RTL reads
  # it. Its wires run from the west edge to pipes across the die, and shift
  # mode times them at its own period. Hold stays checked.
  set_false_path -setup -from [get_ports {scan_in[*]}]

  # scan_out has a defined value only in shift mode, and integration reads
  # it only then. The proofs take it off both sides for that reason. Its
  # last stage is the end of a chain, often far from the west edge.
  set_false_path -setup -to [get_ports {scan_out[*]}]

  # The chains also run from pipe to pipe through the top, from one pipe's
  # scan_out to the next one's scan_in, as the frozen RTL connects them.
  # Inside a pipe scan_in too reaches only the scan inputs of flip-flops,
  # which this mode deselects, and the proof of the pipe's final netlist
  # against its RTL, with scan_en at 0, shows that no register or output of
  # the pipe depends on it. Shift mode times these links at its own period,
  # and hold stays checked here. At the functional period the link from
  # u_pipe3 to u_pipe4 across the B0 die read -7.5 ps (run top-b0-x4).
  set_false_path -setup -to [get_pins {u_pipe*/scan_in[*]}]
}

# Scan enable in shift
# scan_en reaches registers and clock gates of both clocks, and the pipes'
# views carry its arcs, so it takes the scan budget from each clock. Each
# clock's registers are timed against that clock's delay, so paths from the
# other clock's delay are bounded to one period and have no hold check.
if {$mode eq "shift"} {
  set_input_delay {*}$core   -max $core_scan_budget              [get_ports scan_en]
  set_input_delay {*}$core   -min 0.0                            [get_ports scan_en]
  set_input_delay {*}$fabric -max $fabric_scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0.0                 -add_delay [get_ports scan_en]

  # A path from one clock's delay to the other clock's registers is bounded
  # to one period, as the pipe bounds its crossings.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]

  # Such a path has no fixed edge pair for a hold check, since each domain
  # is timed against its own clock's delay.
  set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
  set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
}

# The flow leaves scan_en free, so that the enable tree and the shift paths
# get their own repair. It reaches registers of both clocks.
if {$mode eq "flow"} {
  set test_inputs [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core   -max $core_scan_budget              $test_inputs
  set_input_delay {*}$core   -min 0.0                            $test_inputs
  set_input_delay {*}$fabric -max $fabric_scan_budget -add_delay $test_inputs
  set_input_delay {*}$fabric -min 0.0                 -add_delay $test_inputs

  # Any path between the clocks, such as scan_en's from the delay on the
  # other clock, is bounded as the pipe bounds its crossings, and as shift
  # mode bounds them above.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]

  # Hold between asynchronous clocks has no fixed edge pair to check.
  set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
  set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

  # scan_en changes only between shift cycles, so its paths need the shift
  # budget of 70% of 10 ns, not the functional period. Timed at the latter,
  # its thousands of late ends steered placement and repair away from the
  # functional paths. The bound takes precedence over those above.
  # scan_mode changes only between test sessions. Held by case analysis,
  # as the sign-off modes hold it, it got no buffer and reached the six
  # pipes with a 1.4 ns edge, so the flow times it like scan_en.
  set_max_delay [expr {0.70 * $shift_period}] -from $test_inputs

  # scan_in and scan_out matter only in shift mode, as the functional
  # mode's exceptions above explain, so the flow gives them the shift
  # budget too.
  set_max_delay [expr {0.70 * $shift_period}] -from [get_ports {scan_in[*]}]
  set_max_delay [expr {0.70 * $shift_period}] -to [get_ports {scan_out[*]}]

  # scan_en reaches every flip-flop and clock gate across the die. A fanout
  # bound makes the repair build it a tree, where timing repair alone left
  # chains of buffers hundreds of picoseconds long.
  set_max_fanout 32 [current_design]
}

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

set_input_delay 0.0 -clock clk_core   [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fabric [get_ports rst_fabric_n]

# Both reset pins are asynchronous to both clocks and enter only the reset
# synchronizers, so each is bounded to one core period of wire.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]

# A synchronizer's first stage may go metastable by design, so no hold
# check applies from the raw reset pins.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
