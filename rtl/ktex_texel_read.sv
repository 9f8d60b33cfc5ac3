// ============================================================================
// ktex_texel_read.sv : texel codes from the bank words, and the texel output
// ============================================================================

module ktex_texel_read
  import ktex_pkg::*;
(
  input  logic                                      clk_core,
  input  logic                                      rst_core_n,

  // Read data of the eight texel banks, luma first
  input  logic [7:0][BANK_DATA_WIDTH-1:0]           read_data,

  // Pass whose words the banks returned last cycle
  input  logic                                      pass_valid,
  input  logic [2:0]                                pass_op,
  input  logic [1:0]                                pass_context,
  input  logic                                      pass_last,
  input  logic                                      pass_final,
  input  logic [PIXELS_PER_PIPE-1:0]                pass_lanes,
  input  logic [63:0]                               pass_payload,
  input  logic [PIXELS_PER_PIPE-1:0][7:0]           luma_select,
  input  logic [PIXELS_PER_PIPE-1:0][15:0]          luma_fraction,
  input  logic [PIXELS_PER_PIPE-1:0][5:0]           chroma_select,
  input  logic [PIXELS_PER_PIPE-1:0][15:0]          chroma_fraction,

  // Texels to the filter
  output logic                                      tx_valid,
  output logic [2:0]                                tx_op,
  output logic [1:0]                                tx_context,
  output logic [63:0]                               tx_payload,
  output logic                                      tx_last,
  output texels_t                                   tx_luma [PIXELS_PER_PIPE],
  output texels_t                                   tx_cb   [PIXELS_PER_PIPE],
  output texels_t                                   tx_cr   [PIXELS_PER_PIPE]
);

  localparam int P = PIXELS_PER_PIPE;

  // ==========================================================================
  // Code capture
  // ==========================================================================

  // The bank outputs arrive late in the cycle. They are captured without logic, and
  // only the code bits of each lane are kept.
  logic [3:0][3:0][SAMPLE_BITS-1:0] luma_code;
  logic [3:0][1:0][SAMPLE_BITS-1:0] cb_code;
  logic [3:0][1:0][SAMPLE_BITS-1:0] cr_code;

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        luma_code[bank][lane] <= read_data[bank][16 * lane + 6 +: SAMPLE_BITS];
      end
      for (int lane = 0; lane < 2; lane++) begin
        cb_code[bank][lane] <= read_data[4 + bank][32 * lane + 6  +: SAMPLE_BITS];
        cr_code[bank][lane] <= read_data[4 + bank][32 * lane + 22 +: SAMPLE_BITS];
      end
    end
  end

  // ==========================================================================
  // Texel selection
  // ==========================================================================

  texels_t luma_texels [P];
  texels_t cb_texels   [P];
  texels_t cr_texels   [P];

  always_comb begin
    for (int pixel = 0; pixel < P; pixel++) begin
      logic [2:0] xa;
      logic [2:0] xb;
      logic       ya;
      logic       yb;
      logic [1:0] cxa;
      logic [1:0] cxb;
      logic       cya;
      logic       cyb;

      {xa, xb, ya, yb}     = luma_select[pixel];
      {cxa, cxb, cya, cyb} = chroma_select[pixel];

      // Bank 2 y[0] + x[0], lane x[2:1] for luma and x[1] for chroma
      luma_texels[pixel].t00 = luma_code[{ya, xa[0]}][xa[2:1]];
      luma_texels[pixel].t10 = luma_code[{ya, xb[0]}][xb[2:1]];
      luma_texels[pixel].t01 = luma_code[{yb, xa[0]}][xa[2:1]];
      luma_texels[pixel].t11 = luma_code[{yb, xb[0]}][xb[2:1]];
      {luma_texels[pixel].fx, luma_texels[pixel].fy} = luma_fraction[pixel];

      cb_texels[pixel].t00 = cb_code[{cya, cxa[0]}][cxa[1]];
      cb_texels[pixel].t10 = cb_code[{cya, cxb[0]}][cxb[1]];
      cb_texels[pixel].t01 = cb_code[{cyb, cxa[0]}][cxa[1]];
      cb_texels[pixel].t11 = cb_code[{cyb, cxb[0]}][cxb[1]];
      {cb_texels[pixel].fx, cb_texels[pixel].fy} = chroma_fraction[pixel];

      cr_texels[pixel].t00 = cr_code[{cya, cxa[0]}][cxa[1]];
      cr_texels[pixel].t10 = cr_code[{cya, cxb[0]}][cxb[1]];
      cr_texels[pixel].t01 = cr_code[{cyb, cxa[0]}][cxa[1]];
      cr_texels[pixel].t11 = cr_code[{cyb, cxb[0]}][cxb[1]];
      {cr_texels[pixel].fx, cr_texels[pixel].fy} = chroma_fraction[pixel];
    end
  end

  // ==========================================================================
  // Texel output
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= pass_valid && pass_final;
    end
  end

  always_ff @(posedge clk_core) begin
    tx_op      <= pass_op;
    tx_context <= pass_context;
    tx_last    <= pass_last;
    tx_payload <= pass_payload;
  end

  // The first pass of a split token leaves its lanes here for the second.
  for (genvar pixel = 0; pixel < P; pixel++) begin : g_lane
    always_ff @(posedge clk_core) begin
      if (pass_valid && (pass_op == TOKEN_SAMPLE) && pass_lanes[pixel]) begin
        tx_luma[pixel] <= luma_texels[pixel];
        tx_cb[pixel]   <= cb_texels[pixel];
        tx_cr[pixel]   <= cr_texels[pixel];
      end
    end
  end

endmodule
