# ============================================================================
# write_netlist.tcl : logical netlist of a layout database
# ============================================================================

# ODB_FILE names the database and NETLIST_FILE the Verilog to write. Taps,
# fillers and decaps have no logic and no simulation model, so they stay out.

read_db $::env(ODB_FILE)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
