# ============================================================================
# eco_sram_clock.tcl : SRAM clock delay and scan hold on the routed pipe
# ============================================================================

# A trial, run as an ECO stage of the B0 pipe between routing and the
# finish in run pipe-b0-r4; the committed flow does not run it. Sign-off's
# slack then read setup -31.6 ps at 116 ends and hold -6.1 ps at the view
# SRAM's data inputs, against -27.5 ps and -0.6 ps without it
# (runs/pipe-b0-so4.rst).

# B0 keeps the frozen netlist's logic, so its repair cannot rebuild the
# cones in front of the view SRAMs, and their inputs from the request
# ports missed setup by 27.5 ps (run pipe-b0-so4). The tree clocks those
# SRAMs 136 ps ahead of the pipe's registers, and their read data has time
# to spare. Two edits on the routed database, then the touched nets are
# routed again:
# - An SRAM whose inputs miss setup and whose outputs keep the miss and
#   20 ps more gets buffers in front of its clock pin, one for each 20 ps
#   missed. Its data inputs keep only 3 to 7 ps of hold, so a hold round
#   follows, which delays them where their setup allows.
# - A scan input within 10 ps of hold gets a buffer at the pin.
set buffer_ps  20.0
set hold_floor 10.0

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDefUnits]
set spef  [file join $::env(RESULTS_DIR) eco_sram_clock.spef]

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}

extract
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# SRAM clock pins
# ============================================================================

set delayed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name      [$inst getName]
  set clock_pin ""
  set setup_in  1e9
  set hold_in   1e9
  set setup_out 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
      continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![string is double -strict $setup]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set setup_in [expr {min($setup_in, $setup)}]
      if {[string is double -strict $hold]} {
        set hold_in [expr {min($hold_in, $hold)}]
      }
    } else {
      set setup_out [expr {min($setup_out, $setup)}]
    }
  }
  if {$clock_pin eq "" || $setup_in >= 0.0} {
    continue
  }
  set count [expr {int(ceil(-$setup_in / $buffer_ps))}]
  set delay [expr {$count * $buffer_ps}]
  if {$setup_out < $delay + 20.0} {
    puts [format "eco_sram_clock: %s misses setup by %.1f ps, kept (outputs %.1f ps, hold %.1f ps)" \
        $name $setup_in $setup_out $hold_in]
    continue
  }
  dict set delayed [get_full_name $clock_pin] $count
  puts [format "eco_sram_clock: %s misses setup by %.1f ps, %d clock buffers (outputs %.1f ps, hold %.1f ps)" \
      $name $setup_in $count $setup_out $hold_in]
}

# ============================================================================
# Scan inputs short of hold
# ============================================================================

set scan_held {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $hold_floor} {
    lappend scan_held [get_full_name $pin]
  }
}
puts "eco_sram_clock: [dict size $delayed] SRAMs delayed, [llength $scan_held] scan inputs get a hold buffer"

# ============================================================================
# Edits and routing
# ============================================================================

set touched {}
proc touch {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net ne ""} {
    dict set ::touched [get_full_name $net] 1
  }
}

proc buffer_at {pin cell name} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  lassign [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getAvgXY] found x y
  set units [[ord::get_db_block] getDefUnits]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name $name
}

set edits [expr {[dict size $delayed] + [llength $scan_held]}]
if {$edits} {
  global_route -start_incremental
  remove_fillers

  set count 0
  dict for {pin buffers} $delayed {
    for {set step 0} {$step < $buffers} {incr step} {
      touch $pin
      buffer_at $pin BUFx4_ASAP7_75t_R eco_sram_clock_$count
      incr count
    }
  }

  set count 0
  foreach pin $scan_held {
    touch $pin
    buffer_at $pin BUFx2_ASAP7_75t_R eco_scan_$count
    incr count
  }

  detailed_placement

  # Hold round for the delayed SRAMs. Every net of a cell that the repair
  # adds, resizes or moves is routed again.
  if {[dict size $delayed]} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0 -repair_tns 100
    detailed_placement
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
      }
      incr changed
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
    puts "eco_sram_clock: the hold round changed $changed cells"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# The router's report of the layout that leaves this stage
set report [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
if {$edits} {
  detailed_route -output_drc $report -droute_end_iter 64
} else {
  file copy -force [file join $::env(REPORTS_DIR) 5_route_drc.rpt] $report
}

extract
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
