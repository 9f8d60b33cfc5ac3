// ============================================================================
// ktex_line_store_tb.f : files of the line store unit bench
// ============================================================================

models/ICGx1_ASAP7_75t_R.sv
models/fakeregfile_128x64.sv
rtl/ktex_pkg.sv
rtl/ktex_sync.sv
rtl/ktex_clock_gate.sv
rtl/ktex_texel_ram.sv
rtl/ktex_bank_mapper.sv
rtl/ktex_bank_conflict.sv
rtl/ktex_tag_array.sv
rtl/ktex_tag_stage.sv
rtl/ktex_wait_queue.sv
rtl/ktex_miss_queue.sv
rtl/ktex_fill_writer.sv
rtl/ktex_domain_handshake.sv
rtl/ktex_texel_read.sv
rtl/ktex_line_store.sv
tests/unit/ktex_line_store_tb.sv
