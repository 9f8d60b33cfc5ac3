// ============================================================================
// bench.f : bench files, read after the design files
// ============================================================================

tb/ktex_ref_pkg.sv
tb/ktex_tb.sv
