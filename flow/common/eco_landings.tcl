# ============================================================================
# eco_landings.tcl : M7 landings of flush stacked vias, routed top
# ============================================================================

# Where the grid generator trims an M8 strap to the height of a stacked
# via's cut column, the column ends flush with its M7 landing at both ends,
# and the deck asks 11 nm on two opposite sides of each cut (V7.M7.EN.1).
# Such a via gives way to a copy without the cut rows that lie within 11 nm
# of its landing's ends. No metal changes, so the routes and the timing
# stay as they are, and the router's rule check over the changed vias'
# area must find no fault that it did not find before.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block     [ord::get_db_block]
set enclosure [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
set halo      [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

proc router_faults {box name} {
  set report [file join $::env(REPORTS_DIR) 5_5_landings_$name.rpt]
  drt::check_drc -output_file $report -box $box -marker_name landings_$name
  set stream [open $report]
  set faults [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $faults
}

# ============================================================================
# Vias whose end cuts the landing does not enclose
# ============================================================================

# A via counts as enclosed where its own M7, or an M7 piece of the same net
# and width over it, reaches 11 nm past both end cuts.
set flush {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set columns [dict create]
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        dict lappend columns "[$wire xMin] [$wire xMax]" [list [$wire yMin] [$wire yMax]]
      }
    }

    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set m7   {}
      set cuts {}
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name eq "M7"} {
          set m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$name eq "V7"} {
          lappend cuts [$box yMin] [$box yMax]
        }
      }
      if {$m7 eq "" || $cuts eq ""} {
        continue
      }
      lassign [$wire getViaXY] x y
      lassign $m7 x0 y0 x1 y1
      set need_y0 [expr {$y + [tcl::mathfunc::min {*}$cuts] - $enclosure}]
      set need_y1 [expr {$y + [tcl::mathfunc::max {*}$cuts] + $enclosure}]
      set spans [list [list [expr {$y + $y0}] [expr {$y + $y1}]]]
      set column "[expr {$x + $x0}] [expr {$x + $x1}]"
      if {[dict exists $columns $column]} {
        lappend spans {*}[dict get $columns $column]
      }
      set covered 0
      foreach span $spans {
        lassign $span span_y0 span_y1
        if {$span_y0 <= $need_y0 && $span_y1 >= $need_y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend flush [list $swire $wire $via $x $y]
      }
    }
  }
}
puts "eco_landings: [llength $flush] stacked vias end flush with their M7 landing"

# ============================================================================
# Vias without their end rows
# ============================================================================

# One copy of each via kind drops the cut rows within 11 nm of its M7 ends
proc trimmed_via {via} {
  global block enclosure
  set name "[$via getName]_inner"
  set copy [$block findVia $name]
  if {$copy ne "NULL"} {
    return $copy
  }
  set y0 {}
  set y1 {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M7"} {
      set y0 [$box yMin]
      set y1 [$box yMax]
    }
  }
  set copy [odb::dbVia_create $block $name]
  set kept 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq "V7" && ([$box yMin] - $y0 < $enclosure || $y1 - [$box yMax] < $enclosure)} {
      continue
    }
    if {[$layer getName] eq "V7"} {
      incr kept
    }
    odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {$kept == 0} {
    error "eco_landings: [$via getName] keeps no cut within its M7"
  }
  puts "eco_landings: [$via getName] gives way to $name with $kept cuts"
  return $copy
}

if {[llength $flush] > 0} {
  set area_x0 [tcl::mathfunc::min {*}[lmap entry $flush {lindex $entry 3}]]
  set area_y0 [tcl::mathfunc::min {*}[lmap entry $flush {lindex $entry 4}]]
  set area_x1 [tcl::mathfunc::max {*}[lmap entry $flush {lindex $entry 3}]]
  set area_y1 [tcl::mathfunc::max {*}[lmap entry $flush {lindex $entry 4}]]
  set area [list [expr {$area_x0 - $halo}] [expr {$area_y0 - $halo}] \
      [expr {$area_x1 + $halo}] [expr {$area_y1 + $halo}]]

  set before [router_faults $area before]
  foreach entry $flush {
    lassign $entry swire wire via x y
    set shape [$wire getWireShapeType]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire [trimmed_via $via] $x $y $shape
  }
  set after [router_faults $area after]
  puts "eco_landings: router faults over the changed vias' area, $before before and $after after"
  if {$after > $before} {
    error "eco_landings: the changed vias bring [expr {$after - $before}] router faults"
  }
}

write_db $::env(RESULTS_DIR)/5_route.odb
