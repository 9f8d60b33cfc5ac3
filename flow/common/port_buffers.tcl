# ============================================================================
# port_buffers.tcl : a buffer at every signal port, held through repair
# ============================================================================

# Every port that switches meets a buffer of its own, which sign-off asks
# for and which keeps the level's timing view true at its pins. Repair may
# take out a port buffer that gains it no time (the A0 pipe lost the one of
# pfill_valid), so each port buffer is held once it stands, and a port
# without one gets one at its pin.
set block  [ord::get_db_block]
set units  [$block getDefUnits]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# A level's outputs may drive long wires of the level above, so they may
# take a stronger buffer than the inputs
set output_master $master
if {[info exists ::env(PORT_OUTPUT_BUFFER)]} {
  set output_master [[ord::get_db] findMaster $::env(PORT_OUTPUT_BUFFER)]
  if {$output_master eq "NULL"} {
    error "port_buffers: no cell $::env(PORT_OUTPUT_BUFFER)"
  }
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
      return [[lindex $loads 0] getInst]
    }
  } elseif {$driver ne "" && [llength $loads] == 0 && [string match BUF* [master_of $driver]]} {
    return [$driver getInst]
  }
  return ""
}

# Clock ports feed the tree, which the tree builder buffers itself
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set held    0
set added   0
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set buffer [port_buffer_of $bterm]
  if {$buffer eq ""} {
    lassign [$bterm getFirstPinLocation] found x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell [$master getName] -net [$net getName] -location $location \
        -buffer_name port_$name -net_name port_$name]
    set buffer [$block findInst [get_full_name $buffer]]
    incr added
  }
  if {[$bterm getIoType] eq "OUTPUT" && [$buffer getMaster] ne $output_master} {
    $buffer setDoNotTouch 0
    $buffer swapMaster $output_master
    incr swapped
  }
  $buffer setDoNotTouch 1
  incr held
}
detailed_placement
puts "port_buffers: $held port buffers held, $added of them new, $swapped outputs given [$output_master getName]"
