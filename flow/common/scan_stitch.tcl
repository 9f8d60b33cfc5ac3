# ============================================================================
# scan_stitch.tcl : scan chains by clock domain, ordered by place
# ============================================================================

# The level's hook sets scan_chain_clocks, the clock port of each chain in
# the order of scan_in and scan_out, and then sources this file.

set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------------

# Walk back from the clock pin through buffers, inverters and clock gates
# to the input port that sources the clock.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set scan_flops  {}
set unclocked   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend scan_flops $port $inst
}
if {[llength $unclocked]} {
  error "scan_stitch: no clock port found for [llength $unclocked] flip-flops, such as [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

# A synchronizer's first stage must feed its second stage and nothing else,
# so the pair travels as one link with the second stage right behind the
# first. No chain then ends on a first stage.
proc scan_links {insts} {
  set by_name {}
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set links {}
  set taken {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    if {[regexp {^(.*)stage1(\\?\[.*)$} $name -> head tail]} {
      set partner "${head}stage2${tail}"
      if {![dict exists $by_name $partner]} {
        error "scan_stitch: synchronizer stage $name has no second stage $partner"
      }
      lappend links [list $inst [dict get $by_name $partner]]
      dict set taken $partner 1
      continue
    }
    if {[regexp {stage2\\?\[} $name]} {
      set first [string map {stage2 stage1} $name]
      if {[dict exists $by_name $first]} {
        continue
      }
    }
    lappend links [list $inst]
  }
  return $links
}

# Serpentine order over bands of ten rows, so that each hop stays short.
proc scan_order {links band} {
  set keyed {}
  foreach link $links {
    lassign [scan_centre [lindex $link 0]] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $link]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]
set band [expr {10 * [$site getHeight]}]

set chains {}
dict for {port insts} $scan_flops {
  set indexes [lsearch -all -exact $scan_chain_clocks $port]
  if {![llength $indexes]} {
    error "scan_stitch: [llength $insts] flip-flops on $port, which no chain takes"
  }
  set links [scan_order [scan_links $insts] $band]
  set total [llength $insts]
  set share [expr {double($total) / [llength $indexes]}]
  set count 0
  set piece 0
  foreach index $indexes {
    dict set chains $index {}
  }
  foreach link $links {
    set index [lindex $indexes $piece]
    dict lappend chains $index {*}$link
    incr count [llength $link]
    if {$piece < [llength $indexes] - 1 && $count >= round(($piece + 1) * $share)} {
      incr piece
    }
  }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  return $bterm
}

# The RTL ties each scan output low until the chains exist. Take the port
# off that net and drop the tie cell with it.
proc scan_free_output {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# A chain starts at its scan_in port, or where the level's hook names a
# block's scan output in scan_chain_heads, behind that block's own chains.
proc scan_chain_head {block index} {
  set head ""
  if {[info exists ::scan_chain_heads]} {
    set head [lindex $::scan_chain_heads $index]
  }
  if {$head eq ""} {
    set input [scan_port_net $block "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $net
    }
    return $net
  }
  lassign [split $head /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "scan_stitch: chain $index starts at $head, but there is no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "scan_stitch: chain $index starts at $head, but $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_$pin_name"]
    $iterm connect $net
  }
  return $net
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report [format "%-6s %-11s %7s  %s" chain clock length "first .. last"]

for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  if {![dict exists $chains $index] || ![llength [dict get $chains $index]]} {
    error "scan_stitch: chain $index on [lindex $scan_chain_clocks $index] has no flip-flops"
  }
  set flops [dict get $chains $index]

  set net [scan_chain_head $block $index]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set output [scan_port_net $block "scan_out\[$index\]"]
  scan_free_output $block $output
  $output connect $net

  puts $report [format "%-6d %-11s %7d  %s .. %s" $index [lindex $scan_chain_clocks $index] \
      [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

puts "scan_stitch: [llength $scan_chain_clocks] chains stitched, table in [file join $::env(REPORTS_DIR) scan_chains.txt]"
