# ============================================================================
# scan_swap.tcl : plain flip-flops replaced by their scan twins
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and threshold. The twin has
# two more pins, so the master cannot be swapped in place. Rebuild the
# instance under its own name instead, which keeps the register names of
# synthesis. SE goes to scan_en now, and SI waits for the stitching after
# the first placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flip-flops now scan flip-flops"
if {[llength $kept]} {
  puts "scan_swap: [llength $kept] sequential cells stay plain, such as [lindex $kept 0]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low, at times
# through buffers, which would stop the clock of their registers in shift.
# Hand it to scan_en, as the RTL's own gates have it. Ties and buffers left
# without a load go too.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc scan_tied_low {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return 1
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set opened 0
set loose  {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  if {![scan_tied_low $net]} {
    continue
  }
  if {$net ne "NULL"} {
    $enable disconnect
    lappend loose [$net getName]
  }
  $enable connect $scan_en
  incr opened
}

# Walk back from each net that lost a load, dropping drivers left unread
while {[llength $loose]} {
  set net   [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend loose [[$input getNet] getName]
      $input disconnect
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "scan_swap: $opened inferred clock gates take scan_en as test enable"
