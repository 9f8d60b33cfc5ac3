// ============================================================================
// ktex_reset_sync.sv : reset pin synchronizer with scan bypass
// ============================================================================

module ktex_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_n;

  ktex_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (synced_n)
  );

  // Scan mode holds the domain out of reset, so the chains shift and capture.
  assign rst_n = synced_n | scan_mode;

endmodule
