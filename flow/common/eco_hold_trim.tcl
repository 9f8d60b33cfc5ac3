# ============================================================================
# eco_hold_trim.tcl : last timing and slew fixes on the routed layout
# ============================================================================

# Seven edits on the routed database, then the touched nets are routed
# again, and last two changes of threshold voltage on the routed cells, the
# first on late clock gates of port registers and their branches, the
# second on the last setup misses:
# - A request register that misses setup from an input port by over 40 ps,
#   at the end of a long wire, moves with the logic behind it to the port
#   side of that wire (the one-cycle ready decision), onto a clock net near
#   the mean arrival. Hold buffers that would drive the distance back are
#   sized up, and a hold round follows. One that misses by less stays, and
#   the buffers with slow edges on its late paths are sized up.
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
# - A clock gate whose port registers sit far from the mean arrival takes
#   its clock from a nearer tree net within 30 um.
# On the routed result, a large clock buffer beside a partition's north or
# south edge moves to its pins' centroid, and a port register that its own
# clock buffer still holds too late takes a larger one. A few ends that
# the routed result leaves short of hold take a buffer at the pin, and
# only those nets are routed again.
set margin     [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
set slew_limit 320.0

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The database keeps a bracket in a name escaped, where the timer's names
# have it bare: an instance or net is found by either spelling
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
  }
  return $inst
}
proc db_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\[ \\[ \] \\]} $name]]
  }
  return $net
}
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
# can give, whose own outputs keep 80 ps and whose hold keeps 20 ps, gets a
# clock buffer at its clock pin; the hold round below mends its hold. With
# a floor of 25 ps, req_ready of the B0 top (hold 20.5 ps) kept its clock
# and missed setup by 30.8 ps at sign-off (run top-b0-s11b-slack).
set skewed {}
set skew_if_kept {}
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
  if {$worst_out >= 40.0} {
    lappend skew_if_kept [get_full_name $pin]
  }
  if {$worst_out < 80.0 || $worst_hold < 20.0} {
    puts [format "eco_hold_trim: %s misses setup by %.1f ps, no clock buffer: outputs keep %.1f ps, hold %.1f ps" \
        $register $worst_in $worst_out $worst_hold]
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

# Drivers are sized up where an input or their own output reads within
# 20 ps of the limit. load_slew8794 drove its net with a 328.1 ps edge at
# its output at sign-off, which this step, reading input pins at the limit
# alone, had left (runs top-b0-so5, stopped, and top-b0-s8f).
set upsize_slew [expr {$slew_limit - 20.0}]
set upsized {}
foreach pin [get_pins -quiet -hierarchical *] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $upsize_slew} {
    continue
  }
  if {$direction eq "output"} {
    set drivers [list $pin]
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  foreach driver $drivers {
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[string match */* $name] || [dict exists $upsized $name] || [[[db_inst $name] getMaster] isBlock]} {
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

# A register's clock pin onto the tree net near TARGET, within the clock
# reach, whose registers come nearest the mean arrival, and of those the
# one whose driver stands nearest
proc clock_near_mean {name inst target} {
  global block clock_reach mean_arrival arrival_window units
  set clock_pin [$inst findITerm CLK]
  set root    [clock_root [$clock_pin getNet]]
  set nearest ""
  set best    {1e12 1e12}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isSequential] || [dict exists $::pulled [$other getName]]
        || [dict exists $::reclocked [$other getName]]} {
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
    dict set ::touched [[$clock_pin getNet] getName] 1
    dict set ::touched [$nearest getName] 1
    $clock_pin disconnect
    $clock_pin connect $nearest
    puts [format "eco_hold_trim: %s clocked from %s, %.1f ps from the mean arrival, %.1f um from its driver" \
        $name [$nearest getName] $gap [expr {double([lindex $best 1]) / $units}]]
    return 1
  }
  return 0
}

# The move pays only for a large miss. In B0 a miss of 6.4 ps moved 19
# gates, and the decision's other inputs then reached them over long wires
# from an OR3 and an OA211, missing setup by 147 ps (run top-b0-x5); in A0
# the miss was 80 ps. In A0, misses of 22.1 and 20.2 ps at tokens_left[1]
# and word_emits moved 16 and 10 gates, and left word_ready 208 ps and
# 151 ps short (runs top-a0-s10b and top-a0-s10f). A register that misses
# by less than 40 ps stays where it is, takes a clock net nearer the mean
# arrival if one is in reach, and has the slow edges on its late paths
# sharpened (below).
set pull_miss    -40.0
set reclocked    {}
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
    set inst [db_inst [get_full_name [get_cells -of_objects $point_pin]]]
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
  if {[get_property $data slack_max] >= $pull_miss} {
    set inst [db_inst $register]
    dict set reclocked $register [inst_centre $inst]
    puts [format "eco_hold_trim: %s misses setup by %.1f ps after a hop of %.1f um, takes a clock near the mean" \
        $register [get_property $data slack_max] [expr {double($longest) / $units}]]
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

# On the paths within 10 ps of the worst into a register that only takes a
# new clock, a buffer whose edge is slower than 50 ps becomes a BUFx12f of
# its threshold voltage. On the way from each header bit to req_ready a
# BUFx6f drove about 30 fF with a 57 to 64 ps edge, and the buffer behind
# it then took 55 ps (runs top-b0-x6 and x7). A bound of 40 ps sized up
# the same BUFx6f at a 46.5 ps edge (rebuffer789, 22 fF), and the larger
# input load and new place cost the path 5.3 ps (runs top-b0-s8c and s8d).
set sharpen_slew 50.0
set sharpened {}
dict for {register unused} $reclocked {
  set data  [get_pins $register/D]
  set paths [find_timing_paths -to $data -path_delay max -group_path_count 100 -endpoint_path_count 100 \
                 -unique_paths_to_endpoint -slack_max [expr {[get_property $data slack_max] + 10.0}]]
  foreach point [concat {*}[lmap path $paths { get_property $path points }]] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set old  [get_property $cell ref_name]
    if {![get_property $cell is_buffer] || [get_property $pin slew_max] <= $sharpen_slew
        || ![regexp {^BUFx[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $old -> vt]} {
      continue
    }
    set master [$db findMaster BUFx12f$vt]
    if {$master eq "NULL" || [$master getWidth] <= [[[db_inst $name] getMaster] getWidth]} {
      continue
    }
    if {[dict exists $sharpened $name]} {
      continue
    }
    dict set sharpened $name [$master getName]
    puts [format "eco_hold_trim: %s (%s, %.1f ps edge) on the way to %s becomes %s" \
        $name $old [get_property $pin slew_max] $register [$master getName]]
  }
}

# The same holds for a partition's data input that misses setup from the
# top. In the B0 top a register of the request unit reached u_pipe3 over a
# BUFx6f and then a BUFx3 that drove 22 fF of wire with a 71 ps edge into
# the pipe, and missed setup by 20 ps (run top-b0-s11b-slack).
foreach pin [get_pins -quiet u_pipe*/* -filter "direction == input"] {
  set port [get_property $pin lib_pin_name]
  set slack [get_property $pin slack_max]
  if {[string match clk* $port] || [string match scan* $port]
      || ![string is double -strict $slack] || $slack >= 0.0} {
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 100 -endpoint_path_count 100 \
                 -unique_paths_to_endpoint -slack_max [expr {$slack + 10.0}]]
  foreach point [concat {*}[lmap path $paths { get_property $path points }]] {
    set driver [get_property $point pin]
    if {[get_ports -quiet [get_full_name $driver]] ne "" || [get_property $driver direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set old  [get_property $cell ref_name]
    if {![get_property $cell is_buffer] || [get_property $driver slew_max] <= $sharpen_slew
        || ![regexp {^BUFx[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $old -> vt]} {
      continue
    }
    set master [$db findMaster BUFx12f$vt]
    if {$master eq "NULL" || [$master getWidth] <= [[[db_inst $name] getMaster] getWidth]
        || [dict exists $sharpened $name]} {
      continue
    }
    dict set sharpened $name [$master getName]
    puts [format "eco_hold_trim: %s (%s, %.1f ps edge) on the way to %s becomes %s" \
        $name $old [get_property $driver slew_max] [get_full_name $pin] [$master getName]]
  }
}

# A hold buffer that feeds a moved gate from further than the follow limit
# would drive the whole distance back on its own. It goes where its hold
# slack at each corner exceeds its delay there by 100 ps, which covers the
# later clock that the moved register takes. One that must stay is sized up
# to a BUFx6f of its threshold voltage for the distance.
set far_hold    0
set far_drivers {}
dict for {name target} $pulled {
  set inst [db_inst $name]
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


# ============================================================================
# Clock gates of the port registers
# ============================================================================

# Sign-off holds the registers on port paths within 5% of the period
# (34.5 ps) of the mean clock arrival at every corner. The tree builder
# balances a gated branch only coarsely: in run top-b0-so2 the request
# word's registers, 16 behind each clock gate and a BUFx4, were clocked up
# to 70 ps after the mean at the slow corner. A gate whose port registers
# lie on average more than 20 ps from the mean takes its clock from the
# tree net within 80 um whose arrival brings them nearest to the mean
# among those that gain at least 10 ps and whose shift the registers'
# inputs and outputs and the gate's enable keep, with 10 ps of setup, or
# 5 ps of hold where the gate moves earlier and 15 ps where it moves later:
# with 5 ps, sign-off read hold -3.4 ps at the fast corner at word[127],
# whose gate had moved 13 ps later (run top-a0-x5). The move is timed
# before the new wire to the gate exists, so the tree net must stand within
# 30 um. With a reach of 80 um, six request word gates of the B0 top took a
# leaf net 66 to 79 um away, timed at 13 to 14 ps earlier; routed, their
# registers stood 85 ps after sign-off's mean at the slow corner, and their
# request inputs missed hold by 33 ps at the fast one (runs top-b0-s10h and
# top-b0-s10g-slack).
set gate_limit  20.0
set gate_gain   10.0
set gate_reach  [expr {30.0 * $units}]

proc pin_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Registers behind a gate, through buffers and inverters
proc gated_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# The port registers of clk_core, whose mean arrival is the one above
set core_registers {}
foreach cell [all_registers -clock clk_core -edge_triggered] {
  dict set core_registers [get_full_name $cell] 1
}
set port_registers {}
foreach object [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                       [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[catch {get_property $object is_port} is_port] || $is_port} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $object]]
  if {[get_property $object lib_pin_name] in {D CLK} && [dict exists $core_registers $name]} {
    dict set port_registers $name 1
  }
}

# Tree nets by their driver's place and output arrival
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend tree_nets [list [$output getNet] [inst_centre $inst] $arrival]
  }
}

set rehung {}
set gates {}
dict for {name unused} $port_registers {
  set inst [db_inst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gate [db_inst [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    dict lappend gates [$gate getName] $name
  }
}
dict for {gate_name members} $gates {
  set deviations {}
  foreach name $members {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend deviations [expr {$arrival - $mean_arrival}]
    }
  }
  if {![llength $deviations]} {
    continue
  }
  set deviation [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}]
  if {abs($deviation) <= $gate_limit} {
    continue
  }
  set gate     [db_inst $gate_name]
  set clock    [$gate findITerm CLK]
  set current  [get_property [get_pins $gate_name/CLK] arrival_max_rise]
  set root     [clock_root [$clock getNet]]
  set wanted   [expr {$current - $deviation}]
  set place    [inst_centre $gate]
  set registers [gated_registers $gate]
  set inputs  {}
  set outputs {}
  foreach register $registers {
    foreach pin [get_pins -quiet [list [$register getName]/D [$register getName]/SI]] {
      lappend inputs $pin
    }
    foreach pin [get_pins -quiet [list [$register getName]/QN [$register getName]/Q]] {
      lappend outputs $pin
    }
  }
  set enable [get_pins -quiet $gate_name/ENA]
  # Tree nets in reach, nearest in arrival to the wanted one first; the
  # first that gains enough and whose shift the slack allows is taken
  set candidates {}
  foreach candidate $tree_nets {
    lassign $candidate net centre arrival
    if {$net eq [$clock getNet]} {
      continue
    }
    set reach [distance $centre $place]
    if {$reach > $gate_reach || abs($deviation) - abs($arrival - $wanted) < $gate_gain} {
      continue
    }
    lappend candidates [list [expr {abs($arrival - $wanted)}] $reach $net $arrival]
  }
  set chosen ""
  set refused {}
  foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
    lassign $candidate miss reach net arrival
    if {[clock_root $net] ne $root} {
      continue
    }
    set shift [expr {$arrival - $current}]
    if {$shift < 0.0} {
      set checks [list inputs [expr {[pin_slack $inputs max] + $shift - 10.0}] \
                       enable [expr {[pin_slack $enable max] + $shift - 10.0}] \
                       outputs [expr {[pin_slack $outputs min] + $shift - 5.0}]]
    } else {
      set checks [list inputs [expr {[pin_slack $inputs min] - $shift - 15.0}] \
                       enable [expr {[pin_slack $enable min] - $shift - 15.0}] \
                       outputs [expr {[pin_slack $outputs max] - $shift - 10.0}]]
    }
    set short {}
    dict for {kind left} $checks {
      if {$left < 0.0} {
        lappend short $kind
      }
    }
    if {[llength $short]} {
      dict incr refused [join $short ,]
      continue
    }
    set chosen [list $net $shift $reach]
    break
  }
  if {$chosen eq ""} {
    puts [format "eco_hold_trim: %s clocks %d port registers %.1f ps from the mean, kept: %d tree nets in reach, refused for %s" \
        $gate_name [llength $members] $deviation [llength $candidates] [expr {[dict size $refused] ? $refused : "none"}]]
    continue
  }
  lassign $chosen net shift reach
  dict set rehung $gate_name [$net getName]
  puts [format "eco_hold_trim: %s clocks %d port registers %.1f ps from the mean, from %s, shift %.1f ps, %.1f um" \
      $gate_name [llength $members] $deviation [$net getName] $shift [expr {double($reach) / $units}]]
}
puts "eco_hold_trim: [dict size $rehung] clock gates of port registers take another tree net"

# A late gate that no tree net may move is sized up instead. In run
# top-b0-so4 the request word's gates u_request.clockgate$_22 and $_6 stood
# 43 to 46 ps late: each ICGx1 drove 4.5 fF of wire to its buffer, with a
# 72 ps edge and 50 ps of delay, and every tree net in reach moved its
# registers 43 ps or more, past their inputs' setup slack of 36 ps. Such a
# gate takes the smallest larger ICG of its threshold voltage that brings
# its port registers within 20 ps of the mean, else the one that brings
# them nearest, if that gains 10 ps and the timed result keeps the same
# margins as a move to another tree net: 10 ps of setup at the registers'
# inputs and the gate's enable, 5 ps of hold at their outputs, or the
# slack that they had, where that was less.
proc group_deviation {members mean} {
  set deviations {}
  foreach name $members {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend deviations [expr {$arrival - $mean}]
    }
  }
  if {![llength $deviations]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}]
}

set gate_sized {}
dict for {gate_name members} $gates {
  if {[dict exists $rehung $gate_name]} {
    continue
  }
  set deviation [group_deviation $members $mean_arrival]
  if {$deviation <= $gate_limit} {
    continue
  }
  set gate [db_inst $gate_name]
  set old  [[$gate getMaster] getName]
  if {![regexp {^ICGx([0-9]+)_ASAP7_75t_([A-Z]+)$} $old -> size vt]} {
    continue
  }
  set inputs  {}
  set outputs {}
  foreach register [gated_registers $gate] {
    foreach pin [get_pins -quiet [list [$register getName]/D [$register getName]/SI]] {
      lappend inputs $pin
    }
    foreach pin [get_pins -quiet [list [$register getName]/QN [$register getName]/Q]] {
      lappend outputs $pin
    }
  }
  set enable [get_pins -quiet $gate_name/ENA]
  set floor_inputs  [expr {min(10.0, [pin_slack $inputs max])}]
  set floor_enable  [expr {min(10.0, [pin_slack $enable max])}]
  set floor_outputs [expr {min(5.0, [pin_slack $outputs min])}]
  set held [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set best ""
  foreach larger {2 3 4 5} {
    set master [$db findMaster ICGx${larger}_ASAP7_75t_$vt]
    if {$larger <= $size || $master eq "NULL"} {
      continue
    }
    $gate swapMaster $master
    set now [group_deviation $members $mean_arrival]
    set short {}
    if {[pin_slack $inputs max] < $floor_inputs} {
      lappend short inputs
    }
    if {[pin_slack $enable max] < $floor_enable} {
      lappend short enable
    }
    if {[pin_slack $outputs min] < $floor_outputs} {
      lappend short outputs
    }
    puts [format "eco_hold_trim: %s as %s: port registers %.1f ps from the mean%s" $gate_name \
        [$master getName] $now [expr {[llength $short] ? ", short of [join $short ,]" : ""}]]
    if {[llength $short] || $deviation - abs($now) < $gate_gain} {
      continue
    }
    if {$best eq "" || abs($now) < [lindex $best 1]} {
      set best [list [$master getName] [expr {abs($now)}]]
    }
    if {abs($now) <= $gate_limit} {
      break
    }
  }
  $gate swapMaster [$db findMaster $old]
  $gate setDoNotTouch $held
  if {$best ne ""} {
    dict set gate_sized $gate_name [lindex $best 0]
    puts [format "eco_hold_trim: %s from %s to %s, port registers %.1f ps from the mean before" \
        $gate_name $old [lindex $best 0] $deviation]
  }
}
puts "eco_hold_trim: [dict size $gate_sized] clock gates of port registers sized up"

# A moved register is timed anew on its new clock, so it takes no buffer
set skewed [lmap pin $skewed {
  if {[dict exists $pulled [get_full_name [get_cells -of_objects [get_pins $pin]]]]} continue
  if {[dict exists $reclocked [get_full_name [get_cells -of_objects [get_pins $pin]]]]} continue
  set pin
}]

# A clock-buffered register that misses setup here by more than 30 ps,
# about what its buffer gives, also has the slow edges on its late paths
# sharpened: on the paths within 10 ps of its worst, a buffer whose edge is
# slower than 40 ps becomes a BUFx12f of its threshold voltage. In B0 the
# clock buffer at req_ready is the most that the port register skew
# allows (32.9 ps after sign-off's mean, against 34.5 ps), and the decision
# from the header bits still missed setup by 2.5 ps at sign-off behind a
# BUFx4f with a 47 ps edge (run top-b0-s11e-slack). Sizing its gates of
# drive strength 1 and that buffer one step up instead cost 31 ps (run
# top-b0-s11d-slack). Every clock-buffered register of the A0 top misses by
# less than 30 ps.
foreach clock_pin $skewed {
  set register [get_full_name [get_cells -of_objects [get_pins $clock_pin]]]
  set data [get_pins -quiet $register/D]
  if {$data eq ""} {
    continue
  }
  set slack [get_property $data slack_max]
  if {![string is double -strict $slack] || $slack >= -30.0} {
    continue
  }
  set paths [find_timing_paths -to $data -path_delay max -group_path_count 100 -endpoint_path_count 100 \
                 -unique_paths_to_endpoint -slack_max [expr {$slack + 10.0}]]
  foreach point [concat {*}[lmap path $paths { get_property $path points }]] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set old  [get_property $cell ref_name]
    if {![get_property $cell is_buffer] || [get_property $pin slew_max] <= 40.0
        || ![regexp {^BUFx[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $old -> vt]
        || [dict exists $sharpened $name] || [dict exists $upsized $name] || [dict exists $pulled $name]} {
      continue
    }
    set master [$db findMaster BUFx12f$vt]
    if {$master eq "NULL" || [$master getWidth] <= [[[db_inst $name] getMaster] getWidth]} {
      continue
    }
    dict set sharpened $name [$master getName]
    puts [format "eco_hold_trim: %s (%s, %.1f ps edge) on the way to clock-buffered %s becomes %s" \
        $name $old [get_property $pin slew_max] $register [$master getName]]
  }
}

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
    set inst [db_inst [get_full_name [get_cells -of_objects $driver]]]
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
    + [dict size $pulled] + [dict size $reclocked] + [dict size $sharpened] + [dict size $port_buffered] + [llength $scan_held] + [dict size $rehung] + [dict size $gate_sized]}]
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
    set inst [db_inst $name]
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
    clock_near_mean $name $inst $target
  }

  # A register that misses by little keeps its place and takes a clock net
  # near the mean arrival
  # A register that finds no tree net nearer the mean keeps its clock net
  # and takes the clock buffer after all where its outputs keep 40 ps, twice
  # the buffer's delay; its hold is mended by the hold round below. In B0
  # every tree net within reach of req_ready and word_ready clocked its
  # registers about 70 ps before the mean, and both kept their clock
  # without a buffer and missed setup by 3.8 ps at sign-off (run
  # top-b0-s8c); req_ready's outputs kept 62.9 ps and its inputs' hold
  # 14.9 ps at this stage (run top-b0-r13). Both are port registers near
  # the mean, which must stay within 34.5 ps of it: the SLVT buffer is
  # used, since the RVT one added 30.4 ps and put word_ready 35.9 ps after
  # the mean at the slow corner (run top-b0-so5, stopped).
  set skew_cells {}
  dict for {name target} $reclocked {
    set inst [db_inst $name]
    if {$inst ne "NULL" && ![clock_near_mean $name $inst $target]} {
      set pin [get_full_name [get_pins $name/CLK]]
      if {[lsearch -exact $skew_if_kept $pin] >= 0} {
        lappend skewed $pin
        dict set skew_cells $pin BUFx2_ASAP7_75t_SL
        puts "eco_hold_trim: $name keeps its clock net and takes a clock buffer"
      }
    }
  }

  dict for {name unused} $far_drivers {
    set inst [db_inst $name]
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
    set inst [db_inst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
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
    set partition [db_inst [get_full_name [get_cells -of_objects [get_pins $driver]]]]
    lassign [[$partition findITerm [get_property [get_pins $driver] lib_pin_name]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_port_$count -net_name eco_port_$count
    incr count
  }

  set count 0
  foreach pin $skewed {
    touch $pin
    set inst [db_inst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    lassign [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getAvgXY] found x y
    set cell [expr {[dict exists $skew_cells $pin] ? [dict get $skew_cells $pin] : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_skew_$count -net_name eco_skew_$count
    incr count
  }

  dict for {name old} $upsized {
    set inst [db_inst $name]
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

  dict for {name master_name} $sharpened {
    set inst [db_inst $name]
    # A repeater that the move of the ready decision took out needs no size
    if {$inst eq "NULL"} {
      puts "eco_hold_trim: $name was taken out with the repeaters, not sized"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master_name]
    $inst setDoNotTouch $held
  }

  dict for {gate_name master_name} $gate_sized {
    set inst [db_inst $gate_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master_name]
    $inst setDoNotTouch $held
  }

  dict for {gate_name net_name} $rehung {
    set clock [[db_inst $gate_name] findITerm CLK]
    dict set touched [[$clock getNet] getName] 1
    dict set touched $net_name 1
    $clock disconnect
    $clock connect [db_net $net_name]
  }

  detailed_placement

  # Hold round for the moved decision. On a clock near the mean arrival,
  # its short paths from the header pins missed hold by up to 22.5 ps at
  # the slow corner. Every net of a cell that the repair adds, resizes or
  # moves is routed again.
  if {[dict size $pulled] || [dict size $reclocked]} {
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
    set net [db_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
puts "eco_hold_trim: [llength $trimmed] hold buffers out, [llength $skewed] clock buffers in, [dict size $upsized] drivers sized up, [dict size $pulled] cells moved, [dict size $port_buffered] partition outputs buffered, [llength $scan_held] scan inputs buffered, [dict size $rehung] clock gates moved to another tree net, [dict size $gate_sized] sized up"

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

# ============================================================================
# Threshold voltage of late gated branches
# ============================================================================

# Where a clock gate's port registers still stand more than 25 ps after
# the mean arrival on the routed layout, the gate and the buffers and
# inverters between it and its registers may take the SLVT cell of the
# same name. The flavours share outline and pins, so no wire changes, and
# the routed parasitics time the result. In run top-a0-so9 the A0 top's registers
# behind u_request.clockgate$_1 stood 35.7 ps after the mean at sign-off,
# against 34.5 ps: its gate drove 32 um of wire to an LVT BUFx4 with a
# 74 ps edge, and an RVT gate and LVT buffer are the slowest of the branch.
# Of the subsets of those cells, the one that brings the registers nearest
# the mean is kept, where it brings them at least 3 ps nearer while their
# inputs keep 5 ps of setup, their outputs 8 ps of hold and the gate's
# enable 5 ps of setup, or the slack they had, where that was less. Every
# cell of the branch at once moved most request word gates 20 to 35 ps
# earlier, past their inputs' setup (run top-b0-s11a). The inputs carry
# hold buffers placed for the late clock: where a subset leaves a data
# input under the setup floor, the buffers nearest the pin go until it
# reaches the floor, while its hold at each corner keeps 8 ps; a subset
# that cannot reach it so is not taken. In run top-b0-s11c six request word
# gates of the B0 top stayed 36 to 62 ps late, their inputs 13 to 16 ps
# from setup behind four BUFx4 hold buffers each.
set late_gate_limit  25.0
set late_gate_gain   3.0
set arrivals {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set routed_mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
puts [format "eco_hold_trim: mean clock arrival %.1f ps at %d routed registers" $routed_mean [llength $arrivals]]

# The gate and the buffers and inverters that it drives towards its
# registers
proc branch_cells {gate} {
  set found [list $gate]
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        lappend found $inst
        set output [$inst findITerm Y]
        if {$output ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# A register's data input chain of hold buffers, from its pin back towards
# the driver: each a buffer named hold* with a single load
proc hold_chain {pin} {
  set chain {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![string match hold* $name] || ![get_property $cell is_buffer]
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    lappend chain $name
    set net [get_nets -quiet -of_objects [get_pins $name/A]]
  }
  return $chain
}

# The hold slack at a pin at one corner
proc corner_hold {pin corner} {
  set paths [find_timing_paths -path_delay min -to $pin -corner $corner]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The hold buffers, nearest the pin first, that a late gate's earlier clock
# lets go from its registers' data inputs that fall under the setup floor,
# or "none" where a register cannot reach the floor with each corner's
# hold kept at the floor. A buffer's delay at each corner comes from the
# tables of the sessions with one corner each.
proc late_trims {registers floor hold_floor} {
  set trims {}
  foreach register $registers {
    set pin   [get_pins -quiet [$register getName]/D]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup >= $floor} {
      continue
    }
    set hold_slow [corner_hold $pin slow]
    set hold_fast [corner_hold $pin fast]
    set gained 0.0
    foreach name [hold_chain $pin] {
      if {$setup + $gained >= $floor} {
        break
      }
      lassign $::corner_tables slow fast
      if {![dict exists $slow $name] || ![dict exists $fast $name]} {
        break
      }
      set slow_delay [lindex [dict get $slow $name] 2]
      set fast_delay [lindex [dict get $fast $name] 2]
      if {$hold_slow - $slow_delay < $hold_floor || $hold_fast - $fast_delay < $hold_floor} {
        break
      }
      set hold_slow [expr {$hold_slow - $slow_delay}]
      set hold_fast [expr {$hold_fast - $fast_delay}]
      set gained    [expr {$gained + $slow_delay}]
      lappend trims $name
    }
    if {$setup + $gained < $floor} {
      return none
    }
  }
  return $trims
}

set late_swapped 0
set late_trimmed {}
set late_hold_floor 8.0
dict for {gate_name members} $gates {
  set deviation [group_deviation $members $routed_mean]
  if {$deviation <= $late_gate_limit} {
    continue
  }
  set gate [db_inst $gate_name]
  if {$gate eq "NULL"} {
    continue
  }
  set inputs  {}
  set outputs {}
  foreach register [gated_registers $gate] {
    foreach pin [get_pins -quiet [list [$register getName]/D [$register getName]/SI]] {
      lappend inputs $pin
    }
    foreach pin [get_pins -quiet [list [$register getName]/QN [$register getName]/Q]] {
      lappend outputs $pin
    }
  }
  set enable [get_pins -quiet $gate_name/ENA]
  set floor_inputs  [expr {min(5.0, [pin_slack $inputs max])}]
  set floor_enable  [expr {min(5.0, [pin_slack $enable max])}]
  set floor_outputs [expr {min(8.0, [pin_slack $outputs min])}]
  set cells {}
  foreach inst [branch_cells $gate] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster ne "NULL" && [llength $cells] < 6} {
      lappend cells [list $inst $master $faster [$inst isDoNotTouch]]
    }
  }
  # Every subset of the branch's cells is timed, and the one that brings
  # the registers nearest the mean within the floors is kept: all of them
  # together can move the registers past their inputs' setup.
  set best ""
  set tried 0
  for {set subset 1} {$subset < (1 << [llength $cells])} {incr subset} {
    for {set k 0} {$k < [llength $cells]} {incr k} {
      lassign [lindex $cells $k] inst master faster held
      $inst setDoNotTouch 0
      $inst swapMaster [expr {$subset & (1 << $k) ? $faster : $master}]
    }
    incr tried
    set now [group_deviation $members $routed_mean]
    if {[pin_slack $enable max] < $floor_enable || [pin_slack $outputs min] < $floor_outputs
          || $deviation - abs($now) < $late_gate_gain} {
      continue
    }
    set trims {}
    if {[pin_slack $inputs max] < $floor_inputs} {
      set trims [late_trims [gated_registers $gate] $floor_inputs $late_hold_floor]
      if {$trims eq "none"} {
        continue
      }
    }
    # A subset that keeps every hold buffer and brings the registers within
    # the limit is preferred to any that takes buffers out
    set rank [expr {[llength $trims] && $best ne "" && ![llength [lindex $best 2]] && abs([lindex $best 1]) <= $late_gate_limit}]
    if {$rank} {
      continue
    }
    set clean [expr {![llength $trims] && abs($now) <= $late_gate_limit}]
    if {$best eq "" || $clean && [llength [lindex $best 2]] || abs($now) < abs([lindex $best 1])} {
      set best [list $subset $now $trims]
    }
  }
  set chosen [expr {$best eq "" ? 0 : [lindex $best 0]}]
  set names {}
  for {set k 0} {$k < [llength $cells]} {incr k} {
    lassign [lindex $cells $k] inst master faster held
    if {$chosen & (1 << $k)} {
      $inst swapMaster $faster
      lappend names [$inst getName]
    } else {
      $inst swapMaster $master
    }
    $inst setDoNotTouch $held
  }
  if {$best eq ""} {
    puts [format "eco_hold_trim: %s: port registers %.1f ps from the mean, no SLVT subset of %d branch cells keeps the floors" \
        $gate_name $deviation [llength $cells]]
    continue
  }
  lappend late_trimmed {*}[lindex $best 2]
  puts [format "eco_hold_trim: %s: port registers %.1f ps from the mean, %.1f ps with SLVT at %s%s" \
      $gate_name $deviation [lindex $best 1] [join $names ", "] \
      [expr {[llength [lindex $best 2]] ? ", [llength [lindex $best 2]] hold buffers out" : ""}]]
  incr late_swapped
}
puts "eco_hold_trim: $late_swapped late gated branches take SLVT, [llength $late_trimmed] hold buffers out"

# The hold buffers go now, and their nets are routed again, so that the
# steps below time the routed result: the hold round's choice of ends, made
# before this routing, left the B0 top 0.9 ps of hold in this session
# (run top-b0-s11d)
if {[llength $late_trimmed]} {
  global_route -start_incremental
  remove_fillers
  set touched {}
  foreach name $late_trimmed {
    touch $name/A
    touch $name/Y
  }
  remove_buffers {*}$late_trimmed
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach name [dict keys $touched] {
    set net [db_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64
  extract
}
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Large clock buffers at the partitions' edges
# ============================================================================

# The top's M5 straps run north and south and end at the partitions' north
# and south edges, up to 7 um from the M8 strap that feeds them, so the
# static drop is highest in the rows beside those edges. A clock buffer of
# drive 16 or more with 20 or more pins that stands within 1 um of such an
# edge moves to the centroid of its pins. In B0 clkbuf_leaf_27, a BUFx16f
# with 28 loads on the spine's top row, drew about four leaf buffers'
# current there, and sign-off read 1.583% on VSS at it against 1.5% (run
# top-b0-so9).
set edge_reach    [expr {round(1.0 * $units)}]
set edge_drive    16
set edge_fanout   20
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set edge_moves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  if {![regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive] || $drive < $edge_drive} {
    continue
  }
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$output getNet] getITerms]] - 1 < $edge_fanout} {
    continue
  }
  set box [$inst getBBox]
  lassign [inst_centre $inst] x y
  set at_edge 0
  foreach partition $partition_boxes {
    lassign $partition px0 py0 px1 py1
    if {$x < $px0 || $x > $px1} {
      continue
    }
    if {abs([$box yMax] - $py0) <= $edge_reach || abs([$box yMin] - $py1) <= $edge_reach} {
      set at_edge 1
    }
  }
  if {!$at_edge} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set pins  0
  foreach net [list [$input getNet] [$output getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$found} {
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
        incr pins
      }
    }
  }
  set target_x [expr {$sum_x / $pins - ([$box xMax] - [$box xMin]) / 2}]
  set target_y [expr {$sum_y / $pins - ([$box yMax] - [$box yMin]) / 2}]
  dict set edge_moves [$inst getName] [list $target_x $target_y]
  puts [format "eco_hold_trim: %s (%s, %d pins) moves from (%.2f, %.2f) to its pins' centroid (%.2f, %.2f)" \
      [$inst getName] [[$inst getMaster] getName] $pins [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {double($sum_x) / $pins / $units}] [expr {double($sum_y) / $pins / $units}]]
}

# A request register behind one of this stage's clock buffers that stands
# more than 38 ps after the mean here takes a BUFx3 for its BUFx2 (3 to
# 4 ps less at the slow corner, from the platform's Liberty), where its
# outputs keep 10 ps of hold. This session reads these registers about 11%
# further from the mean than sign-off: word_ready read 38.6 ps here and
# 34.7 ps at sign-off, against 34.48 ps, and req_ready 37.5 and 33.7 ps
# (runs top-b0-s11f and top-b0-so9). Its setup is not judged here, since
# this session times the request inputs against a register picked before
# the parasitics were read: it read word_ready's setup at -45.9 ps where
# sign-off read +6.4 ps, which the gain leaves positive. In B0 the
# session's fanout of the inputs also holds credit_return[3], whose data
# comes from u_pipe3, and it takes one too (48.0 ps here; sign-off counts
# it among no port's registers and read 169 ps of setup at it).
set late_port_limit 38.0
set late_port_hold  10.0
set request_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[catch {get_property $pin is_port} is_port] || $is_port} {
    continue
  }
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set request_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set arrivals {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set final_mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
set late_port_sized {}
dict for {name unused} $request_registers {
  set inst [db_inst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match eco_skew_* [$driver getName]] \
      || [[$driver getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    continue
  }
  set deviation [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $final_mean}]
  if {$deviation <= $late_port_limit} {
    continue
  }
  set hold [pin_slack [get_pins -quiet [list $name/Q $name/QN]] min]
  if {$hold < $late_port_hold} {
    puts [format "eco_hold_trim: %s stands %.1f ps after the mean, kept: hold %.1f ps at its outputs" \
        $name $deviation $hold]
    continue
  }
  dict set late_port_sized [$driver getName] $name
  puts [format "eco_hold_trim: %s stands %.1f ps after the mean, its clock buffer %s takes a BUFx3" \
      $name $deviation [$driver getName]]
}

# The moved buffer's two nets, input first, each with the arrival at its
# load pins before the move
proc net_load_arrivals {net skip} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}
set edge_nets {}
dict for {name target} $edge_moves {
  set inst [db_inst $name]
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    lappend edge_nets [list [$net getName] [net_load_arrivals $net [expr {$pin eq "Y" ? $inst : ""}]]]
  }
}
if {[dict size $edge_moves] || [dict size $late_port_sized]} {
  global_route -start_incremental
  remove_fillers
  set touched {}
  dict for {name target} $edge_moves {
    set inst [db_inst $name]
    touch $name/A
    touch $name/Y
    $inst setLocation {*}[lmap value $target {expr {round($value)}}]
  }
  dict for {name unused} $late_port_sized {
    set inst [db_inst $name]
    touch $name/A
    touch $name/Y
    $inst swapMaster [$db findMaster BUFx3_ASAP7_75t_R]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $edge_moves [$inst getName]] || [dict exists $late_port_sized [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name target} $edge_moves {
    lassign [[db_inst $name] getLocation] x y
    puts [format "eco_hold_trim: %s placed at (%.2f, %.2f)" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach name [dict keys $touched] {
    set net [db_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64
  extract

  # The router took the moved buffer's nets round the spine's traffic: in
  # B0 its input and output wires grew by 14 and 8 um. Its own branch came
  # 6.6 ps later at sign-off's slow corner, and a request register under it
  # missed setup into u_pipe2 by 3.1 ps (run top-b0-s12b-slack). The other
  # branches of the input net's driver came 6 to 10 ps later, and four
  # result registers stood up to 34.6 ps after the mean (run
  # top-b0-s12b-clocks). Where a net's loads now arrive on average over
  # 1 ps later than before the move, its driver takes the LVT cell of the
  # same size, with the same outline and pins: the input net's driver
  # first, then the moved buffer, each judged after the swap before it.
  foreach entry $edge_nets {
    lassign $entry net_name before
    set net    [db_net $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set shift 0.0
    dict for {pin arrival} $before {
      set shift [expr {$shift + [get_property [get_pins $pin] arrival_max_rise] - $arrival}]
    }
    set shift  [expr {$shift / [dict size $before]}]
    set faster [$db findMaster [regsub {_ASAP7_75t_R$} [[$driver getMaster] getName] _ASAP7_75t_L]]
    if {$shift <= 1.0 || $faster eq "NULL" || $faster eq [$driver getMaster]} {
      continue
    }
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster $faster
    $driver setDoNotTouch $held
    set now 0.0
    dict for {pin arrival} $before {
      set now [expr {$now + [get_property [get_pins $pin] arrival_max_rise] - $arrival}]
    }
    puts [format "eco_hold_trim: the loads of %s arrive %.1f ps later after the move, its driver %s takes %s: %+.1f ps" \
        $net_name $shift [$driver getName] [$faster getName] [expr {$now / [dict size $before]}]]
  }
  report_worst_slack -max
  report_worst_slack -min
}
puts "eco_hold_trim: [dict size $edge_moves] clock buffers moved off the partitions' edges, [dict size $late_port_sized] request registers' clock buffers sized up"

# ============================================================================
# Threshold voltage on the last misses
# ============================================================================

# With sign-off's parasitics, the routed top still missed setup by 6.4 ps
# at four ends (run top-a0-x2): the ready decision's registers from the
# credit registers, whose clocks part at the tree's second level, and
# tokens_left from the request ports. Cells on paths that miss setup or
# come within 10 ps of it, the path's end register among them, then swap
# from LVT or RVT to the SLVT cell of the same name, or from RVT to LVT:
# the three flavours have the same outline and pins, so the wires stay. A
# cell swaps only where the hold slack through its outputs keeps about
# twice what the faster cell gains at the fast corner. The clock tree and the
# partitions are left alone. With a margin of 5 ps and a hold floor of
# 15 ps, 24 cells swapped and sign-off still read -4.1 ps at three ends
# (run top-a0-x3), with the port buffer and the end register unswapped;
# with 10 ps and SLVT alone, -0.7 ps at two ends behind an RVT port buffer
# (run top-a0-x4); with LVT where SLVT did not fit, setup passed, but hold
# at the slow corner missed by 13.3 ps at word_ready (run top-a0-x5), where
# the slow corner's larger gain had gone under the floor. A swap that
# leaves less than 3 ps of hold through the cell now goes back.
set vt_margin 10.0
set vt_hold   10.0
set vt_hold_lvt 6.0
set vt_hold_after 3.0
set vt_swapped {}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $vt_margin] {
    set points [get_property $path points]
    set last   [get_property [lindex $points end] pin]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      if {[get_property $pin direction] ne "output" && $pin ne $last} {
        continue
      }
      set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $vt_swapped [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [string match clkbuf_* [$inst getName]] || [string match ICG* [$master getName]]} {
        continue
      }
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
        continue
      }
      # The hold slack through every output, none on a clock net
      set hold 1e9
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
          set hold -1e9
          break
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
        if {[string is double -strict $slack]} {
          set hold [expr {min($hold, $slack)}]
        }
      }
      # SLVT where the hold slack keeps 10 ps, else LVT for an RVT cell where
      # it keeps 6 ps: at the fast corner a BUFx2 gains 4.2 to 5.1 ps from
      # RVT to SLVT and 2.6 to 3.1 ps from RVT to LVT, at the slow one 10.8
      # to 14.0 ps and 6.8 to 8.7 ps (the platform's Liberty, 10 ps input
      # slew, 2.9 to 5.8 fF)
      set faster "NULL"
      if {$hold >= $vt_hold} {
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
      }
      if {$faster eq "NULL" && $flavour eq "R" && $hold >= $vt_hold_lvt} {
        set faster [$db findMaster ${base}_ASAP7_75t_L]
      }
      if {$faster eq "NULL"} {
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $faster
      # The gain at the slow corner is twice that at the fast one, and the
      # slow corner's hold can bind too: a swap that leaves less than 3 ps
      # of hold through the cell goes back
      set after 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
          if {[string is double -strict $slack]} {
            set after [expr {min($after, $slack)}]
          }
        }
      }
      if {$after < $vt_hold_after} {
        $inst swapMaster $master
        $inst setDoNotTouch $held
        dict set vt_swapped [$inst getName] ""
        continue
      }
      $inst setDoNotTouch $held
      dict set vt_swapped [$inst getName] [$master getName]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
set vt_kept [dict filter $vt_swapped value ?*]
puts "eco_hold_trim: [dict size $vt_kept] cells on the last misses take a faster threshold voltage, [expr {[dict size $vt_swapped] - [dict size $vt_kept]}] went back for hold"
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Hold buffers on the routed edits
# ============================================================================

# The edits above are timed before they are routed. In B0 the routed result
# then missed hold by 8.2 ps at two of the gather's registers beside a
# pipe's result outputs, where the tree clocks them late, with setup at
# +12.1 ps over the block (run top-b0-s9e). A repair of every end that this
# session of two corners reads short of hold changed 1,340 cells there and
# lost 50 ps of setup (run top-b0-s9d). Each end that misses hold here and
# keeps enough setup takes one cell at its pin, and only those cells move
# and their nets are routed again: a BUFx2 where it misses by up to 10 ps
# and keeps 40 ps of setup, else the kit's hold buffer HB1xp67 (about 44 ps
# at the slow corner) where it keeps 60 ps. At most 20 ends take one: on
# the B0 top 77 of them among the request inputs left the router with
# 2,523 shorts (run top-b0-s10g). An end counts as short of hold below
# 3 ps here: this session read +0.4 ps at six request inputs of the A0 top
# where sign-off read -2.6 ps (runs top-a0-s10g and top-a0-so9).
set hold_end_margin  3.0
set hold_setup_floor 40.0
set hold_slow_floor  60.0
set hold_small_miss  -10.0
set hold_most        20
set hold_buffered {}
set hold_cells    {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_end_margin] {
  set pin  [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    continue
  }
  set setup [get_property $pin slack_max]
  set miss  [get_property $path slack]
  set cell  [expr {$miss >= $hold_small_miss ? "BUFx2_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
  set floor [expr {$miss >= $hold_small_miss ? $hold_setup_floor : $hold_slow_floor}]
  if {![string is double -strict $setup] || $setup < $floor} {
    puts [format "eco_hold_trim: %s misses hold by %.1f ps, no buffer: setup %s ps" $name $miss $setup]
    continue
  }
  lappend hold_buffered $name
  dict set hold_cells $name $cell
}
if {[llength $hold_buffered] > $hold_most} {
  puts "eco_hold_trim: [llength $hold_buffered] routed ends miss hold, over $hold_most, none buffered"
  set hold_buffered {}
}
if {[llength $hold_buffered]} {
  global_route -start_incremental
  remove_fillers
  set touched {}
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set count 0
  foreach name $hold_buffered {
    touch $name
    set inst  [db_inst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    set iterm [$inst findITerm [get_property [get_pins $name] lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [dict get $hold_cells $name] -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_hold_$count -net_name eco_hold_$count
    puts "eco_hold_trim: $name takes hold buffer eco_hold_$count ([dict get $hold_cells $name])"
    incr count
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach name [dict keys $touched] {
    set net [db_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64
  extract
  report_worst_slack -max
  report_worst_slack -min
}
puts "eco_hold_trim: [llength $hold_buffered] routed ends take a hold buffer"
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
