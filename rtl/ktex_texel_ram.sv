// ============================================================================
// ktex_texel_ram.sv : texel bank, fabric-clock write, core-clock read
// ============================================================================

module ktex_texel_ram (
  input  logic        clk_fabric,
  input  logic        clk_core,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Access clock gates
  ktex_clock_gate u_write_gate (
    .clk         (clk_fabric),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ktex_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
