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
