# ============================================================================
# corner_slack.tcl : hold buffers' slack at one corner
# ============================================================================

# Loaded with one corner, as sign-off times each corner alone. With both
# corners in one session the port budgets count from one reference
# register for both, where sign-off picks one for each. The ECO then kept
# hold buffers that sign-off shows could go: on the layout of run
# top-a0-so4, req_data[259] reached its register through seven of them,
# missing setup by 33.6 ps with 71.5 ps of hold left at the fast corner.
# The stage's own SDC names the slow library in its driving cells, so the
# session reads the flow's constraints instead.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set stream [open [file join $::env(RESULTS_DIR) corner_slack.sdc] w]
puts $stream "source $::env(CTS_SDC_FILE)"
close $stream
load_design $::env(SLACK_STAGE).odb corner_slack.sdc
set_propagated_clock [all_clocks]

# Parasitics as sign-off extracts them (open_extract.tcl)
source [file join [file dirname [info script]] open_extract.tcl]
set spef [file join $::env(RESULTS_DIR) corner_slack_$::env(CORNERS).spef]
read_spef [open_extract $spef]

# Delay of a buffer's arc, the larger of the early and the late one
proc arc_delay {inst} {
  set in  [get_pins $inst/A]
  set out [get_pins $inst/Y]
  set delays {}
  foreach kind {min max} {
    foreach edge {rise fall} {
      set from [get_property $in arrival_${kind}_$edge]
      set to   [get_property $out arrival_${kind}_$edge]
      if {[string is double -strict $from] && [string is double -strict $to]} {
        lappend delays [expr {$to - $from}]
      }
    }
  }
  return [tcl::mathfunc::max 0.0 {*}$delays]
}

set stream [open $::env(SLACK_TABLE) w]
puts $stream "buffer\tsetup_ps\thold_ps\tdelay_ps"
set count 0
foreach inst [get_cells -quiet hold*] {
  if {![get_property $inst is_buffer]} {
    continue
  }
  set name  [get_full_name $inst]
  set setup [get_property [get_pins $name/Y] slack_max]
  set hold  [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    continue
  }
  puts $stream [format "%s\t%.2f\t%.2f\t%.2f" $name $setup $hold [arc_delay $name]]
  incr count
}
close $stream
puts "corner_slack: $count hold buffers at the $::env(CORNERS) corner in $::env(SLACK_TABLE)"
