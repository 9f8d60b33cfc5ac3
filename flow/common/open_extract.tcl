# ============================================================================
# open_extract.tcl : the routed block's parasitics as sign-off extracts them
# ============================================================================

# Sign-off extracts the routed layout with OpenROAD's extractor, the
# platform's rules and each cut layer's resistance ('signoff help timing',
# corners and parasitics: via resistance is as for the ir check, whose
# resistances are the kit's). The layout session's own extraction read 15%
# more wire capacitance than sign-off's on the same A0 top (runs/eco-a0-x1.rst),
# which shifted the slack of the request ports' paths by 5 to 11 ps either
# way, more than the misses that the top's ECO had to see. Steps that judge
# slack to a few picoseconds therefore take their parasitics from an
# OpenROAD session on the block's DEF, with the cut resistances that the
# platform's setRC.tcl gives in kilohms, set in ohms on the cut layers.

# Cut resistances in ohms, from the platform's set_layer_rc -via lines
proc open_extract_cuts {setrc} {
  set cuts {}
  set stream [open $setrc]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      lappend cuts $layer [expr {$kohms * 1000.0}]
    }
  }
  close $stream
  if {[llength $cuts] == 0} {
    error "open_extract: no cut resistance in $setrc"
  }
  return $cuts
}

# Writes SPEF from the current block, through its DEF, and returns its
# path. Without further arguments the LEFs, rules and cores are the flow's;
# OPTIONS go to the extraction command.
proc open_extract {spef {lefs {}} {setrc {}} {rules {}} {threads {}} {options {}}} {
  if {$lefs eq ""} {
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
                [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]]
    set setrc   [file join $::env(PLATFORM_DIR) setRC.tcl]
    set rules   $::env(RCX_RULES)
    set threads $::env(NUM_CORES)
  }
  set stem [file rootname $spef]
  write_def $stem.def
  set stream [open $stem.extract.tcl w]
  foreach lef $lefs {
    puts $stream [list read_lef $lef]
  }
  puts $stream [list read_def $stem.def]
  foreach {layer ohms} [open_extract_cuts $setrc] {
    puts $stream "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $stream [list extract_parasitics {*}$options -ext_model_file $rules]
  puts $stream [list write_spef $spef]
  close $stream
  file delete -force $spef
  exec openroad -no_splash -no_init -threads $threads -exit $stem.extract.tcl \
    > $stem.extract.log 2>@1
  if {![file exists $spef]} {
    error "open_extract: no SPEF from $stem.extract.tcl, see $stem.extract.log"
  }
  file delete $stem.def
  return $spef
}
