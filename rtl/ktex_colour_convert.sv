// ============================================================================
// ktex_colour_convert.sv : YCbCr to RGB matrix and result word
// ============================================================================

module ktex_colour_convert
  import ktex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   tx_valid,
  input  logic [2:0]             tx_op,
  input  logic [1:0]             tx_context,
  input  logic [63:0]            tx_payload,

  input  logic                   filter_valid,
  input  logic                   filter_last,
  input  logic [SAMPLE_BITS-1:0] filter_luma    [PIXELS_PER_PIPE],
  input  logic [SAMPLE_BITS-1:0] filter_cb      [PIXELS_PER_PIPE],
  input  logic [SAMPLE_BITS-1:0] filter_cr      [PIXELS_PER_PIPE],

  output logic                   pres_valid,
  output logic [PRES_WIDTH-1:0]  pres_data
);

  localparam int ACC_WIDTH  = COEF_WIDTH + SAMPLE_BITS + 2;
  localparam int HALF_WIDTH = COEF_WIDTH + SAMPLE_BITS + 1;
  localparam int ROUNDING   = 1 << (COEF_FRACTION - 1);
  localparam int CODE_MAX   = (1 << SAMPLE_BITS) - 1;
  localparam int CODE_SHIFT = 16 - SAMPLE_BITS;

  logic                   row_write;
  logic [1:0]             row_index;
  logic [1:0]             select_context;
  logic [63:0]            context_rows [3];
  logic [63:0]            matrix       [3];
  logic                   sum_valid;
  logic                   sum_last;
  logic [PIXEL_WIDTH-1:0] pixel        [PIXELS_PER_PIPE];

  // ==========================================================================
  // Matrix rows
  // ==========================================================================

  // A sample picks its matrix one cycle after it leaves the line store, while
  // a row token writes in its own cycle there. The sample ahead of a row thus
  // reads the old row and the sample behind it the new one.
  assign row_write = tx_valid && (tx_op >= TOKEN_MATRIX_R) && (tx_op <= TOKEN_MATRIX_B);
  assign row_index = 2'(tx_op - TOKEN_MATRIX_R);

  ktex_matrix_regs u_matrix_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (row_write),
    .write_context (tx_context),
    .write_row     (row_index),
    .write_data    (tx_payload),
    .read_context  (select_context),
    .read_rows     (context_rows)
  );

  always_ff @(posedge clk) begin
    select_context <= tx_context;
    matrix         <= context_rows;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= filter_last;
  end

  // ==========================================================================
  // Conversion, outputs 0 R, 1 G, 2 B
  // ==========================================================================

  for (genvar lane = 0; lane < PIXELS_PER_PIPE; lane++) begin : g_lane

    logic signed [SAMPLE_BITS:0] input_code [3];
    logic        [15:0]          container  [3];

    assign input_code[0] = signed'({1'b0, filter_luma[lane]});
    assign input_code[1] = signed'({1'b0, filter_cb[lane]});
    assign input_code[2] = signed'({1'b0, filter_cr[lane]});

    for (genvar colour = 0; colour < 3; colour++) begin : g_colour

      logic signed [COEF_WIDTH-1:0]  coefficient [3];
      logic signed [COEF_WIDTH-1:0]  offset;
      logic signed [HALF_WIDTH-1:0]  luma_cb_sum;
      logic signed [HALF_WIDTH-1:0]  cr_offset_sum;
      logic signed [ACC_WIDTH-1:0]   accumulator;
      logic        [SAMPLE_BITS-1:0] code;

      assign coefficient[0] = signed'(matrix[colour][15:0]);
      assign coefficient[1] = signed'(matrix[colour][31:16]);
      assign coefficient[2] = signed'(matrix[colour][47:32]);
      assign offset         = signed'(matrix[colour][63:48]);

      // Products, Y and Cb in one sum, Cr, offset and rounding in the other
      always_ff @(posedge clk) begin
        luma_cb_sum   <= HALF_WIDTH'(coefficient[0] * input_code[0])
                       + HALF_WIDTH'(coefficient[1] * input_code[1]);
        cr_offset_sum <= HALF_WIDTH'(coefficient[2] * input_code[2])
                       + (HALF_WIDTH'(offset) <<< 8)
                       + HALF_WIDTH'(ROUNDING);
      end

      // Sum and clamp to 0 and 1023
      assign accumulator = ACC_WIDTH'(luma_cb_sum) + ACC_WIDTH'(cr_offset_sum);

      always_comb begin
        if (accumulator[ACC_WIDTH-1]) begin
          code = '0;
        end else if (accumulator[ACC_WIDTH-2:COEF_FRACTION+SAMPLE_BITS] != '0) begin
          code = SAMPLE_BITS'(CODE_MAX);
        end else begin
          code = accumulator[COEF_FRACTION +: SAMPLE_BITS];
        end
      end

      assign container[colour] = {code, CODE_SHIFT'(0)};

    end

    assign pixel[lane] = {container[2], container[1], container[0]};

  end

  // ==========================================================================
  // Result word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pres_valid <= 1'b0;
    end else begin
      pres_valid <= sum_valid && sum_last;
    end
  end

  if (PIXELS_PER_PIPE == 1) begin : g_two_passes

    // The first pass fills pixel 0 and waits for the second
    always_ff @(posedge clk) begin
      if (sum_valid && !sum_last) begin
        pres_data[PIXEL_WIDTH-1:0] <= pixel[0];
      end
      if (sum_valid && sum_last) begin
        pres_data[PRES_WIDTH-1:PIXEL_WIDTH] <= pixel[0];
      end
    end

  end else begin : g_one_pass

    always_ff @(posedge clk) begin
      pres_data <= {pixel[1], pixel[0]};
    end

  end

endmodule
