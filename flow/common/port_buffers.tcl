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

set held  0
set added 0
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
  $buffer setDoNotTouch 1
  incr held
}
detailed_placement
puts "port_buffers: $held port buffers held, $added of them new"
