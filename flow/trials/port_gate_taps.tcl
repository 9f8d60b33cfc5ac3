# ============================================================================
# port_gate_taps.tcl : clock gates of port registers on the global routes
# ============================================================================

# Not in the flow. At commit 270d6d8 the repair on the global routes
# (grt_repair.tcl) sourced it inside its incremental routing and ahead of
# its repair, with the global routes' parasitics. There the A0 top's global
# routes missed setup by 31.7 ps, against 4.1 ps with moves alone, and the
# routed top by 133 ps; the B0 top's global routes failed on congestion in
# the spine, with and without the sizes (runs top-a0-s10e, top-b0-s10d and
# top-b0-s10e). The flow went back to the tree as built.
# The specification holds every register on a port path within
# 5% of the period (34.5 ps) of the mean clock arrival. The request words
# and result registers sit behind clock gates, and their arrivals move once
# the tree is routed: in run top-a0-so8 a gate whose registers the tree had
# put 22 ps after the mean on the placement's estimates clocked them 82 ps
# after it once routed, and the ECO could no longer move it, since the
# repairs had since added hold buffers for the late clock on their inputs.
# Here, before those repairs, each late clock gate of port registers first
# takes the larger gate of the kit that brings their mean nearest the mean
# arrival, and a gate whose registers still stand beyond the aim takes its
# clock from a tree net close by. The incremental routing that the caller
# ends routes the changed nets, and the repair that follows times the new
# clocks. In its first form the step ran on the routed top with a routing
# of its own, which 5,725 nets then took, and the A0 top ended 131 ps short
# of setup (run top-a0-s10c); the routed repair alone was not run on that
# layout for comparison.
#
# A gate is sized where one of its port registers stands more than the aim
# after the mean and a size does at least the gain better. It moves where
# one stands more than the aim from the mean and a tree net within reach
# does at least the gain better and brings the registers' mean within land
# of it; a tree net takes at most per_tap gates.
namespace eval port_gate_taps {
  variable aim     20.0
  variable land    25.0
  variable gain    5.0
  variable reach   15.0
  variable per_tap 3
  variable clock   clk_core
}

proc port_gate_taps::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] ? $value : ""}]
}

proc port_gate_taps::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_gate_taps::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers that a data port reaches through logic alone, or that reach one
proc port_gate_taps::port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [string match clk* $name] || [string match scan* $name] || [string match rst* $name]} {
      continue
    }
    set into  [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen  [dict create]
    while {[llength $front]} {
      set next {}
      foreach current $front {
        if {[dict exists $seen [$current getName]]} {
          continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
          if {$into ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst   [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[$master isSequential]} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {($into ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

# The clock gate above a register, through buffers and inverters, or ""
proc port_gate_taps::gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc port_gate_taps::run {} {
  variable aim
  variable land
  variable gain
  variable reach
  variable per_tap
  variable clock
  set block [ord::get_db_block]
  set units [$block getDefUnits]

  # Mean arrival at the top's own registers
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[[get_property [get_property $pin instance] liberty_cell] name] eq "ktex_pipe"} {
      continue
    }
    set value [arrival $pin]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {!$count} {
    error "port_gate_taps: no register of $clock has a clock arrival"
  }
  set mean [expr {$total / $count}]

  # Port registers grouped by their clock gate
  set groups [dict create]
  dict for {name inst} [port_registers $block] {
    set gate [gate_of $inst]
    if {$gate eq ""} {
      continue
    }
    set pin   [get_pins -of_objects [get_cells [get_name $inst]] -filter "is_clock"]
    set value [arrival $pin]
    if {$value ne ""} {
      dict lappend groups [$gate getName] [list $pin [expr {$value - $mean}]]
    }
  }

  # Tree nets of the clock and their arrival at the driver
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*_$clock [$inst getName]] && ![string match clkbuf_*_${clock}_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [get_name $inst]/[[$iterm getMTerm] getName]]
        if {[arrival $pin] ne ""} {
          lappend taps [list $pin [$iterm getNet] [centre $inst]]
        }
      }
    }
  }

  # A late gate first takes the larger gate of the kit whose port
  # registers' mean then stands nearest the mean arrival, each size timed
  # in place; the repair's placement that follows makes room for it. This
  # adds no wire. With moves alone, up to 40 um, 17 gates moved in the B0
  # top, whose global routes then failed on congestion in the spine (run
  # top-b0-s10d); whether the moves caused that was not separated. The ECO
  # found 17 ps by a larger gate on the routed A0 top (run top-a0-s10c),
  # where input setup no longer allowed it.
  set sized 0
  dict for {gate_name members} $groups {
    lassign [spread $members $mean] shift worst
    if {abs($worst) <= $aim || $shift <= 0} {
      continue
    }
    set gate     [$block findInst $gate_name]
    set original [$gate getMaster]
    set suffix   [string range [$original getName] [string first _ASAP7 [$original getName]] end]
    set best     $original
    set best_gap [expr {abs($shift)}]
    foreach size {1 2 3 4 5} {
      set master [[ord::get_db] findMaster ICGx${size}${suffix}]
      if {$master eq "NULL"} {
        continue
      }
      $gate swapMaster $master
      set gap [expr {abs([lindex [spread $members $mean] 0])}]
      if {$gap < $best_gap} {
        set best     $master
        set best_gap $gap
      }
    }
    $gate swapMaster $original
    if {$best ne $original && abs($shift) - $best_gap >= $gain} {
      $gate swapMaster $best
      incr sized
      puts [format "port_gate_taps: %s from %s to %s: port registers' mean %.1f ps from the mean arrival, planned %.1f ps" \
          [get_name $gate] [$original getName] [$best getName] $shift $best_gap]
    }
  }
  puts "port_gate_taps: $sized clock gates sized up"

  # Then a gate whose registers still stand beyond the aim takes its clock
  # from a tree net close by, whose arrival brings their mean nearest the
  # mean arrival, read again after each move, since the gates it takes
  # load it
  set moved 0
  set taken [dict create]
  dict for {gate_name members} $groups {
    lassign [spread $members $mean] shift worst
    if {abs($worst) <= $aim} {
      continue
    }
    set gate  [$block findInst $gate_name]
    set iterm [$gate findITerm CLK]
    set now   [arrival [get_pins [get_name $gate]/CLK]]
    if {$now eq ""} {
      continue
    }
    set best ""
    set best_gap [expr {abs($shift)}]
    foreach tap $taps {
      lassign $tap pin net place
      if {$net eq [$iterm getNet] || [distance $place [centre $gate]] > $reach * $units
          || ([dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $per_tap)} {
        continue
      }
      set value [arrival $pin]
      set gap [expr {abs($shift + $value - $now)}]
      if {$gap < $best_gap && $gap <= $land} {
        set best     [list $value $net]
        set best_gap $gap
      }
    }
    if {$best eq "" || abs($shift) - $best_gap < $gain} {
      puts [format "port_gate_taps: %s keeps its clock: %d port registers %.1f ps from the mean on average, worst %.1f ps; no tree net within %.0f um does %.0f ps better and lands within %.0f ps" \
          [get_name $gate] [llength $members] $shift $worst $reach $gain $land]
      continue
    }
    lassign $best value net
    dict incr taken [$net getName]
    $iterm disconnect
    $iterm connect $net
    incr moved
    puts [format "port_gate_taps: %s from %.1f ps to %s at %.1f ps: %d port registers %.1f ps from the mean on average, worst %.1f ps, planned %.1f ps" \
        [get_name $gate] $now [$net getName] $value [llength $members] $shift $worst [expr {$shift + $value - $now}]]
  }
  puts "port_gate_taps: $moved clock gates moved"
}

# Mean and worst distance of a group's registers from the mean arrival
proc port_gate_taps::spread {members mean} {
  set sum   0.0
  set worst 0.0
  foreach member $members {
    set deviation [expr {[arrival [lindex $member 0]] - $mean}]
    set sum [expr {$sum + $deviation}]
    if {abs($deviation) > abs($worst)} {
      set worst $deviation
    }
  }
  return [list [expr {$sum / [llength $members]}] $worst]
}

# The database's name, whose brackets the timer's patterns read escaped
proc port_gate_taps::get_name {inst} {
  return [$inst getName]
}

port_gate_taps::run
