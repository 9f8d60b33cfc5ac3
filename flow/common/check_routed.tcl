# ============================================================================
# check_routed.tcl : routed layout gate of the flow
# ============================================================================

# Read by the flow's run step on the finished database of a level, in one
# session for the layout items and one for each corner's slack. Each
# session writes CHECK_REPORTS/routed_PART.txt, one line per item, and
# fails on a router fault, an unrouted net, an unconnected supply pin, an
# illegal place or negative slack, unless CHECK_OPEN names the item as
# listed open.
set part $::env(CHECK_PART)
source $::env(SCRIPTS_DIR)/load.tcl
if {$part eq "layout"} {
  load_design 6_final.odb 6_final.sdc
} else {
  # One corner's libraries alone. The saved constraints name the slow
  # libraries, and with both corners in one session the top read the pipes'
  # clock pins at the fast corner's latency in its slow paths.
  foreach lib $::env([string toupper $part]_LIB_FILES) {
    read_liberty $lib
  }
  read_db [file join $::env(RESULTS_DIR) 6_final.odb]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set folder $::env(CHECK_REPORTS)
file mkdir $folder
set open_items $::env(CHECK_OPEN)
set block [ord::get_db_block]
set results {}

proc item {name count text} {
  upvar results results open_items open_items
  if {$count == 0} {
    set verdict pass
  } elseif {$name in $open_items} {
    set verdict open
  } else {
    set verdict FAIL
  }
  lappend results [format "%-12s %-5s %s" $name $verdict $text]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {$part eq "layout"} {
  # Router faults

  set drc_file [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
  if {![file exists $drc_file]} {
    error "check_routed: no router fault report $drc_file"
  }
  set stream [open $drc_file]
  set faults [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  item drc $faults "$faults faults left by the router"

  # Wiring and supplies

  set unrouted {}
  set unsupplied {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  item unrouted [llength $unrouted] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"
  item supply [llength $unsupplied] "[llength $unsupplied] supply pins on no net [lrange $unsupplied 0 4]"

  # Placement

  set illegal [catch {check_placement -verbose} message]
  item placement $illegal [expr {$illegal ? "check_placement: $message" : "every instance placed legally"}]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The level's flow constraints read on the built tree, with extracted wires
if {$part ne "layout"} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach delay {max min} {
    set name [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    item ${name}_$part [expr {$slack < 0.0}] [format "worst %s slack %.1f ps at the %s corner" $name $slack $part]
    report_checks -path_delay $delay -group_path_count 20 -format end \
        > [file join $folder ${name}_${part}_ends.txt]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set stream [open [file join $folder routed_$part.txt] w]
puts $stream [join $results \n]
close $stream
puts [join $results \n]

set failed [llength [lsearch -all $results "* FAIL *"]]
if {$failed} {
  error "check_routed: $failed items fail"
}
