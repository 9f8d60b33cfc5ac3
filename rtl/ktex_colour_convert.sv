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

  localparam int PRODUCT_WIDTH = COEF_WIDTH + SAMPLE_BITS;
  localparam int OFFSET_WIDTH  = COEF_WIDTH + 1;
  localparam int ACC_WIDTH     = PRODUCT_WIDTH + 2;
  localparam int ROUNDING      = 1 << (COEF_FRACTION - 1);
  localparam int OFFSET_SHIFT  = COEF_FRACTION - OFFSET_FRACTION;
  localparam int CODE_MAX      = (1 << SAMPLE_BITS) - 1;
  localparam int CODE_SHIFT    = 16 - SAMPLE_BITS;

  logic                           row_write;
  logic [1:0]                     row_index;
  logic [1:0]                     select_context;
  logic [63:0]                    context_rows  [3];
  logic [63:0]                    matrix        [3];
  logic signed [OFFSET_WIDTH-1:0] offset_term   [3];
  logic                           product_valid;
  logic                           product_last;
  logic [PIXEL_WIDTH-1:0]         pixel         [PIXELS_PER_PIPE];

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
      product_valid <= 1'b0;
    end else begin
      product_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= filter_last;
  end

  // ==========================================================================
  // Offsets with rounding
  // ==========================================================================

  // Add the rounding to the offset a stage early, as o(r) * 256 + 2048
  // equals (o(r) + 8) * 256. The final sum then takes no constant.
  for (genvar colour = 0; colour < 3; colour++) begin : g_offset

    always_ff @(posedge clk) begin
      offset_term[colour] <= OFFSET_WIDTH'(signed'(matrix[colour][63:48]))
                           + OFFSET_WIDTH'(ROUNDING >> OFFSET_SHIFT);
    end

  end

  // ==========================================================================
  // Conversion, outputs 0 R, 1 G, 2 B
  // ==========================================================================

  for (genvar lane = 0; lane < PIXELS_PER_PIPE; lane++) begin : g_lane

    logic [SAMPLE_BITS-1:0] input_code [3];
    logic [15:0]            container  [3];

    assign input_code[0] = filter_luma[lane];
    assign input_code[1] = filter_cb[lane];
    assign input_code[2] = filter_cr[lane];

    for (genvar colour = 0; colour < 3; colour++) begin : g_colour

      logic signed [PRODUCT_WIDTH-1:0] product [3];
      logic signed [ACC_WIDTH-1:0]     accumulator;
      logic        [SAMPLE_BITS-1:0]   code;

      // Products, one per input
      for (genvar column = 0; column < 3; column++) begin : g_column

        logic signed [COEF_WIDTH-1:0] coefficient;

        assign coefficient = signed'(matrix[colour][COEF_WIDTH * column +: COEF_WIDTH]);

        always_ff @(posedge clk) begin
          product[column] <= coefficient * signed'({1'b0, input_code[column]});
        end

      end

      // Sum of products and offset
      always_comb begin
        accumulator = ACC_WIDTH'(offset_term[colour]) <<< OFFSET_SHIFT;
        for (int column = 0; column < 3; column++) begin
          accumulator = accumulator + ACC_WIDTH'(product[column]);
        end
      end

      // Clamp to 0 and 1023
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
      pres_valid <= product_valid && product_last;
    end
  end

  if (PIXELS_PER_PIPE == 1) begin : g_two_passes

    // The first pass fills pixel 0 and waits for the second
    always_ff @(posedge clk) begin
      if (product_valid && !product_last) begin
        pres_data[PIXEL_WIDTH-1:0] <= pixel[0];
      end
      if (product_valid && product_last) begin
        pres_data[PRES_WIDTH-1:PIXEL_WIDTH] <= pixel[0];
      end
    end

  end else begin : g_one_pass

    always_ff @(posedge clk) begin
      pres_data <= {pixel[1], pixel[0]};
    end

  end

endmodule
