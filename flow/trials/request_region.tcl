# ============================================================================
# request_region.tcl : the request unit's ready decision by its pins
# ============================================================================

# A trial, sourced at the end of the top's floorplan step in trials
# top-a0-x1 (x from the core's edge to 30 um) and x2 (30 to 60 um, as
# below); the committed flow does not source it. Both trials stopped at
# global routing (runs/top-a0-r8.rst, section 5).

# req_ready is decided in one cycle from the request's header bits and
# req_valid, which come in at the west edge's spine end, and drives the
# req_ready pin beside them. The placer put its registers and the last of
# its logic 140 um east and 64 um north of those pins, in the channel
# between the north pipes, nearer the pipes' credit returns; the header
# bits then crossed the die on two repeated wires, and setup missed by
# 71.7 ps (run top-a0-r11). The two ready registers, the logic that feeds
# them and the registers at the start of that logic go to a region in the
# spine's west end, beside the pins. The credit returns reach those
# registers from the pipes with a whole cycle.
set block [ord::get_db_block]
set units [$block getDefUnits]

proc request_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc request_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# The combinational cone behind each ready register, down to registers
set members {}
set nets {}
foreach name {u_request.req_ready$_DFF_P_ u_request.word_ready$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "request_region: no instance $name"
  }
  dict set members $name $inst
  lappend nets [[$inst findITerm D] getNet]
}
set seen {}
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $members $name]} {
      continue
    }
    # The request word's registers stay by their own pins
    if {[string match {u_request.word\[*} $name]} {
      continue
    }
    if {![string match u_request.* $name] && ![request_sequential $inst]} {
      continue
    }
    dict set members $name $inst
    if {[request_sequential $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
if {[dict size $members] > 600} {
  error "request_region: the ready cone holds [dict size $members] cells, more than the region can take"
}

# The spine's west end, from the core's edge to 30 um in, over the rows
# between the pipe rows
set spine_y0 [::floorplan::get [::floorplan::revision] spine_y0]
set spine_y1 [::floorplan::get [::floorplan::revision] spine_y1]
set core     [$block getCoreArea]
set x0 [request_um 30.0]
set x1 [request_um 60.0]
set y0 [request_um [expr {$spine_y0 + 0.27}]]
set y1 [request_um [expr {$spine_y1 - 0.27}]]

set region [odb::dbRegion_create $block request_ready]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region request_ready]
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "request_region: %d cells of the ready decision in (%.3f, %.3f) to (%.3f, %.3f)" \
    [dict size $members] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
