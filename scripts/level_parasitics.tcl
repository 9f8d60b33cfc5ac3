# ============================================================================
# level_parasitics.tcl : netlist and parasitics of one saved layout
# ============================================================================

set prefix $::env(LEVEL_OUT)

foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed layout is extracted with the platform's rules, a placed one is
# estimated from its placement. ASAP7 has one set of rules, so one file
# serves every corner.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A routed layout goes through OpenROAD's extractor with the cut layers'
# resistances, as sign-off extracts it (flow/common/open_extract.tcl); this
# session's own extraction read 15% more wire capacitance on the A0 top.
if {$routed} {
  source [file join [file dirname [info script]] .. flow common open_extract.tcl]
  open_extract $prefix.spef $::env(LEVEL_LEFS) $::env(LEVEL_RC) $::env(LEVEL_RCX) \
    $::env(LEVEL_THREADS) $::env(LEVEL_EXTRACT_OPTIONS)
} else {
  source $::env(LEVEL_RC)
  estimate_parasitics -placement -spef_file $prefix.spef
}

write_verilog $prefix.v

# ----------------------------------------------------------------------------
# Clock nets of a layout without a tree
# ----------------------------------------------------------------------------

# Before the tree each clock port drives thousands of pins on one net. Flat
# timing stands a tree in for such nets and needs them without parasitics,
# so a second file leaves them out.
if {$::env(LEVEL_TREE)} {
  puts "level_parasitics: [expr {$routed ? {extracted} : {estimated}}], $prefix.spef"
  exit
}

read_sdc $::env(LEVEL_SDC)

# A port's net bears the port's name
set clock_nets {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [get_nets [get_full_name $source]]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $clock_nets $name]} {
    continue
  }
  dict set clock_nets $name 1
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
        || [get_property $cell is_clock_gate]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
}

# Copy of the file without those nets. Names are compared without the
# escapes that SPEF adds.
set source [open $prefix.spef]
set target [open $prefix.noclock.spef w]
set mapped {}
set dropped 0
set skipping 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]
      && [dict exists $clock_nets [string map {\\ {}} $name]]} {
    dict set mapped *$index 1
  }
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    set skipping [expr {[dict exists $mapped $name]
                        || [dict exists $clock_nets [string map {\\ {}} $name]]}]
    incr dropped $skipping
  }
  if {!$skipping} {
    puts $target $line
  } elseif {[string match {\*END*} $line]} {
    set skipping 0
  }
}
close $source
close $target

if {$dropped != [dict size $clock_nets]} {
  puts "level_parasitics: [dict size $clock_nets] clock nets, but $dropped found in $prefix.spef"
  exit 1
}
puts "level_parasitics: [expr {$routed ? {extracted} : {estimated}}], $prefix.spef and\
  $prefix.noclock.spef without $dropped clock nets"
