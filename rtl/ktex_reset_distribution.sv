// ============================================================================
// ktex_reset_distribution.sv : reset synchronizers and pipe reset registers
// ============================================================================

module ktex_reset_distribution
  import ktex_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_fabric,
  input  logic             rst_core_n,
  input  logic             rst_fabric_n,
  input  logic             scan_mode,

  output logic             core_reset_n,
  output logic             fabric_reset_n,
  output logic [PIPES-1:0] pipe_core_reset_n,
  output logic [PIPES-1:0] pipe_fabric_reset_n
);

  // ==========================================================================
  // Pin synchronizers
  // ==========================================================================

  ktex_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  ktex_reset_sync u_fabric_sync (
    .clk       (clk_fabric),
    .rst_pin_n (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_n     (fabric_reset_n)
  );

  // ==========================================================================
  // Pipe reset registers
  // ==========================================================================

  // One register per pipe, placed at the pipe's port edge
  always_ff @(posedge clk_core) begin
    pipe_core_reset_n <= {PIPES{core_reset_n}};
  end

  always_ff @(posedge clk_fabric) begin
    pipe_fabric_reset_n <= {PIPES{fabric_reset_n}};
  end

endmodule
