# ============================================================================
# eco_vt_swap.tcl : SLVT cells with setup to spare taken to LVT, routed
# ============================================================================

# A stage on the routed database, after the other ECOs of the level. The
# specification allows at most 35% of a level's cells in SLVT (Vt mix in
# its requirements). The B0 pipe keeps the frozen netlist's logic, so its
# repair may only size and buffer, and it ends with more SLVT cells than
# the A0 pipe. Here SLVT cells whose every path keeps setup to spare take
# the LVT cell of the same function and size:
# - LVT and SLVT cells of one size share their footprint and pins, so the
#   routes stay as they are, and only the GDS changes. A cell whose LVT
#   twin differs in size is left alone.
# - Cells on clock nets stay, since their delay sets the skew, and so do
#   cells that the flow marked dont_touch, such as the port buffers.
# - Parasitics come from OpenROAD's extractor with the cut resistances, as
#   sign-off extracts them (open_extract.tcl), once: the wires do not move.
# - Each round takes the cells with the most setup slack first, and is
#   undone where the worst setup or hold slack falls below the lower of its
#   value at the start and its margin, or where a slew or capacitance
#   limit breaks.
# The stage stops once the SLVT share reaches its aim, or when no cell is
# left that keeps the slack floor.
set share_aim   $::env(VT_SLVT_AIM)
set slack_floor 40.0
set setup_floor 3.0
set hold_floor  3.0
set round_size  400
set least_round 25

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set spef  [file join $::env(RESULTS_DIR) eco_vt_swap.spef]

source [file join [file dirname [info script]] open_extract.tcl]
open_extract $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}

# Cells as the layout figures count them: no macros, fillers or taps
proc vt_counts {} {
  set cells 0
  set slvt  0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The worst setup slack over the cell's pins, empty if none is timed
proc cell_slack {inst} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells [get_name_of $inst]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc get_name_of {inst} {
  return [string map {\[ \\[ \] \\]} [$inst getName]]
}

# SLVT cells that may change: an LVT twin of the same size, no clock net
set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![string match *_ASAP7_75t_SL $name] ||
      [string match ICG* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]L]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] ||
      [llength [$twin getMTerms]] != [llength [$master getMTerms]]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend movable [list $inst $master $twin]
  }
}

lassign [vt_counts] cells slvt
set start_setup [worst_slack -max]
set start_hold  [worst_slack -min]
set setup_keep  [expr {min($start_setup, $setup_floor)}]
set hold_keep   [expr {min($start_hold, $hold_floor)}]
set start_misses [limit_misses]
puts [format "eco_vt_swap: %d cells, %d SLVT (%.1f%%), aim %.1f%%; %d SLVT cells may change; setup %.2f ps, hold %.2f ps, %d slew and capacitance misses" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {100.0 * $share_aim}] [llength $movable] $start_setup $start_hold $start_misses]

set swapped 0
set size    $round_size
set tried   [dict create]
while {$slvt > $share_aim * $cells && $size >= $least_round} {
  # Candidates by slack, most first
  set ranked {}
  foreach entry $movable {
    lassign $entry inst master twin
    if {[dict exists $tried [$inst getName]] || [$inst getMaster] ne $master} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack >= $slack_floor} {
      lappend ranked [list $slack $inst $master $twin]
    }
  }
  if {![llength $ranked]} {
    puts "eco_vt_swap: no SLVT cell left with $slack_floor ps of setup slack"
    break
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set need   [expr {int(ceil($slvt - $share_aim * $cells))}]
  set round  [lrange $ranked 0 [expr {min($size, $need, [llength $ranked]) - 1}]]
  foreach entry $round {
    lassign $entry slack inst master twin
    $inst swapMaster $twin
  }
  set setup  [worst_slack -max]
  set hold   [worst_slack -min]
  set misses [limit_misses]
  if {$setup < $setup_keep || $hold < $hold_keep || $misses > $start_misses} {
    foreach entry $round {
      lassign $entry slack inst master twin
      $inst swapMaster $master
    }
    puts [format "eco_vt_swap: round of %d undone: setup %.2f ps, hold %.2f ps, %d limit misses" \
        [llength $round] $setup $hold $misses]
    # The cells with the least slack in the round are tried no more
    if {[llength $round] <= $least_round} {
      foreach entry $round {
        dict set tried [[lindex $entry 1] getName] 1
      }
    }
    set size [expr {[llength $round] / 2}]
    continue
  }
  incr swapped [llength $round]
  incr slvt [expr {-[llength $round]}]
  puts [format "eco_vt_swap: %d cells to LVT (least slack %.1f ps): %d SLVT (%.2f%%), setup %.2f ps, hold %.2f ps" \
      [llength $round] [lindex $round end 0] $slvt [expr {100.0 * $slvt / $cells}] $setup $hold]
}

lassign [vt_counts] cells slvt
puts [format "eco_vt_swap: %d cells to LVT; %d of %d cells SLVT (%.2f%%)" \
    $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $share_aim * $cells} {
  puts "eco_vt_swap: the SLVT share stays over its aim"
}

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
