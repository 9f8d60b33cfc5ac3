# ============================================================================
# pre_cts.tcl : clock wire estimate and SRAM clock drivers before the tree
# ============================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree routes on the
# upper layers, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Clock slew
# The specification's limit on clock slew is 60 ps. The tree is built to it
# at the slow corner, which leaves margin at the typical one.
set_max_transition 60.0 -clock_path [all_clocks]

# SRAM clock drivers
# Each SRAM clock pin (25 fF) hangs on its own access gate, and an ICGx1
# gives it an edge of over 400 ps at the slow corner. A buffer beside each
# pin drives it instead, ahead of the tree, so that the tree balances the
# gated branch with the buffer in it.
set sram_clock_buffer BUFx6f_ASAP7_75t_R
set sram_clock_pins   [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"]
set block             [ord::get_db_block]
set units             [$block getDefUnits]

foreach pin $sram_clock_pins {
  set inst  [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement

puts "pre_cts: [llength $sram_clock_pins] SRAM clock pins buffered"
