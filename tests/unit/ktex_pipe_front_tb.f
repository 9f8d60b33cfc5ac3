// ============================================================================
// ktex_pipe_front_tb.f : files of the pipe front and back end unit bench
// ============================================================================

rtl/ktex_pkg.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram_32x46.sv
rtl/ktex_clock_gate.sv
rtl/ktex_view_ram.sv
rtl/ktex_input_fifo.sv
rtl/ktex_view_table.sv
rtl/ktex_address_map.sv
rtl/ktex_clamp_siting.sv
rtl/ktex_bilinear.sv
rtl/ktex_matrix_regs.sv
rtl/ktex_colour_convert.sv
tests/unit/ktex_pipe_front_tb.sv
