// ============================================================================
// ktex_bank_mapper.sv : texel banks, words and lines of one plane
// ============================================================================

module ktex_bank_mapper
  import ktex_pkg::*;
#(
  parameter bit CHROMA    = 1'b0,
  parameter int TY_WIDTH  = CHROMA ? 10 : 11,
  parameter int TAG_WIDTH = TY_WIDTH + 9
) (
  input  logic [2:0]                                      view,
  input  logic [1:0]                                      token_context,
  input  logic [PIXELS_PER_PIPE-1:0]                      lanes,
  input  footprint_t                                      footprint [PIXELS_PER_PIPE],

  // Texel banks, indexed by bank then pixel
  output logic [3:0][PIXELS_PER_PIPE-1:0][6:0]            pixel_word,
  output logic [3:0][PIXELS_PER_PIPE-1:0]                 pixel_uses,

  // Lines, indexed by tag bank then pixel
  output logic [3:0][PIXELS_PER_PIPE-1:0]                 line_used,
  output logic [3:0][PIXELS_PER_PIPE-1:0][3:0]            line_index,
  output logic [3:0][PIXELS_PER_PIPE-1:0][9:0]            line_x,
  output logic [3:0][PIXELS_PER_PIPE-1:0][TY_WIDTH-1:0]   line_y,
  output logic [3:0][PIXELS_PER_PIPE-1:0][TAG_WIDTH-1:0]  line_tag,

  // Same line as a lower pixel in lane order
  output logic [3:0][PIXELS_PER_PIPE-1:0]                 line_shared
);

  localparam int TILE_X_SHIFT = CHROMA ? 2 : 3;

  logic [3:0] hash;

  assign hash = {view, 1'b0} ^ {2'b00, token_context};

  for (genvar pixel = 0; pixel < PIXELS_PER_PIPE; pixel++) begin : g_pixel

    logic [12:0]         xa;
    logic [12:0]         xb;
    logic [12:0]         ya;
    logic [12:0]         yb;
    logic [9:0]          tile_xa;
    logic [9:0]          tile_xb;
    logic [TY_WIDTH-1:0] tile_ya;
    logic [TY_WIDTH-1:0] tile_yb;

    // Chroma positions are 12 bits wide
    assign xa = CHROMA ? {1'b0, footprint[pixel].xa[11:0]} : footprint[pixel].xa;
    assign xb = CHROMA ? {1'b0, footprint[pixel].xb[11:0]} : footprint[pixel].xb;
    assign ya = CHROMA ? {1'b0, footprint[pixel].ya[11:0]} : footprint[pixel].ya;
    assign yb = CHROMA ? {1'b0, footprint[pixel].yb[11:0]} : footprint[pixel].yb;

    assign tile_xa = xa[TILE_X_SHIFT +: 10];
    assign tile_xb = xb[TILE_X_SHIFT +: 10];
    assign tile_ya = ya[2 +: TY_WIDTH];
    assign tile_yb = yb[2 +: TY_WIDTH];

    // Texel banks
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam bit BANK_X = 1'(bank % 2);
      localparam bit BANK_Y = 1'(bank / 2);

      logic [12:0]         x;
      logic [12:0]         y;
      logic [9:0]          tile_x;
      logic [TY_WIDTH-1:0] tile_y;

      assign x      = (xa[0] == BANK_X) ? xa : xb;
      assign y      = (ya[0] == BANK_Y) ? ya : yb;
      assign tile_x = x[TILE_X_SHIFT +: 10];
      assign tile_y = y[2 +: TY_WIDTH];

      assign pixel_word[bank][pixel] = {hash ^ {tile_y[2:1], tile_x[2:1]}, tile_y[0], tile_x[0], y[1]};
      assign pixel_uses[bank][pixel] = ((xa[0] == BANK_X) || (xb[0] == BANK_X)) &&
                                       ((ya[0] == BANK_Y) || (yb[0] == BANK_Y));
    end

    // Lines by tag bank
    for (genvar tag_bank = 0; tag_bank < 4; tag_bank++) begin : g_line
      localparam bit TILE_PARITY_X = 1'(tag_bank % 2);
      localparam bit TILE_PARITY_Y = 1'(tag_bank / 2);

      logic [9:0]          tile_x;
      logic [TY_WIDTH-1:0] tile_y;

      assign tile_x = (tile_xa[0] == TILE_PARITY_X) ? tile_xa : tile_xb;
      assign tile_y = (tile_ya[0] == TILE_PARITY_Y) ? tile_ya : tile_yb;

      assign line_used[tag_bank][pixel]  = ((tile_xa[0] == TILE_PARITY_X) || (tile_xb[0] == TILE_PARITY_X)) &&
                                           ((tile_ya[0] == TILE_PARITY_Y) || (tile_yb[0] == TILE_PARITY_Y));
      assign line_x[tag_bank][pixel]     = tile_x;
      assign line_y[tag_bank][pixel]     = tile_y;
      assign line_index[tag_bank][pixel] = hash ^ {tile_y[2:1], tile_x[2:1]};

      // Parity bits follow from the tag bank, and x[1] from the index and context.
      assign line_tag[tag_bank][pixel]   = {token_context, tile_x[9:2], tile_y[TY_WIDTH-1:1]};
    end

  end

  // Lines shared with a lower pixel of the lane order
  always_comb begin
    for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
      for (int pixel = 0; pixel < PIXELS_PER_PIPE; pixel++) begin
        line_shared[tag_bank][pixel] = 1'b0;
        for (int lower = 0; lower < pixel; lower++) begin
          line_shared[tag_bank][pixel] |= lanes[lower] && line_used[tag_bank][lower] &&
                                          (line_x[tag_bank][lower] == line_x[tag_bank][pixel]) &&
                                          (line_y[tag_bank][lower] == line_y[tag_bank][pixel]);
        end
      end
    end
  end

endmodule
