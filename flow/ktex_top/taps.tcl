# ============================================================================
# taps.tcl : rows and taps under the keep-outs removed
# ============================================================================

# The tap step fills every row, also the rows that the keep-outs close to
# top cells. A fixed tap under a hard blockage fails the placement check,
# and a bare row fails the tap rule, so both go where no cell may stand.
set block  [ord::get_db_block]
set closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {box closed} {
  foreach area $closed {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

proc touches {box closed} {
  foreach area $closed {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isEndCap] || [$master getType] eq "CORE_WELLTAP")
      && [touches [$inst getBBox] $closed]} {
    odb::dbInst_destroy $inst
    incr taps
  }
}

set rows 0
foreach row [$block getRows] {
  if {[covered [$row getBBox] $closed]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
puts "taps: $rows rows and $taps taps under keep-outs removed"
