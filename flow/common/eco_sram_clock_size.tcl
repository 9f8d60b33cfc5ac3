# ============================================================================
# eco_sram_clock_size.tcl : the B0 view SRAMs' clock branch sized by slack
# ============================================================================

# A stage of the B0 pipe between routing and the finish, on the routed
# database. The repair before and after routing left one view SRAM's write
# enable 5.7 ps short at the slow corner (run pipe-b0-x15): the request
# cone into it keeps the frozen netlist's logic, and the tree clocks that
# SRAM about 100 ps ahead of the mean arrival at the registers, from which
# the request ports' budget counts. The same SRAM's inputs kept 11 ps or
# more of hold at the fast corner, so its clock may come a few picoseconds
# later. Earlier trials moved the SRAMs' clock gates to other tree nets or
# put chains of buffers before them, and missed their planned delay by up
# to 28 ps (runs/pipe-b0-r11.rst). This stage only sizes the buffers and
# inverters between an SRAM's own clock gate and its clock pin, whose nets
# stay as routed, so their new delay is timed on the routed wires before
# anything moves:
# - Parasitics come from OpenROAD's extractor with the cut resistances, as
#   sign-off extracts them (open_extract.tcl).
# - For each SRAM whose inputs keep less than the setup margin, every other
#   size and threshold voltage of each cell of its branch, alone and in
#   pairs, is timed in place. The choice maximizes the least of: the
#   inputs' setup and hold over their margins, the outputs' setup over its
#   margin and the branch's slew under its limit. It is kept only if it
#   beats the branch as built.
# - The resized cells are legalized with every other cell held in place,
#   their nets are routed again, and the layout is extracted and timed
#   again.
set setup_margin 3.0
set hold_margin  3.0
set slew_limit   50.0

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set spef  [file join $::env(RESULTS_DIR) eco_sram_clock_size.spef]

# Parasitics as sign-off extracts them (open_extract.tcl)
source [file join [file dirname [info script]] open_extract.tcl]
proc extract {} {
  open_extract $::spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}
extract
report_worst_slack -max
report_worst_slack -min

# The buffers and inverters between an SRAM's clock pin and the first cell
# up the tree that drives anything else, nearest the pin first; empty where
# that cell is not a clock gate that clocks this SRAM alone
proc clock_branch {inst} {
  set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  if {[llength $pin] != 1} {
    return {}
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set branch {}
  while {$net ne "NULL"} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks != 1} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $branch
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return {}
    }
    lappend branch $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Masters of the same kind (buffer, or inverter), any size and threshold
# voltage that the flow may use, no wider than the cell they replace. Such a
# cell keeps its place, so the routed wires that the choice is timed on
# stay. A BUFx24 in place of a BUFx6f was moved by legalization, and its
# new wires put the SRAM's clock 16 ps later than planned, which left its
# inputs' hold 7.2 ps short at the fast corner (run pipe-b0-s9b).
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc alternatives {master} {
  set name  [$master getName]
  set width [$master getWidth]
  if {[string match BUF* $name]} {
    set kind {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$}
  } else {
    set kind {^(INVx[0-9]+|CKINVDCx[0-9]+)_ASAP7_75t_(R|L|SL)$}
  }
  set found {}
  foreach lib [$::db getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {$other ne $name && [regexp $kind $other] && ![barred $other] && [$candidate getWidth] <= $width} {
        lappend found $candidate
      }
    }
  }
  return $found
}

# The SRAM's window: the least of its inputs' setup and hold over their
# margins, its outputs' setup over the margin and the branch's slew under
# its limit; and each figure for the log
proc window {inst branch} {
  set in_setup  1e9
  set in_hold   1e9
  set out_setup 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set setup [get_property $pin slack_max]
    if {[$iterm isInputSignal]} {
      set hold [get_property $pin slack_min]
      if {[string is double -strict $setup]} {
        set in_setup [expr {min($in_setup, $setup)}]
      }
      if {[string is double -strict $hold]} {
        set in_hold [expr {min($in_hold, $hold)}]
      }
    } elseif {[string is double -strict $setup]} {
      set out_setup [expr {min($out_setup, $setup)}]
    }
  }
  set slew 0.0
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  foreach cell $branch {
    lappend pins [get_pins [$cell getName]/A]
  }
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  set score [expr {min($in_setup - $::setup_margin, $in_hold - $::hold_margin, \
                       $out_setup - $::setup_margin, $::slew_limit - $slew)}]
  return [list $score $in_setup $in_hold $out_setup $slew]
}

proc describe {figures} {
  lassign $figures score in_setup in_hold out_setup slew
  format "inputs' setup %.1f ps and hold %.1f ps, outputs' setup %.1f ps, clock slew %.1f ps" \
      $in_setup $in_hold $out_setup $slew
}

# ============================================================================
# Choice of sizes
# ============================================================================

set resized {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set branch [clock_branch $inst]
  if {![llength $branch]} {
    continue
  }
  set built [window $inst $branch]
  if {[lindex $built 1] >= $setup_margin} {
    continue
  }
  puts "eco_sram_clock_size: [$inst getName] as built: [describe $built]"
  set best       $built
  set best_plan  {}
  set originals  [lmap cell $branch { $cell getMaster }]
  set options    [lmap cell $branch { alternatives [$cell getMaster] }]
  # One cell at a time
  foreach cell $branch original $originals choices $options {
    foreach master $choices {
      $cell swapMaster $master
      set figures [window $inst $branch]
      if {[lindex $figures 0] > [lindex $best 0]} {
        set best $figures
        set best_plan [list $cell $master]
      }
    }
    $cell swapMaster $original
  }
  # Two cells together
  for {set i 0} {$i < [llength $branch]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $branch]} {incr j} {
      set first  [lindex $branch $i]
      set second [lindex $branch $j]
      foreach one [lindex $options $i] {
        $first swapMaster $one
        foreach two [lindex $options $j] {
          $second swapMaster $two
          set figures [window $inst $branch]
          if {[lindex $figures 0] > [lindex $best 0]} {
            set best $figures
            set best_plan [list $first $one $second $two]
          }
        }
        $second swapMaster [lindex $originals $j]
      }
      $first swapMaster [lindex $originals $i]
    }
  }
  if {![llength $best_plan]} {
    puts "eco_sram_clock_size: [$inst getName] kept as built, no size does better"
    continue
  }
  foreach {cell master} $best_plan {
    puts "eco_sram_clock_size: [$inst getName]: [$cell getName] from [[$cell getMaster] getName] to [$master getName]"
    $cell swapMaster $master
    lappend resized $cell
  }
  puts "eco_sram_clock_size: [$inst getName] planned: [describe $best]"
}

# ============================================================================
# Legal places and routes for the resized cells
# ============================================================================

set report [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
if {[llength $resized]} {
  global_route -start_incremental
  remove_fillers
  # Only the resized cells may move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach cell $resized {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64
  extract
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [llength [clock_branch $inst]]} {
      puts "eco_sram_clock_size: [$inst getName] routed: [describe [window $inst [clock_branch $inst]]]"
    }
  }
} else {
  file copy -force [file join $::env(REPORTS_DIR) 5_route_drc.rpt] $report
}
puts "eco_sram_clock_size: [llength $resized] cells resized"

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
