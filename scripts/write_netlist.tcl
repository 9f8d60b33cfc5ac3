# ============================================================================
# write_netlist.tcl : logical netlist of a layout database
# ============================================================================

# ODB_FILE names the database and NETLIST_FILE the Verilog to write. Taps,
# fillers and decaps have no logic and no simulation model, so they stay out.
# NETLIST_DROP_PORTS may name ports, such as scan_out, that the copy leaves
# out, with their nets kept as wires.

read_db $::env(ODB_FILE)

if {[info exists ::env(NETLIST_DROP_PORTS)]} {
  set block [ord::get_db_block]
  foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] || [string match "$pattern\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
      }
    }
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
