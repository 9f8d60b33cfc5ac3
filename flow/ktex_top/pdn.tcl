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

# Both nets' M8 straps cross the spine clear of its edges, so that the
# spine's M5 straps reach them.
set spine_y0     [::floorplan::get $revision spine_y0]
set core_y0      [expr {[$core yMin] / double($units)}]
set m8_offset    [expr {fmod(1.5 + $spine_y0 - $core_y0, $upper_pitch)}]
set upper_gap    [expr {$upper_pitch / 2.0 - $upper_width}]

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
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_gap \
    -pitch $upper_pitch -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.096 0.096}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions
# ============================================================================

# Each pipe brings its own grid up to M5 straps, and stacked vias join them
# to the top's M8. No top strap runs on M6 or M7 over a partition.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells ktex_pipe \
    -orient {R0 MX} -halo {0.216 0.216 0.216 0.216}
add_pdn_connect -grid pipes -layers {M5 M8} -cut_pitch {0.096 0.096}
