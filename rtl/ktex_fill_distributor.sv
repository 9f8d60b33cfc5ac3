// ============================================================================
// ktex_fill_distributor.sv : fill beat steering to the missing pipe
// ============================================================================

module ktex_fill_distributor
  import ktex_pkg::*;
#(
  parameter int ORDER_DEPTH = 96
) (
  input  logic                      clk_fabric,
  input  logic                      fabric_reset_n,

  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [FILL_WIDTH-1:0]     fill_data,

  input  logic                      order_push,
  input  logic [$clog2(PIPES)-1:0]  order_pipe,
  output logic                      order_room,

  output logic [PIPES-1:0]          pfill_valid,
  output logic [FILL_WIDTH-1:0]     pfill_data
);

  localparam int INDEX_WIDTH = $clog2(PIPES);

  logic                   beat_valid;
  logic [FILL_WIDTH-1:0]  beat_data;
  logic                   steer;
  logic                   second_beat;
  logic                   line_done;
  logic                   order_ready;
  logic [INDEX_WIDTH-1:0] head_pipe;

  // ==========================================================================
  // Miss order queue
  // ==========================================================================

  // Room means two free entries, because the arbiter's push lands a cycle
  // after its check.
  ktex_fifo #(
    .WIDTH (INDEX_WIDTH),
    .DEPTH (ORDER_DEPTH),
    .ROOM  (2)
  ) u_order (
    .clk            (clk_fabric),
    .rst_n          (fabric_reset_n),
    .push           (order_push),
    .push_data      (order_pipe),
    .pop            (line_done),
    .head_data      (head_pipe),
    .not_empty      (order_ready),
    .not_empty_next (),
    .room           (order_room)
  );

  // ==========================================================================
  // Fill input register
  // ==========================================================================

  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      fill_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
      beat_valid <= fill_valid & fill_ready;
    end
  end

  always_ff @(posedge clk_fabric) begin
    beat_data <= fill_data;
  end

  // ==========================================================================
  // Beat steering
  // ==========================================================================

  // A beat with no miss outstanding is taken and dropped.
  assign steer     = beat_valid & order_ready;
  assign line_done = steer & second_beat;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      second_beat <= 1'b0;
      pfill_valid <= '0;
    end else begin
      if (steer) begin
        second_beat <= ~second_beat;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pfill_valid[pipe] <= steer & (head_pipe == INDEX_WIDTH'(pipe));
      end
    end
  end

  // Shared fill bus along the spine, qualified by each pipe's pfill_valid
  always_ff @(posedge clk_fabric) begin
    pfill_data <= beat_data;
  end

endmodule
