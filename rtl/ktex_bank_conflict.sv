// ============================================================================
// ktex_bank_conflict.sv : bank conflict check of one plane
// ============================================================================

module ktex_bank_conflict
  import ktex_pkg::*;
#(
  parameter bit CHROMA = 1'b0
) (
  input  footprint_t footprint [PIXELS_PER_PIPE],
  output logic       conflict
);

  localparam int TILE_X_SHIFT = CHROMA ? 2 : 3;
  localparam int PAIRS        = PIXELS_PER_PIPE * (PIXELS_PER_PIPE - 1) / 2;

  // Only tile x[2:0], tile y[2:0] and y[1] can differ between the words of two pixels.
  // The slot hash is common to the pixels of a token and drops out.
  logic [1:0][PIXELS_PER_PIPE-1:0][2:0] column_key;
  logic [1:0][PIXELS_PER_PIPE-1:0][3:0] row_key;
  logic [1:0][PIXELS_PER_PIPE-1:0]      column_used;
  logic [1:0][PIXELS_PER_PIPE-1:0]      row_used;

  for (genvar pixel = 0; pixel < PIXELS_PER_PIPE; pixel++) begin : g_pixel
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic [12:0] x;
      logic [12:0] y;

      assign x = (footprint[pixel].xa[0] == parity) ? footprint[pixel].xa : footprint[pixel].xb;
      assign y = (footprint[pixel].ya[0] == parity) ? footprint[pixel].ya : footprint[pixel].yb;

      assign column_key[parity][pixel]  = x[TILE_X_SHIFT +: 3];
      assign row_key[parity][pixel]     = y[4:1];
      assign column_used[parity][pixel] = (footprint[pixel].xa[0] == parity) || (footprint[pixel].xb[0] == parity);
      assign row_used[parity][pixel]    = (footprint[pixel].ya[0] == parity) || (footprint[pixel].yb[0] == parity);
    end
  end

  if (PAIRS == 0) begin : g_single
    assign conflict = 1'b0;
  end else begin : g_pairs
    logic [PAIRS-1:0][3:0] bank_conflict;

    for (genvar first = 0; first < PIXELS_PER_PIPE; first++) begin : g_first
      for (genvar second = first + 1; second < PIXELS_PER_PIPE; second++) begin : g_second
        localparam int PAIR = first * PIXELS_PER_PIPE - first * (first + 1) / 2 + second - first - 1;

        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
          localparam int BANK_X = bank % 2;
          localparam int BANK_Y = bank / 2;

          assign bank_conflict[PAIR][bank] =
            column_used[BANK_X][first] && column_used[BANK_X][second] &&
            row_used[BANK_Y][first]    && row_used[BANK_Y][second]    &&
            ((column_key[BANK_X][first] != column_key[BANK_X][second]) ||
             (row_key[BANK_Y][first]    != row_key[BANK_Y][second]));
        end
      end
    end

    assign conflict = |bank_conflict;
  end

endmodule
