# ============================================================================
# synth.tcl : synthesis of one level of the sampler
# ============================================================================

set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
set sources   $::env(SYNTH_SOURCES)
set sdc_file  $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first, since the first library sets the time unit and
# the SRAM views are in ns.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names, places and polarity, so that the sign-off
# checks pair every flip-flop with its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Partitions hardened apart stay black boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources

# Units stay modules for their cell counts, and logic still crosses their
# borders. The netlist is written flat.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Layout loses some time to wires and repair, so aim at a late derate 5%
# above the one of the constraints.
set_timing_derate -late 1.10 -cell_delay

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Clock gates of the kit on sets of 16 bits or more. Smaller sets keep their
# hold multiplexers, since many small gated branches cost skew in the tree.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# The inner stages and the hints guide the equivalence checker and leave the
# netlist as it is.
set folder [file dirname $netlist]
synthesize -effort high -stages [file join $folder stages]
write_hints [file join $folder hints]

file mkdir $reports
report_results                           > $reports/results.txt
report_cell_usage                        > $reports/cells.txt
report_cell_usage -flat                  > $reports/cells_flat.txt
report_estimate -path_count 4            > $reports/estimate.txt
report_checks -path_count 40 -format end > $reports/endpoints.txt
report_checks -path_count 10             > $reports/paths.txt
report_memories                          > $reports/memories.txt

write_netlist -flat -paths $netlist
