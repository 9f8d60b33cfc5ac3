// ============================================================================
// ktex_packet_decoder.sv : request word to pipe tokens
// ============================================================================

module ktex_packet_decoder
  import ktex_pkg::*;
(
  input  logic [REQ_WIDTH-1:0]                word,
  input  logic [PIPES-1:0]                    word_config,
  input  logic [1:0]                          token_index,

  output logic [PIPES-1:0][TOKEN_WIDTH-1:0]   tokens,
  output logic [3*QUAD_TAG_WIDTH-1:0]         quad_tags
);

  localparam int PAYLOAD_WIDTH    = TOKEN_VIEW_LSB;
  localparam int PAIR_WIDTH       = PIXELS_PER_PIPE * 2 * COORD_WIDTH;
  localparam int ROW_WIDTH        = 3 * COEF_WIDTH;
  localparam int OFFSET_LSB       = 9 * COEF_WIDTH;
  localparam int CHROMA_BASE_LSB  = LINE_ADDR_WIDTH;
  localparam int PITCH_LSB        = 2 * LINE_ADDR_WIDTH;

  cfg_op_t                        config_op;
  logic [CONTEXT_WIDTH-1:0]       config_context;
  logic [VIEW_WIDTH-1:0]          config_view;
  token_op_t                      config_token_op;
  logic [PAYLOAD_WIDTH-1:0]       config_payload;
  logic [ROW_WIDTH-1:0]           matrix_row;
  logic [COEF_WIDTH-1:0]          matrix_offset;
  logic [TOKEN_WIDTH-1:0]         config_token;

  // ==========================================================================
  // Configuration header
  // ==========================================================================

  assign config_op      = cfg_op_t'(word[CFG_OP_LSB +: 2]);
  assign config_context = word[CFG_CONTEXT_LSB +: CONTEXT_WIDTH];
  assign config_view    = word[CFG_VIEW_LSB +: VIEW_WIDTH];

  // ==========================================================================
  // Configuration payload
  // ==========================================================================

  always_comb begin
    case (token_index)
      2'd1: begin
        matrix_row    = word[ROW_WIDTH +: ROW_WIDTH];
        matrix_offset = word[OFFSET_LSB + COEF_WIDTH +: COEF_WIDTH];
      end
      2'd2: begin
        matrix_row    = word[2 * ROW_WIDTH +: ROW_WIDTH];
        matrix_offset = word[OFFSET_LSB + 2 * COEF_WIDTH +: COEF_WIDTH];
      end
      default: begin
        matrix_row    = word[0 +: ROW_WIDTH];
        matrix_offset = word[OFFSET_LSB +: COEF_WIDTH];
      end
    endcase
  end

  // Op 3 keeps the unused op. The distributor issues no token for it.
  always_comb begin
    config_token_op = TOKEN_UNUSED;
    config_payload  = '0;
    case (config_op)
      CFG_VIEW_ENTRY: begin
        config_token_op = TOKEN_VIEW_ENTRY;
        config_payload  = PAYLOAD_WIDTH'(word[0 +: $bits(view_entry_t)]);
      end
      CFG_MATRIX: begin
        config_token_op = token_op_t'(TOKEN_MATRIX_R + 3'(token_index));
        config_payload  = {matrix_offset, matrix_row};
      end
      CFG_IMAGE_BASE: begin
        if (token_index[0]) begin
          config_token_op = TOKEN_CHROMA_BASE;
          config_payload  = PAYLOAD_WIDTH'(word[CHROMA_BASE_LSB +: LINE_ADDR_WIDTH]);
        end else begin
          config_token_op = TOKEN_LUMA_BASE;
          config_payload  = PAYLOAD_WIDTH'({word[PITCH_LSB +: PITCH_LOG2_WIDTH],
                                            word[0 +: LINE_ADDR_WIDTH]});
        end
      end
      default: begin
        config_token_op = TOKEN_UNUSED;
      end
    endcase
  end

  assign config_token = {config_token_op, config_context, config_view, config_payload};

  // ==========================================================================
  // Sample tokens
  // ==========================================================================

  // Pixels 2k and 2k+1 for pipe k
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    localparam int QUAD_LSB = (pipe / 2) * QUAD_WIDTH;
    localparam int PAIR_LSB = QUAD_LSB + (pipe % 2) * PAIR_WIDTH;

    logic [TOKEN_WIDTH-1:0] sample_token;

    assign sample_token = {TOKEN_SAMPLE,
                           word[QUAD_LSB + QUAD_CONTEXT_LSB +: CONTEXT_WIDTH],
                           word[QUAD_LSB + QUAD_VIEW_LSB +: VIEW_WIDTH],
                           word[PAIR_LSB +: PAIR_WIDTH]};
    assign tokens[pipe] = word_config[pipe] ? config_token : sample_token;
  end

  // ==========================================================================
  // Quad tags
  // ==========================================================================

  for (genvar quad = 0; quad < 3; quad++) begin : g_tag
    assign quad_tags[quad * QUAD_TAG_WIDTH +: QUAD_TAG_WIDTH] =
        word[quad * QUAD_WIDTH + QUAD_TAG_LSB +: QUAD_TAG_WIDTH];
  end

endmodule
