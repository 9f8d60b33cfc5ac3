# ============================================================================
# static_ir.tcl : static IR drop of the pipe, the top and both stacked
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

set step   $::env(IR_STEP)
set folder $::env(IR_FOLDER)
set root   [file normalize [file join [file dirname [info script]] ..]]
set block  [ord::get_db_block]
set units  [expr {double([$block getDefUnits])}]

if {$step ni {netlist feeds pipe top}} {
  error "static_ir: unknown step $step"
}
file mkdir $folder

# ============================================================================
# Settings
# ============================================================================

set supplies [dict merge $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)]
set supply_v [dict get $::env(PWR_NETS_VOLTAGES) VDD]
if {$supply_v <= 0} {
  error "static_ir: no supply voltage in PWR_NETS_VOLTAGES"
}

# The pipe's flow loads a slow and a fast corner, the top's flow only the
# slow one as its default
set corner {}
if {[info exists ::env(CORNERS)] && "slow" in $::env(CORNERS)} {
  set corner {-corner slow}
}

# Specification's limit per rail for both levels together
set stack_pct 3.0

# Specification's SRAM power in mW
set sram_mw [dict create fakeregfile_128x64 3.0 fakeram_32x46 1.0]

# Workload's activity as SAIF in the netlists' names, and the top's scope
# in it. A pipe copy's scope is the top's followed by its instance name.
set activity      [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : ""}]
set top_scope     [expr {[info exists ::env(IR_SCOPE)] ? $::env(IR_SCOPE) : ""}]

# Least share of register outputs that the activity must annotate
set min_annotated 0.95

# ============================================================================
# Procedures
# ============================================================================

proc level_limit {level} {
  set path [file join $::root signoff $level.limits.toml]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> pct]} {
    error "static_ir: no ir_drop_pct in $path"
  }
  return $pct
}

proc pct {drop_mv} {
  return [expr {100.0 * $drop_mv / 1000.0 / $::supply_v}]
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Worst drop in mV of each instance in a voltage file, with its place. A
# pin of many nodes, such as a pipe's M5 straps, is written once with its
# worst node.
proc read_voltages {path supply} {
  if {![file exists $path]} {
    error "static_ir: no voltage file $path"
  }
  set file [open $path]
  set header [gets $file]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $file
    error "static_ir: unknown header in $path: $header"
  }
  set drops {}
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line ,]
    lassign $fields name terminal layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $voltage]
        || ![string is double -strict $x] || ![string is double -strict $y]} {
      close $file
      error "static_ir: line $number of $path not read: $line"
    }
    set drop [expr {1000.0 * abs($supply - $voltage)}]
    if {![dict exists $drops $name] || $drop > [lindex [dict get $drops $name] 0]} {
      dict set drops $name [list $drop $x $y]
    }
  }
  close $file
  if {![dict size $drops]} {
    error "static_ir: no pins in $path"
  }
  return $drops
}

proc worst {drops} {
  set found {none -1.0 0 0}
  dict for {name entry} $drops {
    if {[lindex $entry 0] > [lindex $found 1]} {
      set found [list $name {*}$entry]
    }
  }
  return $found
}

# One net solved from a file of sources. A connectivity fault leaves an
# error file, which stops the run.
proc solve {net vsrc prefix} {
  set faults $prefix.faults
  file delete -force $faults $prefix.csv
  set_pdnsim_net_voltage -net $net -voltage [dict get $::supplies $net] {*}$::corner
  analyze_power_grid -net $net -vsrc $vsrc {*}$::corner \
      -voltage_file $prefix.csv -error_file $faults
  if {[file exists $faults]} {
    error "static_ir: $net is not connected, see $faults"
  }
  return [read_voltages $prefix.csv [dict get $::supplies $net]]
}

proc group_power {path group} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern [string map [list GROUP $group] {"GROUP":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)}]
  if {![regexp $pattern $text -> watts]} {
    error "static_ir: no $group total in $path"
  }
  return $watts
}

proc read_counts {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^saif\s+(\d+)\s*$} $text -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)\s*$} $text -> unannotated]} {
    error "static_ir: no annotation counts in $path"
  }
  return [list $annotated $unannotated]
}

# Power of the loaded level with the activity of one scope of the trace.
# Registers, ports and the pins of cells that the RTL instantiates by name
# take the trace's activity, and the other pins the activity propagated
# from them. Each SRAM takes its Liberty power, clock included, plus the
# specification's power, which keeps the figure conservative.
proc level_power {scope prefix} {
  read_saif -scope $scope $::activity

  set outputs [all_registers -edge_triggered -output_pins]
  set annotated 0
  foreach pin $outputs {
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    }
  }
  report_activity_annotation > $prefix.annotation.rpt
  lassign [read_counts $prefix.annotation.rpt] pins others
  if {![llength $outputs] || $annotated < $::min_annotated * [llength $outputs]} {
    error [format "static_ir: %s annotates %d of %d register outputs of scope %s" \
        $::activity $annotated [llength $outputs] $scope]
  }

  report_power {*}$::corner -digits 6 -format json > $prefix.power.json
  report_power {*}$::corner > $prefix.power.rpt
  set cells_w [expr {[group_power $prefix.power.json Total] - [group_power $prefix.power.json Macro]}]

  set sram_report $prefix.srams.rpt
  file delete $sram_report
  foreach master [dict keys $::sram_mw] {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
    if {[llength $cells]} {
      report_power {*}$::corner -instances $cells -digits 6 >> $sram_report
    }
  }
  set liberty_w {}
  if {[file exists $sram_report]} {
    set file [open $sram_report]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*[-+0-9.eE]+\s+[-+0-9.eE]+\s+[-+0-9.eE]+\s+([-+0-9.eE]+)\s+(\S+)$} $line -> watts name]} {
        dict set liberty_w $name $watts
      }
    }
    close $file
  }

  set srams_w 0.0
  set srams   0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::sram_mw $master]} {
      if {![dict exists $liberty_w $name]} {
        error "static_ir: no Liberty power of $name in $sram_report"
      }
      set watts [expr {[dict get $liberty_w $name] + [dict get $::sram_mw $master] / 1000.0}]
      set_pdnsim_inst_power -inst $name -power $watts {*}$::corner
      set srams_w [expr {$srams_w + $watts}]
      incr srams
    } elseif {$master ne "ktex_pipe"} {
      error "static_ir: no power given for macro $master"
    }
  }
  return [dict create cells_w $cells_w srams_w $srams_w srams $srams \
      outputs [llength $outputs] annotated $annotated pins $pins others $others]
}

proc power_line {level power} {
  dict with power {
    set total [expr {$others + $pins}]
    return [format "%-8s %9.2f %9.2f %9.2f  %-20s %d of %d (%.1f%%)" $level \
        [expr {1000 * $cells_w}] [expr {1000 * $srams_w}] [expr {1000 * ($cells_w + $srams_w)}] \
        [format "%d of %d" $annotated $outputs] $pins $total [expr {100.0 * $pins / max($total, 1)}]]
  }
}

proc pipes {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "ktex_pipe"} {
      lappend found $inst
    }
  }
  return $found
}

# Centres of the net's vias whose lower layer is the one given
proc via_points {net layer} {
  set points {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $layer} {
        lappend points [$wire getViaXY]
      }
    }
  }
  return $points
}

proc ranks {values} {
  set order {}
  set rank 0
  foreach value [lsort -integer -unique $values] {
    dict set order $value $rank
    incr rank
  }
  return $order
}

# ============================================================================
# Netlist
# ============================================================================

# The activity takes its register names from the database itself
if {$step eq "netlist"} {
  write_verilog [file join $folder [$block getName].v]
}

# ============================================================================
# Feed points of the pipes
# ============================================================================

# The top's stacked vias land on a pipe's M5 supply pins where the top's M8
# straps cross them. Their centres, in the pipe's own frame, feed the pipe's
# own analysis.
if {$step eq "feeds"} {
  set feeds [file join $folder feeds]
  file mkdir $feeds
  set summary {}
  foreach inst [pipes] {
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "static_ir: [$inst getName] has orientation $orient"
    }
    foreach net [dict keys $supplies] {
      set lines {}
      foreach point [via_points $net M5] {
        lassign $point x y
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        set local_x [expr {$x - [$box xMin]}]
        if {$orient eq "R0"} {
          set local_y [expr {$y - [$box yMin]}]
        } else {
          set local_y [expr {[$box yMax] - $y}]
        }
        # Square as wide as the M8 strap
        lappend lines [format "%.3f, %.3f, 1.6, %.3f" [expr {$local_x / $units}] \
            [expr {$local_y / $units}] [dict get $supplies $net]]
      }
      if {![llength $lines]} {
        error "static_ir: no feed point of $net on [$inst getName]"
      }
      write_lines [file join $feeds [$inst getName].$net.vsrc] $lines
      lappend summary [format "%-8s %-3s %-4s %5d" [$inst getName] $orient $net [llength $lines]]
    }
  }
  write_lines [file join $feeds points.txt] $summary
  puts [join $summary \n]
}

# ============================================================================
# Power
# ============================================================================

if {$step in {pipe top}} {
  if {$activity eq "" || ![file exists $activity]} {
    error "static_ir: no activity file '$activity'"
  }
  if {$top_scope eq ""} {
    error "static_ir: IR_SCOPE names no scope"
  }
  estimate_parasitics -placement
}

# ============================================================================
# Pipe
# ============================================================================

# Each copy takes its own activity and is solved from its own feed points,
# since the south and north rows see the top's M8 straps at different places
if {$step eq "pipe"} {
  set limit_pct [level_limit ktex_pipe]
  set feeds [lsort [glob -nocomplain [file join $folder feeds *.vsrc]]]
  if {![llength $feeds]} {
    error "static_ir: no feed points in [file join $folder feeds]"
  }
  set copies [lsort -unique [lmap vsrc $feeds {lindex [split [file tail $vsrc] .] 0}]]

  set results [list "supply_v   $supply_v"]
  set failures {}
  foreach copy $copies {
    set power [level_power $top_scope/$copy [file join $folder pipe.$copy]]
    lappend results [format "power      %-8s %.9f %.9f %d %d %d %d %d" $copy \
        [dict get $power cells_w] [dict get $power srams_w] [dict get $power srams] \
        [dict get $power annotated] [dict get $power outputs] [dict get $power pins] [dict get $power others]]

    foreach net [dict keys $supplies] {
      set vsrc [file join $folder feeds $copy.$net.vsrc]
      if {![file exists $vsrc]} {
        error "static_ir: no feed points of $copy on $net"
      }
      lassign [worst [solve $net $vsrc [file join $folder pipe.$copy.$net]]] name drop x y
      lappend results [format "drop       %-8s %-4s %8.3f %s %.3f %.3f" $copy $net $drop $name $x $y]
      if {[pct $drop] > $limit_pct} {
        lappend failures [format "pipe fed as %s, %s: %.3f%% over %.2f%%" $copy $net [pct $drop] $limit_pct]
      }
    }
  }

  write_lines [file join $folder pipe.results] $results
  puts [join $results \n]
  if {[llength $failures]} {
    error "static_ir: [join $failures {; }]"
  }
}

# ============================================================================
# Top
# ============================================================================

if {$step eq "top"} {
  # The platform gives M8 and M9 no resistance, and the analysis stops
  # without one. These are the extraction rules' values, in the units of the
  # platform's setRC.tcl.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Pipe's own results
  set path [file join $folder pipe.results]
  if {![file exists $path]} {
    error "static_ir: no pipe results in $path"
  }
  set pipe_drops {}
  set pipe_power {}
  set pipe_supply {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^drop\s+(\S+)\s+(\S+)\s+([0-9.]+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line \
            -> copy net drop name x y]} {
      dict set pipe_drops $copy $net [list $drop $name $x $y]
    } elseif {[regexp {^power\s+(\S+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)((?:\s+\d+){5})$} $line \
                  -> copy cells srams counts]} {
      lassign $counts count annotated outputs pins others
      dict set pipe_power $copy [dict create cells_w $cells srams_w $srams srams $count \
          annotated $annotated outputs $outputs pins $pins others $others]
    } elseif {[regexp {^supply_v\s+([-+0-9.eE]+)$} $line -> pipe_supply]} {
    } else {
      close $file
      error "static_ir: line of $path not read: $line"
    }
  }
  close $file
  if {$pipe_supply eq ""} {
    error "static_ir: no supply_v in $path"
  }
  if {abs($pipe_supply - $supply_v) > 1e-6} {
    error "static_ir: pipe solved at $pipe_supply V, top at $supply_v V"
  }

  # Top's own cells
  set top_power [level_power $top_scope [file join $folder top]]
  set cells_w   [dict get $top_power cells_w]

  # Each pipe draws its whole power through its M5 pins
  set copies  [lmap inst [pipes] {$inst getName}]
  set pipes_w 0.0
  foreach copy $copies {
    if {![dict exists $pipe_power $copy]} {
      error "static_ir: no pipe power for $copy in $path"
    }
    set copy_w [expr {[dict get $pipe_power $copy cells_w] + [dict get $pipe_power $copy srams_w]}]
    set_pdnsim_inst_power -inst $copy -power $copy_w {*}$corner
    set pipes_w [expr {$pipes_w + $copy_w}]
    foreach net [dict keys $supplies] {
      if {![dict exists $pipe_drops $copy $net]} {
        error "static_ir: no pipe result for $copy on $net"
      }
    }
  }

  # The block has no bumps, and the chip's grid joins it on M9. Sources are
  # therefore a regular array on the M9 straps, at their crossings with the
  # same net's M8 straps, and IR_SOURCE_STEP keeps every Nth strap of each.
  set source_step $::env(IR_SOURCE_STEP)
  if {![string is integer -strict $source_step] || $source_step < 1} {
    error "static_ir: IR_SOURCE_STEP must be a whole number from 1"
  }

  set top_limit_pct  [level_limit ktex_top]
  set pipe_limit_pct [level_limit ktex_pipe]
  set failures {}
  set levels   {}
  set stack    {}
  set sources  {}
  foreach net [dict keys $supplies] {
    set points [via_points $net M8]
    set x_rank [ranks [lmap point $points {lindex $point 0}]]
    set y_rank [ranks [lmap point $points {lindex $point 1}]]
    set lines {}
    foreach point $points {
      lassign $point x y
      if {[dict get $x_rank $x] % $source_step || [dict get $y_rank $y] % $source_step} {
        continue
      }
      lappend lines [format "%.3f, %.3f, 1.6, %.3f" [expr {$x / $units}] [expr {$y / $units}] \
          [dict get $supplies $net]]
    }
    if {![llength $lines]} {
      error "static_ir: no M9 source point of $net"
    }
    set vsrc [file join $folder top.$net.vsrc]
    write_lines $vsrc $lines
    lappend sources "$net [llength $lines]"

    set drops [solve $net $vsrc [file join $folder top.$net]]

    # Each level alone
    set pipe_worst {none -1.0 0 0}
    foreach copy $copies {
      lassign [dict get $pipe_drops $copy $net] drop name x y
      if {$drop > [lindex $pipe_worst 1]} {
        set pipe_worst [list "$name in $copy's frame" $drop $x $y]
      }
    }
    foreach {level worst limit} [list pipe $pipe_worst $pipe_limit_pct \
                                      top [worst $drops] $top_limit_pct] {
      lassign $worst name drop x y
      lappend levels [format "%-5s %-4s %9.3f %7.3f %6.2f  %s at (%.2f, %.2f)" \
          $level $net $drop [pct $drop] $limit $name $x $y]
      if {[pct $drop] > $limit} {
        lappend failures [format "%s %s: %.3f%% over %.2f%%" $level $net [pct $drop] $limit]
      }
    }

    # Both levels on each copy
    foreach copy $copies {
      if {![dict exists $drops $copy]} {
        error "static_ir: no voltage at the pins of $copy on $net"
      }
      set top_mv   [lindex [dict get $drops $copy] 0]
      set pipe_mv  [lindex [dict get $pipe_drops $copy $net] 0]
      set stack_mv [expr {$top_mv + $pipe_mv}]
      lappend stack [format "%-8s %-4s %9.3f %9.3f %9.3f %7.3f" \
          $copy $net $pipe_mv $top_mv $stack_mv [pct $stack_mv]]
      if {[pct $stack_mv] > $stack_pct} {
        lappend failures [format "stack %s %s: %.3f%% over %.2f%%" \
            $copy $net [pct $stack_mv] $stack_pct]
      }
    }
  }

  set power_lines [list [format "%-8s %9s %9s %9s  %-20s %s" \
      level cells_mw srams_mw power_mw register_outputs pins_annotated]]
  foreach copy $copies {
    lappend power_lines [power_line $copy [dict get $pipe_power $copy]]
  }
  lappend power_lines [power_line top $top_power]

  set results [list \
      [format "Supply          %.3f V" $supply_v] \
      "Activity        $activity, scope $top_scope" \
      [format "Top power       %.2f mW (cells %.2f, pipes %.2f)" [expr {1000 * ($cells_w + $pipes_w)}] \
          [expr {1000 * $cells_w}] [expr {1000 * $pipes_w}]] \
      "" \
      {*}$power_lines \
      "" \
      "Top sources     [join $sources {, }] points on M9, IR_SOURCE_STEP $source_step" \
      "" \
      [format "%-5s %-4s %9s %7s %6s  %s" level net drop_mv drop_% limit worst] \
      {*}$levels \
      "" \
      [format "%-8s %-4s %9s %9s %9s %7s" copy net pipe_mv top_mv stack_mv stack_%] \
      {*}$stack \
      "" \
      [format "Stack limit     %.2f%%" $stack_pct] \
      [expr {[llength $failures] ? "FAIL" : "PASS"}] \
      {*}$failures]
  write_lines [file join $folder top.results] $results
  puts [join $results \n]
  if {[llength $failures]} {
    error "static_ir: [join $failures {; }]"
  }
}
