# ============================================================================
# layout_figures.tcl : utilization, channels and SLVT share of a level
# ============================================================================

set level   $::env(FIGURES_LEVEL)
set reports $::env(FIGURES_REPORTS)
file mkdir $reports

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

proc percent {value} {
  format %.1f%% [expr {100.0 * $value}]
}

# ============================================================================
# Cells
# ============================================================================

# Cells are the logic and tie cells. Taps take room in the rows but count as
# no cell, and fill and decap cells neither.
set cells 0
set cell_um2 0.0
set tap_um2 0.0
set macro_um2 0.0
set partitions {}
set vt_cells {LVT 0 RVT 0 SLVT 0}
set origins [dict create synthesis 0 ports 0 clock 0 hold 0 repair 0 ties 0]

# What put a cell in, told by the names that each step gives its cells
proc cell_origin {name master} {
  set leaf [lindex [split $name /] end]
  if {[string match TIE* $master]} {
    return ties
  }
  if {[regexp {^(clkbuf_|clkload|clkinv|clone_clk|sram_clock_buffer)} $leaf]} {
    return clock
  }
  if {[regexp {^hold[0-9]} $leaf]} {
    return hold
  }
  if {[regexp {^(port_|input[0-9]|output[0-9])} $leaf]} {
    return ports
  }
  if {[regexp {^(rebuffer|load_slew|max_length|split|wire|fanout|buffer|gate_clone|place|clone|rsz)[0-9_]} $leaf]} {
    return repair
  }
  return synthesis
}
set vt_um2 {LVT 0.0 RVT 0.0 SLVT 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
    if {[$master getName] eq "ktex_pipe"} {
      lappend partitions $inst
    }
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {$type in {CORE_WELLTAP ENDCAP}} {
    set tap_um2 [expr {$tap_um2 + $area}]
    continue
  }
  incr cells
  set cell_um2 [expr {$cell_um2 + $area}]
  dict incr origins [cell_origin [$inst getName] [$master getName]]
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL { set vt SLVT }
    *_ASAP7_75t_L  { set vt LVT }
    *_ASAP7_75t_R  { set vt RVT }
    default        { error "layout_figures: [$master getName] has no threshold voltage in its name" }
  }
  dict incr vt_cells $vt
  dict set vt_um2 $vt [expr {[dict get $vt_um2 $vt] + $area}]
}

# ============================================================================
# Utilization
# ============================================================================

# The free core area is that of the rows, which stop short of every macro
# and its halo, less the hard placement blockages on them
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
set row_um2 0.0
set blocked_um2 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_um2 [expr {$row_um2 + [$box dx] * [$box dy] / $units / $units}]
  set spans {}
  foreach blockage $hard {
    set low [expr {max([$box xMin], [$blockage xMin])}]
    set high [expr {min([$box xMax], [$blockage xMax])}]
    if {$low < $high && [$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
      lappend spans [list $low $high]
    }
  }
  set end -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $end)}]
    if {$high > $low} {
      set blocked_um2 [expr {$blocked_um2 + ($high - $low) * [$box dy] / $units / $units}]
      set end $high
    }
  }
}
set free_um2 [expr {$row_um2 - $blocked_um2}]

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / $units / $units}]

# ============================================================================
# Channels
# ============================================================================

# Gaps between partitions in each row, between the rows, and from the last
# partition of a row to the die's inner edge beside it
set channels {}
if {[llength $partitions]} {
  set rows {}
  foreach inst $partitions {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set bottoms [lsort -integer [dict keys $rows]]
  foreach bottom $bottoms {
    set row [lsort -integer -index 0 [dict get $rows $bottom]]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      lappend channels [list "[lindex $left 3] to [lindex $right 3]" \
          [expr {([lindex $right 0] - [lindex $left 1]) / $units}]]
    }
  }
  if {[llength $bottoms] == 2} {
    lassign $bottoms south north
    set south_top [tcl::mathfunc::max {*}[lmap box [dict get $rows $south] { lindex $box 2 }]]
    lappend channels [list "spine" [expr {($north - $south_top) / $units}]]
  }

  # Inner edges of the die are its upright edges that lie inside its
  # bounding box
  set points [[$block getDieAreaPolygon] getPoints]
  set die [$block getDieArea]
  foreach bottom $bottoms {
    set last [lindex [lsort -integer -index 1 [dict get $rows $bottom]] end]
    lassign $last low high top name
    set middle [expr {($bottom + $top) / 2}]
    foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $first x y0
      lassign $second x1 y1
      if {$x == $x1 && $x > $high && $x < [$die xMax]
          && min($y0, $y1) <= $middle && max($y0, $y1) >= $middle} {
        lappend channels [list "$name to the notch" [expr {($x - $high) / $units}]]
      }
    }
  }
}

# ============================================================================
# Figures and the block
# ============================================================================

set figures [dict create origins $origins cells $cells cell_um2 $cell_um2 tap_um2 $tap_um2 macro_um2 $macro_um2 \
    free_um2 $free_um2 core_um2 $core_um2 vt_cells $vt_cells vt_um2 $vt_um2 channels $channels]
set stream [open [file join $reports $level.dict] w]
puts $stream $figures
close $stream

# The top reads the pipe's figures and adds its copies
set levels [list $level $figures]
if {$level eq "ktex_top"} {
  set stream [open $::env(FIGURES_PIPE)]
  set pipe [read $stream]
  close $stream
  set copies [llength $partitions]
  set levels [list ktex_pipe $pipe ktex_top $figures]
  set whole [dict create cells 0 vt_cells {LVT 0 RVT 0 SLVT 0}]
  foreach {name part} $levels {
    set times [expr {$name eq "ktex_pipe" ? $copies : 1}]
    dict incr whole cells [expr {$times * [dict get $part cells]}]
    foreach vt {LVT RVT SLVT} {
      dict set whole vt_cells $vt [expr {[dict get $whole vt_cells $vt] + $times * [dict get $part vt_cells $vt]}]
    }
  }
}

# ============================================================================
# Summary
# ============================================================================

set slvt_limit $::env(FIGURES_SLVT_LIMIT)
set failing {}
set stream [open [file join $reports $level.txt] w]
puts $stream "$level layout figures, $::env(FIGURES_DB)"
puts $stream ""

puts $stream "Utilization (um2)"
puts $stream [format "%-10s %10s %10s %10s %10s %10s %12s %12s" \
    level cells taps macros core free "cells/free" "all/core"]
foreach {name part} $levels {
  lassign [lmap key {cell_um2 tap_um2 macro_um2 core_um2 free_um2} { dict get $part $key }] \
      used taps macros core free
  # The floorplan counts a pipe's cells, taps and macros over its core. The
  # top's core is an L, whose box says nothing.
  set all "-"
  if {$name eq "ktex_pipe"} {
    set all [percent [expr {($used + $taps + $macros) / $core}]]
    set core [format %.1f $core]
  } else {
    set core "-"
  }
  puts $stream [format "%-10s %10.1f %10.1f %10.1f %10s %10.1f %12s %12s" $name \
      $used $taps $macros $core $free [percent [expr {($used + $taps) / $free}]] $all]
}
if {[info exists ::env(FIGURES_PLANNED)] && $level eq "ktex_pipe"} {
  puts $stream "  The floorplan plans the pipe at [percent $::env(FIGURES_PLANNED)] of all over core."
}
puts $stream ""

puts $stream "Cells by origin, taps, fill and decap cells left out"
puts $stream [format "%-12s %9s %9s %9s %9s %9s %9s %9s" level synthesis ports clock hold repair ties all]
foreach {name part} $levels {
  if {![dict exists $part origins]} {
    continue
  }
  set row {}
  foreach origin {synthesis ports clock hold repair ties} {
    lappend row [dict get $part origins $origin]
  }
  puts $stream [format "%-12s %9d %9d %9d %9d %9d %9d %9d" $name {*}$row [dict get $part cells]]
}
puts $stream ""

puts $stream "Cells by threshold voltage, limit [percent $slvt_limit] SLVT"
puts $stream [format "%-12s %9s %9s %9s %9s %9s %11s" level cells LVT RVT SLVT "SLVT share" "SLVT area"]
set rows $levels
if {$level eq "ktex_top"} {
  lappend rows "block" $whole
}
foreach {name part} $rows {
  set count [dict get $part cells]
  set slvt [dict get $part vt_cells SLVT]
  set share [expr {$count ? double($slvt) / $count : 0.0}]
  set area "-"
  if {[dict exists $part vt_um2]} {
    set area [percent [expr {[dict get $part vt_um2 SLVT] / [dict get $part cell_um2]}]]
  }
  puts $stream [format "%-12s %9d %9d %9d %9d %9s %11s" $name $count \
      [dict get $part vt_cells LVT] [dict get $part vt_cells RVT] $slvt [percent $share] $area]
  if {$share > $slvt_limit} {
    lappend failing "$name has [percent $share] SLVT cells, over [percent $slvt_limit]"
  }
  if {!$count} {
    lappend failing "$name has no cells"
  }
}
puts $stream ""

# The floorplan check holds the channels to their limit
if {[llength $channels]} {
  puts $stream "Channels (um), at most $::env(FIGURES_CHANNEL_LIMIT) by the specification"
  foreach channel $channels {
    lassign $channel name width
    puts $stream [format "  %-24s %8.3f" $name $width]
  }
  puts $stream ""
}

foreach item $failing {
  puts $stream "  FAIL  $item"
}
set verdict [expr {[llength $failing] ? "FAIL" : "PASS"}]
puts $stream "layout_figures: $verdict, $level"
close $stream

set stream [open [file join $reports $level.txt]]
puts [read $stream]
close $stream
if {$verdict ne "PASS"} {
  exit 1
}
