# ============================================================================
# pins.tcl : pipe pins on the spine edge, grouped by interface
# ============================================================================

# Every port lies on the north edge, which faces the spine in the R0 copies
# and, mirrored, in the MX copies. From west to east come scan, the core
# clock and reset, tokens and results, the fabric clock and reset, and then
# fills and misses, since the L2 slice sits at the spine's east end.

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDefUnits]
set die_x0 [expr {[$die xMin] / double($units)}]
set die_x1 [expr {[$die xMax] / double($units)}]
set span   [expr {$die_x1 - $die_x0}]

proc pin_bits {block args} {
  set names [lmap term [$block getBTerms] {$term getName}]
  set bits {}
  foreach port $args {
    set found {}
    foreach name $names {
      if {$name eq $port} {
        lappend found [list -1 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $port} {
        lappend found [list $index $name]
      }
    }
    if {![llength $found]} {
      error "pins: the pipe has no port $port"
    }
    foreach item [lsort -integer -index 0 $found] {
      lappend bits [lindex $item 1]
    }
  }
  return $bits
}

# Share of the edge for each group, from the west corner
set groups {
  0.02 0.08 {scan_en scan_mode scan_in scan_out}
  0.08 0.12 {clk_core rst_core_n}
  0.14 0.48 {preq_valid preq_data preq_credit preq_running pres_valid pres_data}
  0.48 0.52 {clk_fabric rst_fabric_n}
  0.54 0.98 {pfill_valid pfill_data pmiss_valid pmiss_ready pmiss_data}
}

foreach {from to ports} $groups {
  set names [pin_bits $block {*}$ports]
  set x0 [format %.3f [expr {$die_x0 + $from * $span}]]
  set x1 [format %.3f [expr {$die_x0 + $to * $span}]]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1
  set_io_pin_constraint -pin_names $names -group -order
  puts "pins: [llength $names] pins of [lindex $ports 0] and its group between $x0 and $x1 um"
}
