# ============================================================================
# eco_hold_trim.tcl : last timing and slew fixes on the routed layout
# ============================================================================

# Six edits on the routed database, then the touched nets are routed
# again:
# - A request register that misses setup from an input port, at the end of
#   a long wire, moves with the logic behind it to the port side of that
#   wire (the one-cycle ready decision), onto a clock net near the mean
#   arrival. Hold buffers that would drive the distance back are sized up,
#   and a hold round follows.
# - A partition's output port whose net breaks the slew limit gets a
#   buffer beside the port.
# - A scan input within 10 ps of hold gets a buffer at the pin.
# - Hold buffers that a repair placed before the tree moved can stay on
#   paths that now miss setup while their hold is far met. Each buffer named
#   hold* whose output is within 10 ps of setup at the slow corner goes
#   where, at each corner, the hold slack through it exceeds its delay
#   there and the margin. Both figures come from sessions with one corner
#   each (corner_slack.tcl), as sign-off times them.
# - A request register that misses setup while its own outputs have time
#   to spare gets a clock buffer at its clock pin, where its hold allows.
# - A driver whose load pins break the slew limit is sized up in its family.
set margin     [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
set slew_limit 320.0

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDefUnits]
set spef  [file join $::env(RESULTS_DIR) eco_hold_trim.spef]

# Parasitics as sign-off extracts them (open_extract.tcl)
source [file join [file dirname [info script]] open_extract.tcl]
proc extract {} {
  open_extract $::spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}

# The end that a chain of buffers leads to, as the first load that is not
# a buffer with a single load
proc chain_end {name} {
  set net [get_nets -of_objects [get_pins $name/Y]]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return [get_full_name $net]
    }
    set cell [get_cells -of_objects $loads]
    if {![get_property $cell is_buffer]} {
      return [get_full_name $loads]
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
  }
}

# Nets whose wires go, routed again at the end
set touched {}
proc touch {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net ne ""} {
    dict set ::touched [get_full_name $net] 1
  }
}

extract
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Hold buffers
# ============================================================================

# The slow and fast corner tables: setup, hold and delay of each buffer
proc read_corner_table {path} {
  set table {}
  set stream [open $path]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name setup hold delay
    dict set table $name [list $setup $hold $delay]
  }
  close $stream
  if {![dict size $table]} {
    error "eco_hold_trim: no hold buffer in $path"
  }
  return $table
}
set corner_tables [list [read_corner_table $::env(ECO_SLACK_SLOW)] [read_corner_table $::env(ECO_SLACK_FAST)]]

# A chain counts as missing setup within 10 ps of it. With sign-off's own
# parasitics read into this flow's timer, the request inputs' paths still
# read 1.5 to 2.2 ps apart from sign-off's figures (runs/eco-a0-x1.rst),
# and before the extraction matched they were 5 to 11 ps apart.
set setup_margin 10.0
set chains {}
foreach inst [get_cells -quiet hold*] {
  if {![get_property $inst is_buffer]} {
    continue
  }
  set name  [get_full_name $inst]
  set slow  [lindex $corner_tables 0]
  if {![dict exists $slow $name] || [lindex [dict get $slow $name] 0] >= $setup_margin} {
    continue
  }
  dict lappend chains [chain_end $name] $name
}

# Within a chain, buffers go while the hold slack left at each corner stays
# above the margin. The chain's slack at a corner is that of its least
# buffer.
proc trim_chain {members margin} {
  set budgets {}
  foreach table $::corner_tables {
    set budget 1e9
    foreach member $members {
      if {![dict exists $table $member]} {
        return {}
      }
      set budget [expr {min($budget, [lindex [dict get $table $member] 1])}]
    }
    lappend budgets [expr {$budget - $margin}]
  }
  set slow [lindex $::corner_tables 0]
  set gone {}
  foreach member [lsort -command [list apply {{table a b} {
      expr {[lindex [dict get $table $b] 2] < [lindex [dict get $table $a] 2] ? -1 : 1}}} $slow] $members] {
    set fits 1
    foreach table $::corner_tables budget $budgets {
      if {[lindex [dict get $table $member] 2] > $budget} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    lappend gone $member
    set budgets [lmap table $::corner_tables budget $budgets {
      expr {$budget - [lindex [dict get $table $member] 2]}
    }]
  }
  return $gone
}

set trimmed {}
dict for {end members} $chains {
  lappend trimmed {*}[trim_chain $members $margin]
}
puts "eco_hold_trim: [dict size $chains] chains miss setup behind hold buffers, [llength $trimmed] buffers go"

# ============================================================================
# Clock buffers at the request unit's registers
# ============================================================================

# The request unit sits by the clock ports, and its registers came up to
# 97 ps ahead of the mean arrival that the request budget counts from, so
# paths from the request inputs missed setup by up to 37 ps (run
# top-a0-r7). The input registers of the request word are left out, since
# they must stay within 34.5 ps of the mean arrival. A register there that
# misses setup by less than the buffer
# can give, whose own outputs keep 80 ps and whose hold keeps 25 ps, gets a
# clock buffer at its clock pin.
set skewed {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_request.* $register] || [string match {u_request.word\[*} $register]} {
    continue
  }
  set worst_in 1e9
  set worst_hold 1e9
  foreach data [get_pins -quiet [list $register/D $register/SI]] {
    set worst_in [expr {min($worst_in, [get_property $data slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $data slack_min])}]
  }
  if {$worst_in >= 0.0 || $worst_in < -80.0} {
    continue
  }
  set worst_out 1e9
  foreach output [get_pins -quiet [list $register/QN $register/Q]] {
    set worst_out [expr {min($worst_out, [get_property $output slack_max])}]
  }
  if {$worst_out < 80.0 || $worst_hold < 25.0} {
    continue
  }
  lappend skewed [get_full_name $pin]
}
puts "eco_hold_trim: [llength $skewed] request registers get a clock buffer"

# ============================================================================
# Drivers of slow edges
# ============================================================================

# The next larger cell of a family, as BUFx2 to BUFx3, of the same
# threshold voltage
proc larger_master {name} {
  if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> stem size suffix vt]} {
    return ""
  }
  foreach step {1 2 3 4 6 8 10 12} {
    set candidate [$::db findMaster "${stem}[expr {$size + $step}]${suffix}${vt}"]
    if {$candidate ne "NULL"} {
      return $candidate
    }
    set candidate [$::db findMaster "${stem}[expr {$size + $step}]${vt}"]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

set upsized {}
foreach pin [get_pins -quiet -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[string match */* $name] || [dict exists $upsized $name] || [[[$block findInst $name] getMaster] isBlock]} {
      continue
    }
    dict set upsized $name [get_property $inst ref_name]
  }
}

# ============================================================================
# Ready decision by its pins
# ============================================================================

# req_ready and word_ready are decided in one cycle from req_valid and the
# request's header bits, which enter at the spine's west end, and from the
# pipes' credits. The placer put both registers and the last gates of the
# decision 140 um east and 64 um north of the header's pins, nearer the
# credits, and the header's wire then crossed that distance on two
# repeaters, to miss setup by 71.7 ps (run top-a0-so3), while the credit
# inputs kept 100 ps or more. A request register that misses setup from an
# input port, with a hop longer than 50 um on its worst path, moves to the
# cell before that hop, with the gates after it. Gates that feed a moved
# gate within 50 ps of setup follow them from further than 25 um, so that
# no other critical input turns back. Repeaters among them are removed.
# A moved register then takes, among the registers within 40 um of its new
# place whose clock comes from the same gate or port through buffers and
# inverters alone, with the same sense, the clock net of one within 15 ps
# of the mean arrival, from which both the port budgets and its other
# inputs count, and of those the net whose driver stands nearest, so that
# the branch stays short for the slew limit. Left on its own branch, 94 ps
# ahead of the mean, it passed the setup miss on to those inside paths.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gate or port at the root of a clock net, through buffers and
# inverters, and the number of inverters on the way
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] [expr {$inverted % 2}]]
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      incr inverted
    } else {
      return [list [$driver getName] [expr {$inverted % 2}]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list [$driver getName] [expr {$inverted % 2}]]
    }
    set net [$input getNet]
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set hop_limit    [expr {50.0 * $units}]
set clock_reach  [expr {40.0 * $units}]
set arrival_window 15.0
set follow_limit [expr {25.0 * $units}]
set follow_slack 50.0
set pulled  {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_request.* $register] || [string match {u_request.word\[*} $register]} {
    continue
  }
  set data [get_pins -quiet $register/D]
  if {$data eq "" || [get_property $data slack_max] >= 0.0} {
    continue
  }
  set path [lindex [find_timing_paths -to $data -path_delay max] 0]
  if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] eq ""} {
    continue
  }

  set chain {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $point_pin]] ne ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $point_pin]]]
    if {[lindex $chain end] ne $inst} {
      lappend chain $inst
    }
  }

  set longest 0
  set split   -1
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set hop [distance [inst_centre [lindex $chain [expr {$index - 1}]]] [inst_centre [lindex $chain $index]]]
    if {$hop > $longest} {
      set longest $hop
      set split   $index
    }
  }
  if {$longest < $hop_limit} {
    continue
  }
  # A repeater just before the hop, with the moved gate as its only load,
  # would stay in series on a short wire, so it goes too
  set first $split
  while {$first > 1} {
    set before [lindex $chain [expr {$first - 1}]]
    set output [get_pins -quiet [$before getName]/Y]
    if {![get_property [get_cells [$before getName]] is_buffer] || $output eq ""
        || [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} {
      break
    }
    incr first -1
  }
  set target [inst_centre [lindex $chain [expr {$first - 1}]]]
  set queue  [lrange $chain $first end]
  while {[llength $queue]} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $pulled [$inst getName]]} {
      continue
    }
    dict set pulled [$inst getName] $target
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {![string is double -strict $slack] || $slack >= $follow_slack} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *ICG* [$master getName]]} {
          continue
        }
        if {[distance [inst_centre $source] $target] > $follow_limit} {
          lappend queue $source
        }
      }
    }
  }
  puts [format "eco_hold_trim: %s misses setup by %.1f ps after a hop of %.1f um" \
      $register [get_property $data slack_max] [expr {double($longest) / $units}]]
}
puts "eco_hold_trim: [dict size $pulled] cells of the ready decision move to its pins"

# A hold buffer that feeds a moved gate from further than the follow limit
# would drive the whole distance back on its own. It goes where its hold
# slack at each corner exceeds its delay there by 100 ps, which covers the
# later clock that the moved register takes. One that must stay is sized up
# to a BUFx6f of its threshold voltage for the distance.
set far_hold    0
set far_drivers {}
dict for {name target} $pulled {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {![string match hold* $source_name] || [lsearch -exact $trimmed $source_name] >= 0} {
        continue
      }
      if {[llength [$net getITerms]] != 2 || [distance [inst_centre $source] $target] <= $follow_limit} {
        continue
      }
      set fits 1
      foreach table $corner_tables {
        if {![dict exists $table $source_name]} {
          set fits 0
          continue
        }
        lassign [dict get $table $source_name] setup hold delay
        if {$hold - $delay < 100.0} {
          set fits 0
        }
      }
      if {$fits} {
        lappend trimmed $source_name
        incr far_hold
      } else {
        dict set far_drivers $source_name 1
      }
    }
  }
}
puts "eco_hold_trim: $far_hold hold buffers that feed the moved gates from afar go, [dict size $far_drivers] stay and are sized up"

set arrivals {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
puts [format "eco_hold_trim: mean clock arrival %.1f ps at %d registers" $mean_arrival [llength $arrivals]]

# A moved register is timed anew on its new clock, so it takes no buffer
set skewed [lmap pin $skewed {
  if {[dict exists $pulled [get_full_name [get_cells -of_objects [get_pins $pin]]]]} continue
  set pin
}]

# ============================================================================
# Partition outputs on slow edges
# ============================================================================

# The ECO cannot size the driver inside a partition, so a net that the
# partition drives and that breaks the slew limit at a load is buffered at
# the partition's pin.
set port_buffered {}
foreach pin [get_pins -quiet -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict set port_buffered [get_full_name $net] [get_full_name $driver]
    }
  }
}
puts "eco_hold_trim: [dict size $port_buffered] partition outputs get a buffer"

# ============================================================================
# Scan inputs short of hold
# ============================================================================

# A chain's link from one register's output to the next one's scan input
# can be a few microns of wire, and the repair on global routes left two of
# them 11.7 ps short of hold at the slow corner (run top-a0-so3). Shift
# mode times these links at 10 ns, so a buffer costs nothing there.
set hold_floor 10.0
set scan_held {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $hold_floor} {
    lappend scan_held [get_full_name $pin]
  }
}
puts "eco_hold_trim: [llength $scan_held] scan inputs get a hold buffer"

# ============================================================================
# Edits and routing
# ============================================================================

set edits [expr {[llength $trimmed] + [dict size $upsized] + [llength $skewed] \
    + [dict size $pulled] + [dict size $port_buffered] + [llength $scan_held]}]
if {$edits} {
  global_route -start_incremental
  remove_fillers

  foreach name $trimmed {
    touch $name/A
    touch $name/Y
  }
  if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
  }

  # The ready decision: repeaters out, the rest to the target, each moved
  # register on a clock net near the mean arrival
  set repeaters {}
  dict for {name target} $pulled {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    if {[get_property [get_cells $name] is_buffer]} {
      lappend repeaters $name
      continue
    }
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set root    [clock_root [$clock_pin getNet]]
    set nearest ""
    set best    {1e12 1e12}
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isSequential] || [dict exists $pulled [$other getName]]} {
        continue
      }
      set other_clock [$other findITerm CLK]
      if {$other_clock eq "NULL" || [$other_clock getNet] eq "NULL"} {
        continue
      }
      if {[distance [inst_centre $other] $target] > $clock_reach} {
        continue
      }
      set arrival [get_property [get_pins [$other getName]/CLK] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set net [$other_clock getNet]
      set reach 1e12
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set reach [distance [inst_centre [$iterm getInst]] $target]
        }
      }
      set score [list [expr {max(abs($arrival - $mean_arrival), $arrival_window)}] $reach]
      if {[lindex $score 0] > [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && $reach >= [lindex $best 1])} {
        continue
      }
      if {[clock_root $net] ne $root} {
        continue
      }
      set best    $score
      set nearest $net
      set gap     [expr {abs($arrival - $mean_arrival)}]
    }
    if {$nearest ne "" && $nearest ne [$clock_pin getNet]} {
      dict set touched [[$clock_pin getNet] getName] 1
      dict set touched [$nearest getName] 1
      $clock_pin disconnect
      $clock_pin connect $nearest
      puts [format "eco_hold_trim: %s clocked from %s, %.1f ps from the mean arrival, %.1f um from its driver" \
          $name [$nearest getName] $gap [expr {double([lindex $best 1]) / $units}]]
    }
  }

  dict for {name unused} $far_drivers {
    set inst [$block findInst $name]
    set old  [[$inst getMaster] getName]
    set master [$db findMaster [regsub {x[0-9]+f?_} $old x6f_]]
    if {$master eq "NULL" || $master eq [$inst getMaster]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    $inst swapMaster $master
    puts "eco_hold_trim: $name from $old to [$master getName]"
  }
  if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
  }

  set count 0
  foreach pin $scan_held {
    touch $pin
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    lassign [[$inst findITerm SI] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_scan_$count -net_name eco_scan_$count
    incr count
  }

  set count 0
  dict for {net_name driver} $port_buffered {
    touch $driver
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    set partition [$block findInst [get_full_name [get_cells -of_objects [get_pins $driver]]]]
    lassign [[$partition findITerm [get_property [get_pins $driver] lib_pin_name]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_port_$count -net_name eco_port_$count
    incr count
  }

  set count 0
  foreach pin $skewed {
    touch $pin
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    lassign [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_skew_$count -net_name eco_skew_$count
    incr count
  }

  dict for {name old} $upsized {
    set inst [$block findInst $name]
    set master [larger_master $old]
    if {$master eq ""} {
      puts "eco_hold_trim: $name ($old) has no larger cell, kept"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    puts "eco_hold_trim: $name from $old to [$master getName]"
  }

  detailed_placement

  # Hold round for the moved decision. On a clock near the mean arrival,
  # its short paths from the header pins missed hold by up to 22.5 ps at
  # the slow corner. Every net of a cell that the repair adds, resizes or
  # moves is routed again.
  if {[dict size $pulled]} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0 -repair_tns 100
    detailed_placement
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
      }
      incr changed
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
    puts "eco_hold_trim: the hold round changed $changed cells"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
puts "eco_hold_trim: [llength $trimmed] hold buffers out, [llength $skewed] clock buffers in, [dict size $upsized] drivers sized up, [dict size $pulled] cells moved, [dict size $port_buffered] partition outputs buffered, [llength $scan_held] scan inputs buffered"

# The router's report of the layout that leaves this stage
set report [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
if {$edits} {
  detailed_route -output_drc $report -droute_end_iter 64
} else {
  file copy -force [file join $::env(REPORTS_DIR) 5_route_drc.rpt] $report
}

extract
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
