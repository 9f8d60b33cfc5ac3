# ============================================================================
# eco_sram_gate.tcl : the B0 pipe's view SRAMs clocked nearer the mean
# ============================================================================

# A trial, run as an ECO stage of the B0 pipe between routing and the
# finish (the eco-pipe target of commit 87cbd0c) in runs pipe-b0-r8 to
# r11; the committed flow does not run it. Its last form (run pipe-b0-r11,
# sign-off slack as run pipe-b0-x11) read setup -14.9 ps at 91 ends and
# hold -22.7 ps at the fast corner at 51 ends, against -27.5 ps and
# -0.6 ps without it (run pipe-b0-so4); see runs/pipe-b0-r11.rst.

# B0 keeps the frozen netlist's logic, so its repair cannot rebuild the
# cones from the request ports to the view SRAMs. The tree clocks those
# SRAMs 136 ps before the mean arrival at the pipe's registers, from which
# the request ports' budget counts, and sign-off read setup -27.5 ps into
# their write enables, while their read data kept 438 ps (run
# pipe-b0-so4).
#
# The window at an SRAM input: a request port's data may change from the
# mean arrival to half the period after it, and the SRAM needs 50 ps of
# setup and of hold, so the write enable's long cone (165 ps) binds setup
# at the slow corner and the data inputs' short cones (a buffer and an
# AO32) bind hold at the fast one. Sign-off takes the SRAM's clock early
# and the registers' late for setup, each 5% off, so the lead that matters
# for setup read 136 ps where the late arrivals differ by 93 ps.
#
# Three attempts set the delay before routing, on estimated wires, and
# missed: seven buffers before the SRAMs' clock gates (run pipe-b0-r5)
# clocked them 11 ps after the mean at the slow corner and 66 ps after it
# at the fast one, since a chain of buffers does not scale between corners
# as the tree does; a later tree net chosen by the inputs' slack on the
# built tree, which read -100 to -110 ps before the repair, clocked them
# 110 ps after the mean (run pipe-b0-r6); and a lead set on the built tree
# moved nothing, since the estimate there read 90 ps where the routed
# layout has 136. This stage sets the delay on the routed layout, with
# sign-off's parasitics (open_extract.tcl), by slack:
# - An SRAM whose clock gate clocks it alone, and whose inputs keep less
#   than 10 ps of setup while its outputs keep more, has the gate take its
#   clock from the latest net of the tree within 25 um that is at most the
#   missing slack later, and buffers in front of the gate make up the
#   rest, 20 ps each. Within 50 um, the wire to a net's far driver made
#   one SRAM 28 ps later than planned, and its data inputs then missed
#   hold by up to 28.8 ps at the fast corner (run pipe-b0-r10).
# - After routing, an SRAM input short of 5 ps of hold gets buffers on its
#   shortest path, 12.5 ps each at the fast corner, at the first cell input
#   back from the pin whose setup keeps 27 ps each and 10 ps more: a BUFx2
#   of SLVT takes 12.5 to 15.7 ps at the fast corner and 20.8 to 27.2 ps at
#   the slow one, where one of RVT takes 16.7 to 20.8 ps and 31.6 to
#   41.2 ps (the platform's Liberty, 10 ps input slew, 2.9 to 5.8 fF), so
#   SLVT buys more hold for the setup it costs. With 9 and 22 ps assumed,
#   and the buffers at the pins alone, the data inputs then missed setup by
#   16.7 ps at 110 ends and the write enables hold by 14.1 ps (run
#   pipe-b0-x8). With a setup target of 25 ps the SRAMs moved 59 to 71 ps,
#   and their address and data inputs then missed hold by 10 to 24 ps at
#   the fast corner with no point on their paths that kept the setup for
#   two RVT buffers (run pipe-b0-r9).
set setup_target 10.0
set tree_reach   25.0
set buffer_ps    20.0
set max_buffers  6
set delay_cell   BUFx4f_ASAP7_75t_R
set hold_margin  5.0
set hold_step_ff 12.5
set hold_cost_ss 27.0
set setup_floor  10.0
set hold_cell    BUFx2_ASAP7_75t_SL

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDefUnits]
set spef  [file join $::env(RESULTS_DIR) eco_sram_clock.spef]
foreach name {5_eco_clock_drc.rpt 5_eco_hold_drc.rpt} {
  file delete -force [file join $::env(REPORTS_DIR) $name]
}

# Parasitics as sign-off extracts them (open_extract.tcl)
source [file join [file dirname [info script]] .. common open_extract.tcl]
proc extract {} {
  open_extract $::spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate that drives an SRAM's clock pin through buffers and
# inverters, if that gate clocks nothing else
proc sram_clock_gate {inst} {
  set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  if {[llength $pin] != 1} {
    return ""
  }
  set clock [$inst findITerm [get_property $pin lib_pin_name]]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  while {1} {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks != 1} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# The clock port at the root of a net, through buffers and inverters alone,
# with the number of inversions; empty where a gate stands on the way
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] [expr {$inverted % 2}]]
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inverted
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Nets whose wires go, routed again after each round
set touched {}
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::touched [$net getName] 1
    }
  }
}

proc route_touched {report} {
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  set block [ord::get_db_block]
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64
  set ::touched {}
}

extract
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# The SRAMs' clock gates
# ============================================================================

set arrivals {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "eco_sram_clock: no register of clk_core has a clock arrival"
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco_sram_clock: mean clock arrival %.1f ps at %d registers" $mean_arrival [llength $arrivals]]

set tree_nets {}
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set output [$driver findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend tree_nets [list [$output getNet] [centre $driver] $arrival]
  }
}

set plans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [sram_clock_gate $inst]
  if {$gate eq ""} {
    continue
  }
  # Worst setup slack of the SRAM's inputs and outputs
  set inputs  1e9
  set outputs 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set inputs [expr {min($inputs, $slack)}]
    } else {
      set outputs [expr {min($outputs, $slack)}]
    }
  }
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  set start [get_property $clock_pin arrival_max_rise]
  if {$inputs >= $setup_target} {
    puts [format "eco_sram_clock: %s keeps %.1f ps of setup at its inputs, clocked %.1f ps from the mean, kept" \
        [$inst getName] $inputs [expr {$start - $mean_arrival}]]
    continue
  }
  set shift [expr {min($setup_target - $inputs, $outputs - $setup_target)}]
  set aim   [expr {$start + $shift}]
  set clock   [$gate findITerm CLK]
  set current [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  set wanted  [expr {$current + $aim - $start}]
  set root    [tree_root [$clock getNet]]
  set place   [centre $gate]
  set best    ""
  set best_arrival $current
  set best_reach 1e12
  foreach candidate $tree_nets {
    lassign $candidate net at arrival
    set reach [expr {(abs([lindex $at 0] - [lindex $place 0]) + abs([lindex $at 1] - [lindex $place 1])) / double($units)}]
    if {$net eq [$clock getNet] || $reach > $tree_reach || $arrival > $wanted || $arrival < $best_arrival} {
      continue
    }
    if {$arrival == $best_arrival && $reach >= $best_reach} {
      continue
    }
    if {$root eq "" || [tree_root $net] ne $root} {
      continue
    }
    set best $net
    set best_arrival $arrival
    set best_reach $reach
  }
  set buffers [expr {min($max_buffers, int(round(($wanted - $best_arrival) / $buffer_ps)))}]
  dict set plans [$gate getName] [list $best $buffers]
  puts [format "eco_sram_clock: %s keeps %.1f ps of setup at its inputs, clocked %.1f ps from the mean, %.1f ps later: %s from %s and %d buffers" \
      [$inst getName] $inputs [expr {$start - $mean_arrival}] $shift [$gate getName] \
      [expr {$best eq "" ? "its own net" : [$best getName]}] $buffers]
}

if {[dict size $plans]} {
  global_route -start_incremental
  remove_fillers
  set count 0
  dict for {gate_name plan} $plans {
    lassign $plan net buffers
    set gate  [$block findInst $gate_name]
    set clock [$gate findITerm CLK]
    dict set touched [[$clock getNet] getName] 1
    if {$net ne ""} {
      $clock disconnect
      $clock connect $net
      dict set touched [$net getName] 1
    }
    lassign [$clock getAvgXY] found x y
    for {set step 0} {$step < $buffers} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate_name/CLK] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_sram_clock_$count -net_name eco_sram_clock_$count
      incr count
    }
    touch_inst $gate
  }
  foreach inst [$block getInsts] {
    if {[string match eco_sram_clock_* [$inst getName]]} {
      touch_inst $inst
    }
  }
  route_touched [file join $::env(REPORTS_DIR) 5_eco_clock_drc.rpt]
  extract
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [sram_clock_gate $inst] ne ""} {
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    puts [format "eco_sram_clock: %s now clocked %.1f ps from the mean" [$inst getName] \
        [expr {[get_property $clock_pin arrival_max_rise] - $mean_arrival}]]
  }
}

# ============================================================================
# Hold at the SRAMs' data inputs
# ============================================================================

# The point for an input's hold buffers: walking back along its shortest
# path from the pin, the first cell input whose setup slack keeps their
# cost and the floor. At a write enable, whose long cone leaves no setup
# at the pin, that is the short branch from preq_valid.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [sram_clock_gate $inst] eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $hold_margin} {
      continue
    }
    set count [expr {int(ceil(($hold_margin - $hold) / $hold_step_ff))}]
    set cost  [expr {$count * $hold_cost_ss + $setup_floor}]
    set path  [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set point ""
    foreach step [lreverse [get_property $path points]] {
      set at [get_property $step pin]
      if {[get_ports -quiet [get_full_name $at]] ne "" || [get_property $at direction] ne "input"} {
        continue
      }
      set setup [get_property $at slack_max]
      if {[string is double -strict $setup] && $setup >= $cost} {
        set point [get_full_name $at]
        break
      }
    }
    if {$point eq ""} {
      puts [format "eco_sram_clock: %s misses hold by %.1f ps, no point on its shortest path keeps %.1f ps of setup" \
          [get_full_name $pin] $hold $cost]
      continue
    }
    if {![dict exists $held $point] || [dict get $held $point] < $count} {
      dict set held $point $count
    }
    puts [format "eco_sram_clock: %s misses hold by %.1f ps, %d buffers at %s" [get_full_name $pin] $hold $count $point]
  }
}
puts "eco_sram_clock: [dict size $held] points on the SRAM inputs' shortest paths get hold buffers"

if {[dict size $held]} {
  global_route -start_incremental
  remove_fillers
  set count 0
  dict for {name buffers} $held {
    set pin  [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    dict set touched [get_full_name [get_nets -of_objects $pin]] 1
    for {set step 0} {$step < $buffers} {incr step} {
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_sram_hold_$count -net_name eco_sram_hold_$count
      incr count
    }
  }
  foreach inst [$block getInsts] {
    if {[string match eco_sram_hold_* [$inst getName]]} {
      touch_inst $inst
    }
  }
  route_touched [file join $::env(REPORTS_DIR) 5_eco_hold_drc.rpt]
  extract
}

# The router's report of the layout that leaves this stage
set report [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
set last ""
foreach name {5_eco_hold_drc.rpt 5_eco_clock_drc.rpt 5_route_drc.rpt} {
  if {$last eq "" && [file exists [file join $::env(REPORTS_DIR) $name]]} {
    set last [file join $::env(REPORTS_DIR) $name]
  }
}
if {$last eq ""} {
  error "eco_sram_clock: no router report"
}
file copy -force $last $report

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
