// ============================================================================
// ktex_bilinear.sv : bilinear filter of luma and both chroma channels
// ============================================================================

module ktex_bilinear
  import ktex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tx_valid,
  input  logic [2:0]             tx_op,
  input  logic                   tx_last,
  input  texels_t                tx_luma        [PIXELS_PER_PIPE],
  input  texels_t                tx_cb          [PIXELS_PER_PIPE],
  input  texels_t                tx_cr          [PIXELS_PER_PIPE],

  output logic                   filter_valid,
  output logic                   filter_last,
  output logic [SAMPLE_BITS-1:0] filter_luma    [PIXELS_PER_PIPE],
  output logic [SAMPLE_BITS-1:0] filter_cb      [PIXELS_PER_PIPE],
  output logic [SAMPLE_BITS-1:0] filter_cr      [PIXELS_PER_PIPE]
);

  localparam int ROW_WIDTH = SAMPLE_BITS + SUBTEXEL_BITS;
  localparam int SUM_WIDTH = ROW_WIDTH + SUBTEXEL_BITS;
  localparam int ROUNDING  = 1 << (2 * SUBTEXEL_BITS - 1);

  logic                   row_valid;
  logic                   row_last;
  logic [SAMPLE_BITS-1:0] channel_out [PIXELS_PER_PIPE][3];

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid    <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      row_valid    <= tx_valid && (tx_op == TOKEN_SAMPLE);
      filter_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_last    <= tx_last;
    filter_last <= row_last;
  end

  // ==========================================================================
  // Channels 0 Y, 1 Cb, 2 Cr
  // ==========================================================================

  // Each weighted pair a * (256 - f) + b * f is built as a + sum over the
  // fraction bits j of (f[j] ? b : a) << j, since 256 - f = ~f + 1. Every
  // row is then a plain select, with no subtraction ahead of the adder tree.
  for (genvar lane = 0; lane < PIXELS_PER_PIPE; lane++) begin : g_lane

    texels_t channel_in [3];

    assign channel_in[0] = tx_luma[lane];
    assign channel_in[1] = tx_cb[lane];
    assign channel_in[2] = tx_cr[lane];

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel

      texels_t                   texels;
      logic [ROW_WIDTH-1:0]      top_sum;
      logic [ROW_WIDTH-1:0]      bottom_sum;
      logic [ROW_WIDTH-1:0]      top;
      logic [ROW_WIDTH-1:0]      bottom;
      logic [SUBTEXEL_BITS-1:0]  down;
      logic [SUM_WIDTH-1:0]      sum;

      assign texels = channel_in[channel];

      // Rows
      always_comb begin
        top_sum    = ROW_WIDTH'(texels.t00);
        bottom_sum = ROW_WIDTH'(texels.t01);
        for (int j = 0; j < SUBTEXEL_BITS; j++) begin
          top_sum    = top_sum    + (ROW_WIDTH'(texels.fx[j] ? texels.t10 : texels.t00) << j);
          bottom_sum = bottom_sum + (ROW_WIDTH'(texels.fx[j] ? texels.t11 : texels.t01) << j);
        end
      end

      always_ff @(posedge clk) begin
        top    <= top_sum;
        bottom <= bottom_sum;
        down   <= texels.fy;
      end

      // Column and rounding
      always_comb begin
        sum = SUM_WIDTH'(top) + SUM_WIDTH'(ROUNDING);
        for (int j = 0; j < SUBTEXEL_BITS; j++) begin
          sum = sum + (SUM_WIDTH'(down[j] ? bottom : top) << j);
        end
      end

      always_ff @(posedge clk) begin
        channel_out[lane][channel] <= SAMPLE_BITS'(sum >> (2 * SUBTEXEL_BITS));
      end

    end

    assign filter_luma[lane] = channel_out[lane][0];
    assign filter_cb[lane]   = channel_out[lane][1];
    assign filter_cr[lane]   = channel_out[lane][2];

  end

endmodule
