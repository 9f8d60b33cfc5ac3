# ============================================================================
# pipe_standin.tcl : stand-in pipe abstract and budget timing view
# ============================================================================

# The top places against this until the pipe's own flow writes its abstract
# and its placed timing view.

source [file join [file dirname [info script]] floorplan_sizes.tcl]

lassign $::argv revision folder
if {$revision ni {A0 B0} || $folder eq ""} {
  puts stderr "usage: tclsh pipe_standin.tcl A0|B0 FOLDER"
  exit 1
}
file mkdir $folder

set width  [::floorplan::get $revision pipe_width]
set height [::floorplan::get $revision pipe_height]

# ============================================================================
# Ports
# ============================================================================

# name  direction  width  clock
set ports {
  pfill_valid   input   1   clk_fabric
  pfill_data    input   256 clk_fabric
  pmiss_valid   output  1   clk_fabric
  pmiss_ready   input   1   clk_fabric
  pmiss_data    output  48  clk_fabric
  rst_fabric_n  input   1   clk_fabric
  clk_fabric    input   1   -
  scan_en       input   1   -
  scan_mode     input   1   -
  scan_in       input   4   -
  scan_out      output  4   -
  clk_core      input   1   -
  rst_core_n    input   1   clk_core
  preq_valid    input   1   clk_core
  preq_data     input   72  clk_core
  preq_credit   output  1   clk_core
  preq_running  output  1   clk_core
  pres_valid    output  1   clk_core
  pres_data     output  96  clk_core
}

# Budgets at the slow corner, in ps
set input_setup     60
set input_hold      0
set output_delay    110
set output_slew     25
set input_cap_ff    0.8

# ============================================================================
# Pin positions
# ============================================================================

# Every fourth M5 track, centred on the port edge
set track_pitch  0.048
set track_offset 0.012
set pin_step     4
set pin_depth    0.384
set pin_half     0.012

set bits {}
foreach {name direction size clock} $ports {
  if {$size == 1} {
    lappend bits [list $name $direction]
  } else {
    for {set i 0} {$i < $size} {incr i} {
      lappend bits [list "$name\[$i\]" $direction]
    }
  }
}
set span  [expr {([llength $bits] - 1) * $pin_step}]
set first [expr {round((($width / $track_pitch) - $span) / 2.0)}]

# ============================================================================
# Abstract
# ============================================================================

set lef [open [file join $folder ktex_pipe.lef] w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO ktex_pipe"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN ktex_pipe 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

set track $first
foreach bit $bits {
  lassign $bit name direction
  set x [expr {$track_offset + $track * $track_pitch}]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [string toupper $direction] ;"
  puts $lef "    USE [expr {[string match clk_* $name] ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M5 ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
      [expr {$x - $pin_half}] [expr {$height - $pin_depth}] \
      [expr {$x + $pin_half}] $height]
  puts $lef "    END"
  puts $lef "  END $name"
  incr track $pin_step
}

# Supply straps as the pipe's grid leaves them, clear of the signal band
set strap_width  0.12
set strap_pitch  2.976
set strap_offset 1.5
set strap_gap    0.192
set strap_bottom [::floorplan::get $revision pipe_core_margin]
set strap_top    [expr {$height - 1.08}]
foreach {net shift use} [list VDD 0.0 POWER VSS $strap_gap GROUND] {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M5 ;"
  for {set x [expr {$strap_offset + $shift}]} \
      {$x + $strap_width < $width - 1.0} \
      {set x [expr {$x + $strap_pitch}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
        $x $strap_bottom [expr {$x + $strap_width}] $strap_top]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width \
    [expr {$height - 0.6}]]
puts $lef "  END"
puts $lef "END ktex_pipe"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ============================================================================
# Timing view
# ============================================================================

proc scalar {value} {
  return "values (\"$value\") ;"
}

set lib [open [file join $folder ktex_pipe_slow.lib] w]
puts $lib "library (ktex_pipe_standin) {"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ps\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1mA\" ;"
puts $lib "  capacitive_load_unit (1, ff) ;"
puts $lib "  leakage_power_unit : \"1pW\" ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  nom_process : 1 ;"
puts $lib "  nom_temperature : 100 ;"
puts $lib "  nom_voltage : 0.63 ;"
puts $lib "  voltage_map (VDD, 0.63) ;"
puts $lib "  voltage_map (VSS, 0) ;"
foreach key {input_threshold_pct_rise input_threshold_pct_fall \
             output_threshold_pct_rise output_threshold_pct_fall} {
  puts $lib "  $key : 50 ;"
}
foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
  puts $lib "  $key : 10 ;"
}
foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
  puts $lib "  $key : 90 ;"
}

foreach {name direction size clock} $ports {
  if {$size > 1} {
    puts $lib "  type (${name}_bus) {"
    puts $lib "    base_type : array ;"
    puts $lib "    data_type : bit ;"
    puts $lib "    bit_width : $size ;"
    puts $lib "    bit_from : [expr {$size - 1}] ;"
    puts $lib "    bit_to : 0 ;"
    puts $lib "    downto : true ;"
    puts $lib "  }"
  }
}

puts $lib "  cell (ktex_pipe) {"
puts $lib [format "    area : %.3f ;" [expr {$width * $height}]]
puts $lib "    dont_use : true ;"
puts $lib "    dont_touch : true ;"
puts $lib "    interface_timing : true ;"
puts $lib "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }"
puts $lib "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"

foreach {name direction size clock} $ports {
  set group [expr {$size > 1 ? "bus ($name)" : "pin ($name)"}]
  puts $lib "    $group {"
  if {$size > 1} {
    puts $lib "      bus_type : ${name}_bus ;"
  }
  puts $lib "      direction : $direction ;"
  puts $lib "      related_power_pin : VDD ;"
  puts $lib "      related_ground_pin : VSS ;"
  if {$direction eq "input"} {
    puts $lib "      capacitance : $input_cap_ff ;"
  }
  if {[string match clk_* $name]} {
    puts $lib "      clock : true ;"
  } elseif {$clock ne "-" && $direction eq "input"} {
    foreach {kind value} [list setup_rising $input_setup hold_rising $input_hold] {
      puts $lib "      timing () {"
      puts $lib "        related_pin : \"$clock\" ;"
      puts $lib "        timing_type : $kind ;"
      puts $lib "        rise_constraint (scalar) { [scalar $value] }"
      puts $lib "        fall_constraint (scalar) { [scalar $value] }"
      puts $lib "      }"
    }
  } elseif {$clock ne "-"} {
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"$clock\" ;"
    puts $lib "        timing_type : rising_edge ;"
    puts $lib "        cell_rise (scalar) { [scalar $output_delay] }"
    puts $lib "        cell_fall (scalar) { [scalar $output_delay] }"
    puts $lib "        rise_transition (scalar) { [scalar $output_slew] }"
    puts $lib "        fall_transition (scalar) { [scalar $output_slew] }"
    puts $lib "      }"
  }
  puts $lib "    }"
}
puts $lib "  }"
puts $lib "}"
close $lib
