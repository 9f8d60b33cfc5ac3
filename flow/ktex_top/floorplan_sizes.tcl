# ============================================================================
# floorplan_sizes.tcl : pipe shapes and block outline for A0 and B0
# ============================================================================

namespace eval ::floorplan {

  # ==========================================================================
  # Inputs
  # ==========================================================================

  # Origins and sizes step by the least common multiple of the site (0.054),
  # M3 (0.036) and M5 (0.048) in x, and of the row (0.27) and M4/M5 (0.048)
  # in y, so every pin of every copy lands on the top's tracks and sites.
  # Mirrored copies stand half a step up, where their flipped tracks and
  # rails fall on the top's.
  variable grid_x             0.432
  variable grid_y             2.160
  variable row_height         0.270
  variable mirror_y_offset    1.080

  # Standard cells of the pipe's synthesis at P = 2 with clock gates on sets
  # of 16 bits or more, never under 0.13 um2 a cell
  variable pipe_cells         43511
  variable pipe_cell_area     [expr {max(7071.7 / 43511, 0.13)}]
  variable pipe_registers     11328

  # Growth from synthesis to the placed pipe, as placement measured it. Each
  # flip-flop takes its scan twin, repair adds buffers and upsizes by a share
  # of the cell area, and the taps cover a share of the core.
  variable scan_flop_growth   0.0729
  variable repair_growth      0.042
  variable tap_share          0.0029

  variable texel_ram          {fakeregfile_128x64 8 8.36 33.6}
  variable view_ram           {fakeram_32x46      2 6.08 11.2}
  variable texel_pin_channel  6.0
  variable texel_row_end      1.5
  variable pipe_core_margin   1.08

  # Utilization targets, cells, taps and macros over the pipe's core as
  # placed
  variable utilization_A0     0.61
  variable utilization_B0     0.65

  # Top level
  variable edge_gap           2.16
  variable core_margin        1.08
  variable spine              11.88
  variable channel            11.664
  variable notch_channel      11.664
  variable strip_share        0.06

  # ==========================================================================
  # Helpers
  # ==========================================================================

  proc nm {um} {
    return [expr {round($um * 1000.0)}]
  }

  proc um {nm} {
    return [format %.3f [expr {$nm / 1000.0}]]
  }

  proc ceil_to {um step} {
    set value [nm $um]
    set grid  [nm $step]
    return [um [expr {(($value + $grid - 1) / $grid) * $grid}]]
  }

  proc on_grid {name um step {offset 0.0}} {
    if {([nm $um] - [nm $offset]) % [nm $step] != 0} {
      error "floorplan: $name = $um is off the $step um grid"
    }
  }

  # ==========================================================================
  # Pipe area and A0 shape
  # ==========================================================================

  proc derive {} {
    variable grid_x
    variable grid_y
    variable row_height
    variable mirror_y_offset
    variable pipe_cells
    variable pipe_cell_area
    variable pipe_registers
    variable scan_flop_growth
    variable repair_growth
    variable tap_share
    variable texel_ram
    variable view_ram
    variable texel_pin_channel
    variable texel_row_end
    variable pipe_core_margin
    variable utilization_A0
    variable utilization_B0
    variable edge_gap
    variable core_margin
    variable spine
    variable channel
    variable notch_channel
    variable strip_share
    variable value

    lassign $texel_ram - texel_count texel_width texel_height
    lassign $view_ram  - view_count  view_width  view_height

    # Content of one pipe as placed, taps aside
    set cell_area   [expr {$pipe_cells * $pipe_cell_area}]
    set placed_area [expr {$cell_area * (1.0 + $repair_growth) \
                         + $pipe_registers * $scan_flop_growth}]
    set macro_area  [expr {$texel_count * $texel_width * $texel_height \
                         + $view_count  * $view_width  * $view_height}]
    set content     [expr {$placed_area + $macro_area}]

    # Width holds the texel SRAM row, height brings the core to the target
    set texel_row  [expr {$texel_count * ($texel_width + $texel_pin_channel) \
                        + 2 * $texel_row_end}]
    set width_A0   [ceil_to [expr {$texel_row + 2 * $pipe_core_margin}] $grid_x]
    set core_width [expr {$width_A0 - 2 * $pipe_core_margin}]
    set height_A0  [ceil_to [expr {$content / ($utilization_A0 - $tap_share) / $core_width \
                                 + 2 * $pipe_core_margin}] $grid_y]

    # ========================================================================
    # B0 shape
    # ========================================================================

    # The load-store unit's strip comes off the south edge
    set block_height [expr {2 * $edge_gap + 2 * $height_A0 + $spine}]
    set strip        [ceil_to [expr {$strip_share * $block_height}] $grid_y]
    set height_B0    [expr {$height_A0 - $strip}]
    set core_height  [expr {$height_B0 - 2 * $pipe_core_margin}]
    set width_B0     [ceil_to [expr {$content / ($utilization_B0 - $tap_share) / $core_height \
                                   + 2 * $pipe_core_margin}] $grid_x]
    set growth       [expr {$width_B0 - $width_A0}]

    # Each row end holds half of the south row's growth
    set reserve      [expr {2 * $growth}]

    # ========================================================================
    # Outline
    # ========================================================================

    set die_width   [expr {2 * $edge_gap + 2 * $reserve \
                         + 4 * $width_A0 + 3 * $channel}]
    set south_y_A0  $edge_gap
    set south_y_B0  [expr {$strip + $edge_gap}]
    set spine_y0    [expr {$edge_gap + $height_A0}]
    set spine_y1    [expr {$spine_y0 + $spine}]
    set north_y     $spine_y1
    set notch_x     [expr {$edge_gap + $reserve + 2 * $width_A0 \
                         + $channel + $notch_channel}]

    foreach revision {A0 B0} {
      set width   [set width_$revision]
      set height  [set height_$revision]
      set south_y [set south_y_$revision]
      set die_y0  [expr {$revision eq "A0" ? 0.0 : $strip}]

      # South row centred on the A0 row, north row ends at the notch channel
      set south_x [expr {($die_width - 4 * $width - 3 * $channel) / 2.0}]
      set east_x  [expr {$notch_x - $notch_channel - $width}]
      set pipes   {}
      for {set k 0} {$k < 4} {incr k} {
        set x [expr {$south_x + $k * ($width + $channel)}]
        lappend pipes [list u_pipe$k [um [nm $x]] [um [nm $south_y]] R0]
      }
      lappend pipes [list u_pipe4 [um [nm [expr {$east_x - $channel - $width}]]] \
                         [um [nm $north_y]] MX]
      lappend pipes [list u_pipe5 [um [nm $east_x]] [um [nm $north_y]] MX]

      set die [list 0.0 $die_y0  $die_width $die_y0  $die_width $spine_y1 \
                    $notch_x $spine_y1  $notch_x $block_height  0.0 $block_height]

      # Rows run up to the notch's west edge and to one row under its south
      # edge, whose rail would otherwise lie on the die's edge, so the spine
      # keeps nearly its full height there
      set x0 $core_margin
      set y0 [expr {$die_y0 + $core_margin}]
      set x1 [expr {$die_width - $core_margin}]
      set y1 [expr {$spine_y1 - $row_height}]
      set x2 $notch_x
      set y2 [expr {$block_height - $core_margin}]
      set core [list $x0 $y0  $x1 $y0  $x1 $y1  $x2 $y1  $x2 $y2  $x0 $y2]

      # Figures

      set die_area [expr {$die_width * ($block_height - $die_y0) \
                        - ($die_width - $notch_x) * ($block_height - $spine_y1)}]
      set pipe_core [expr {($width - 2 * $pipe_core_margin) \
                         * ($height - 2 * $pipe_core_margin)}]

      dict set value $revision pipe_width       [um [nm $width]]
      dict set value $revision pipe_height      [um [nm $height]]
      dict set value $revision pipe_core_margin $pipe_core_margin
      dict set value $revision pipe_utilization [format %.4f [expr {$content / $pipe_core + $tap_share}]]
      dict set value $revision pipe_content_um2 [format %.1f $content]
      dict set value $revision pipe_cell_um2    [format %.1f $cell_area]
      dict set value $revision pipe_placed_um2  [format %.1f $placed_area]
      dict set value $revision pipe_macro_um2   [format %.1f $macro_area]
      dict set value $revision pipe_core_um2    [format %.1f $pipe_core]
      dict set value $revision pipes            $pipes
      dict set value $revision die_polygon      [lmap v $die  {um [nm $v]}]
      dict set value $revision core_polygon     [lmap v $core {um [nm $v]}]
      dict set value $revision die_area_um2     [format %.1f $die_area]
      dict set value $revision die_width        [um [nm $die_width]]
      dict set value $revision die_y0           [um [nm $die_y0]]
      dict set value $revision die_y1           [um [nm $block_height]]
      dict set value $revision block_height     [um [nm [expr {$block_height - $die_y0}]]]
      dict set value $revision strip            [um [nm $strip]]
      dict set value $revision growth           [um [nm $growth]]
      dict set value $revision reserve          [um [nm $reserve]]
      dict set value $revision edge_gap         $edge_gap
      dict set value $revision core_margin      $core_margin
      dict set value $revision spine_y0         [um [nm $spine_y0]]
      dict set value $revision spine_y1         [um [nm $spine_y1]]
      dict set value $revision spine            $spine
      dict set value $revision channel          $channel
      dict set value $revision notch_channel    $notch_channel
      dict set value $revision notch_x          [um [nm $notch_x]]
      dict set value $revision notch_y          [um [nm $spine_y1]]
      dict set value $revision notch_width      [um [nm [expr {$die_width - $notch_x}]]]
      dict set value $revision notch_height     [um [nm [expr {$block_height - $spine_y1}]]]
      dict set value $revision south_y          [um [nm $south_y]]
      dict set value $revision north_y          [um [nm $north_y]]
      dict set value $revision grid_x           $grid_x
      dict set value $revision grid_y           $grid_y
      dict set value $revision mirror_y_offset  $mirror_y_offset

      # Every partition on the grid, mirrored copies on its half step
      on_grid pipe_width  $width  $grid_x
      on_grid pipe_height $height $grid_y
      foreach pipe $pipes {
        lassign $pipe name x y orient
        on_grid "$name x" $x $grid_x
        set offset [expr {$orient eq "MX" ? $mirror_y_offset : 0.0}]
        on_grid "$name y" $y $grid_y $offset
      }
    }
  }

  # ==========================================================================
  # Access
  # ==========================================================================

  proc get {revision name} {
    variable value
    if {![dict exists $value $revision]} {
      error "floorplan: unknown revision $revision, expected A0 or B0"
    }
    return [dict get $value $revision $name]
  }

  proc revision {} {
    if {[info exists ::env(KTEX_REVISION)]} {
      return $::env(KTEX_REVISION)
    }
    return A0
  }

  derive
}

# ============================================================================
# Command line
# ============================================================================

if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
  lassign $::argv revision name
  if {$revision ni {A0 B0}} {
    puts stderr "usage: tclsh floorplan_sizes.tcl A0|B0 ?name?"
    exit 1
  }
  if {$name ne ""} {
    puts [::floorplan::get $revision $name]
  } else {
    dict for {key item} [dict get $::floorplan::value $revision] {
      puts [format "%-18s %s" $key $item]
    }
  }
}
