# ============================================================================
# pdn.tcl : top supply grid, rails to M9, partitions joined on M5
# ============================================================================

source [file join [file dirname [info script]] floorplan_sizes.tcl]

set revision [::floorplan::revision]
set block    [ord::get_db_block]
set units    [$block getDefUnits]
set core     [$block getCoreArea]

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap plan
# ============================================================================

# Pitch and width in um
set rail_pitch   0.54
set m5_width     0.12
set m5_pitch     5.4
set m5_spacing   0.072
set upper_width  1.6
set upper_pitch  10.8
set m9_pitch     5.4
set pipe_pitch   8.1
set pair_gap     1.0

# Both nets' M8 straps cross the spine clear of its edges, so that the
# spine's M5 straps reach them.
set spine_y0     [::floorplan::get $revision spine_y0]
set core_y0      [expr {[$core yMin] / double($units)}]
set m8_offset    [expr {fmod(1.5 + $spine_y0 - $core_y0, $upper_pitch)}]
set upper_gap    [expr {$upper_pitch / 2.0 - $upper_width}]
set m9_gap       [expr {$m9_pitch / 2.0 - $upper_width}]

# The sign-off analysis draws each pipe's current at the middle of its M5
# pins. A pair of M8 straps, one of each net, therefore stands astride the
# pipe's centre, and the pairs repeat from there. The pattern is symmetric
# about the centre, so that it serves mirrored copies unchanged. An offset
# places the centre of a pair's lower strap.
set pipe_height  [::floorplan::get $revision pipe_height]
set pair_low     [expr {$pipe_height / 2.0 - ($pair_gap + $upper_width) / 2.0}]
set pipe_offset  [expr {fmod($pair_low, $pipe_pitch)}]
if {$pipe_pitch - 2 * $upper_width - $pair_gap < $pair_gap} {
  error "pdn: M8 pitch $pipe_pitch over the pipes leaves under $pair_gap um between pairs"
}

# ============================================================================
# Via stacks
# ============================================================================

# A stack from M5 to M8 as one array leaves an M6 landing as tall as the M8
# strap, over the M6 maximum of 0.64 um. Its lower cuts are split into rows
# of their own on the M6 tracks. One column on an M7 track keeps the M7
# landing at the 32 nm that the M7 width rules allow.
set stack_cuts   {0.096 0.096}
set stack_split  {M6 0.128}
set stack_grid   {M6 M7}

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_gap \
    -pitch $upper_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $m9_gap \
    -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cuts -split_cuts $stack_split \
    -max_columns 1 -ongrid $stack_grid
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions
# ============================================================================

# Each pipe brings its own grid up to M5 straps. Over a pipe the M8 straps
# are this grid's own, and stacked vias join them to the pipe's M5 straps
# below and the core grid's M9 above. No top strap runs on M6 or M7 over a
# partition.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells ktex_pipe \
    -orient {R0 MX} -halo {0.216 0.216 0.216 0.216}
add_pdn_stripe -grid pipes -layer M8 -width $upper_width -spacing $pair_gap \
    -pitch $pipe_pitch -offset $pipe_offset
add_pdn_connect -grid pipes -layers {M5 M8} -cut_pitch $stack_cuts -split_cuts $stack_split \
    -max_columns 1 -ongrid $stack_grid
add_pdn_connect -grid pipes -layers {M8 M9} -cut_pitch {0.114 0.114}
