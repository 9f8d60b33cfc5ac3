# ============================================================================
# eco_hold_trim.tcl : surplus hold buffers taken out of the routed layout
# ============================================================================

# Hold buffers that a repair placed before the tree moved can stay on paths
# that now miss setup while their hold is far met. Each buffer named hold*
# whose output misses setup is taken out where the worst hold slack through
# it exceeds its own delay at the fast corner and the margin. The touched
# nets are routed again.
set margin     [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef  [file join $::env(RESULTS_DIR) eco_hold_trim.spef]

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}

# Delay of a buffer's arc at the fast corner, from input to output
proc fast_delay {inst} {
  set in  [get_pins $inst/A]
  set out [get_pins $inst/Y]
  set early_in  [get_property $in  arrival_min_fall]
  set early_out [get_property $out arrival_min_fall]
  set rise_in   [get_property $in  arrival_min_rise]
  set rise_out  [get_property $out arrival_min_rise]
  return [expr {max($early_out - $early_in, $rise_out - $rise_in)}]
}

# ============================================================================
# Rounds
# ============================================================================

extract
report_worst_slack -max
report_worst_slack -min

# The end that a chain of buffers leads to, as the first load that is not
# a buffer with a single load
proc chain_end {name} {
  set net [get_nets -of_objects [get_pins $name/Y]]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return [get_full_name $net]
    }
    set cell [get_cells -of_objects $loads]
    if {![get_property $cell is_buffer]} {
      return [get_full_name $loads]
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
  }
}

# Candidates by chain: each buffer named hold* whose output misses setup
set chains {}
foreach inst [get_cells -quiet hold*] {
  if {![get_property $inst is_buffer]} {
    continue
  }
  set name  [get_full_name $inst]
  set setup [get_property [get_pins $name/Y] slack_max]
  set hold  [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup >= 0.0} {
    continue
  }
  dict lappend chains [chain_end $name] [list $name $hold [fast_delay $name]]
}

# Within a chain, buffers go while the hold slack left at the fast corner
# stays above the margin. The chain's slack is that of its least buffer.
set chosen {}
dict for {end members} $chains {
  set budget 1e9
  foreach member $members {
    set budget [expr {min($budget, [lindex $member 1])}]
  }
  set budget [expr {$budget - $margin}]
  foreach member [lsort -real -decreasing -index 2 $members] {
    lassign $member name hold delay
    if {$delay <= $budget} {
      lappend chosen $name
      set budget [expr {$budget - $delay}]
    }
  }
}
puts "eco_hold_trim: [dict size $chains] chains miss setup behind hold buffers, [llength $chosen] buffers go"

set removed_all [llength $chosen]
if {$removed_all} {
  global_route -start_incremental
  set nets {}
  foreach name $chosen {
    foreach pin [list $name/A $name/Y] {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  remove_buffers {*}$chosen
  global_route -end_incremental
}
puts "eco_hold_trim: $removed_all hold buffers taken out"

# The router's report of the layout that leaves this stage
set report [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
if {$removed_all} {
  detailed_route -output_drc $report -droute_end_iter 64
} else {
  file copy -force [file join $::env(REPORTS_DIR) 5_route_drc.rpt] $report
}

extract
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
