# ============================================================================
# check_routed.tcl : routed layout gate of the flow
# ============================================================================

# Read by the flow's run step on the finished database of a level. It
# writes CHECK_REPORTS/routed.txt, one line per item, and fails on a
# router fault, an unrouted net, an unconnected supply pin or an illegal
# place, unless CHECK_OPEN names the item as listed open. Slack is left to
# the sign-off command's own timing (make slack-pipe, slack-top), whose
# extraction this flow's differs from by some 25 ps of hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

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
# Router faults
# ----------------------------------------------------------------------------

# The top's ECO stage routes again and writes its own report
set drc_file [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {[file exists [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]]} {
  set drc_file [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
}
if {![file exists $drc_file]} {
  error "check_routed: no router fault report $drc_file"
}
set stream [open $drc_file]
set faults [regexp -all -line {^violation type:} [read $stream]]
close $stream
item drc $faults "$faults faults left by the router"

# ----------------------------------------------------------------------------
# Wiring, supplies and places
# ----------------------------------------------------------------------------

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

set illegal [catch {check_placement -verbose} message]
item placement $illegal [expr {$illegal ? "check_placement: $message" : "every instance placed legally"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set stream [open [file join $folder routed.txt] w]
puts $stream [join $results \n]
close $stream
puts [join $results \n]

set failed [llength [lsearch -all $results "* FAIL *"]]
if {$failed} {
  error "check_routed: $failed items fail"
}
