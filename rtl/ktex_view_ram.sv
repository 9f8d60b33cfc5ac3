// ============================================================================
// ktex_view_ram.sv : single-port view-table memory
// ============================================================================

module ktex_view_ram (
  input  logic        clk_core,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  addr,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic ram_clk;

  ktex_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_32x46 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
