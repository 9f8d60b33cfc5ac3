# ============================================================================
# ktex_derates.tcl : on-chip variation of both levels
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The texel and view SRAMs have a typical view alone, so their own delays
# carry twice the cell derate at every corner.
set sram_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_32x46}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}
