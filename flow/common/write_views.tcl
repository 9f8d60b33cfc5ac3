# ============================================================================
# write_views.tcl : abstract and one corner's timing view of a block
# ============================================================================

# Each session loads exactly one corner. With several loaded, every view
# takes the slow corner's clock-to-output, which hides hold at the top.
# The constraints are the views variant, without a driver on the clock
# port, which would otherwise enter every arc of the model.
set stage $::env(VIEWS_STAGE)
set built [expr {$stage ni {2_floorplan 3_place}}]

# Before the clock tree the clocks stay ideal and the port budgets count
# from the clock edge. Once it is built they count from the mean arrival.
if {$built} {
  set ::clock_tree_built 1
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb views.sdc

set corner [lindex $::env(CORNERS) 0]

# Parasitics
# The extraction reaches the timer only through a SPEF file. Without it the
# views of run pipe-a0-r1 had no wires, and gave a clock latency of 251 ps
# at the slow corner where the extracted pipe has 328 ps, which let the top
# balance its tree to the pipes 80 ps short.
if {$built} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) views_$::env(CORNERS).spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model would carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_$corner.lib]
write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).lef]

# Mean clock arrival at the registers, which the top's tree allows for
set_propagated_clock [all_clocks]
set stream [open [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME)_${corner}_clock.txt] w]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set count 0
  set total 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "write_views: no register of $name has a clock arrival"
  }
  puts $stream [format "%s %.1f %d" $name [expr {$total / $count}] $count]
}
close $stream
