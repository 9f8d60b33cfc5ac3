# ============================================================================
# layout_picture.tcl : PNG of a placed or routed DEF
# ============================================================================

# Writes the pictures that the README and doc/ show of each level. Run in
# openroad with QT_QPA_PLATFORM=offscreen:
#   PICTURE_DEF=... PICTURE_LEFS="..." PICTURE_PNG=... [PICTURE_VIEW=...] \
#     openroad -exit scripts/layout_picture.tcl
# PICTURE_VIEW is cells (the default), buses (cells with the M6 and M7
# wires), clock (cells with the clock nets alone) or spine (the spine's west
# end, cells only, at a scale where single rows show).

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_DFFHQNV2X.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}

read_def $::env(PICTURE_DEF)

set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "cells"}]
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set width_um [expr {[$die dx] / $units}]
set resolution [expr {max(0.2, $width_um / 900.0)}]

# Supplies stay hidden in every view
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

switch -- $view {
  cells {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  }
  buses {
    foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
      lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option {Nets/Clock false}
  }
  clock {
    lappend options -display_option {Nets/Signal false}
  }
  spine {
    # West end of the spine, between the partitions of both rows
    set pipes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "ktex_pipe"} {
        lappend pipes [$inst getBBox]
      }
    }
    # The rows by their partitions' lower edges, since B0's die is not
    # split at its middle
    set lowest  [tcl::mathfunc::min {*}[lmap box $pipes { $box yMin }]]
    set highest [tcl::mathfunc::max {*}[lmap box $pipes { $box yMin }]]
    set south [expr {[$die yMin] / $units}]
    set north [expr {[$die yMax] / $units}]
    foreach box $pipes {
      if {[$box yMin] == $lowest} {
        set south [expr {max($south, [$box yMax] / $units)}]
      }
      if {[$box yMin] == $highest} {
        set north [expr {min($north, [$box yMin] / $units)}]
      }
    }
    set margin 4.0
    lappend options -area [list 0 [expr {$south - $margin}] 140 [expr {$north + $margin}]] \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false}
    set resolution 0.1
  }
  default {
    error "layout_picture: unknown view $view"
  }
}

save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
