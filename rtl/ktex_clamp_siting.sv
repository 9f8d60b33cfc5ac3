// ============================================================================
// ktex_clamp_siting.sv : clamped footprints in frame coordinates
// ============================================================================

module ktex_clamp_siting
  import ktex_pkg::*;
(
  input  logic                     clk,
  input  logic                     stage_clk,
  input  logic                     rst_n,
  input  logic                     advance,

  input  logic                     map_valid,
  input  logic [2:0]               map_op,
  input  logic [1:0]               map_context,
  input  logic [2:0]               map_view,
  input  logic [63:0]              map_payload,
  input  logic [POS_WIDTH-1:0]     map_origin    [2],
  input  logic [POS_WIDTH-1:0]     map_size      [2],
  input  logic [POS_WIDTH-1:0]     map_size_last [2],
  input  logic [POS_WIDTH-2:0]     map_half_last [2],
  input  logic                     map_siting    [2],
  input  logic [COORD_WIDTH+POS_WIDTH-SUBTEXEL_BITS-1:0] map_position [PIXELS_PER_PIPE][2],

  output logic                     fp_valid,
  output logic [2:0]               fp_op,
  output logic [1:0]               fp_context,
  output logic [2:0]               fp_view,
  output logic [63:0]              fp_payload,
  output footprint_t               fp_luma       [PIXELS_PER_PIPE],
  output footprint_t               fp_chroma     [PIXELS_PER_PIPE]
);

  localparam int XF_WIDTH = COORD_WIDTH + POS_WIDTH - SUBTEXEL_BITS;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
    end else if (advance) begin
      fp_valid <= map_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    fp_op      <= map_op;
    fp_context <= map_context;
    fp_view    <= map_view;
    fp_payload <= map_payload;
  end

  // ==========================================================================
  // Texels a and b of each lane and axis
  // ==========================================================================

  for (genvar lane = 0; lane < PIXELS_PER_PIPE; lane++) begin : g_lane

    logic [POS_WIDTH-1:0]     luma_a          [2];
    logic [POS_WIDTH-1:0]     luma_b          [2];
    logic [SUBTEXEL_BITS-1:0] luma_fraction   [2];
    logic [POS_WIDTH-2:0]     chroma_a        [2];
    logic [POS_WIDTH-2:0]     chroma_b        [2];
    logic [SUBTEXEL_BITS-1:0] chroma_fraction [2];
    logic [POS_WIDTH-2:0]     chroma_xa;
    logic [POS_WIDTH-2:0]     chroma_xb;
    logic [POS_WIDTH-2:0]     chroma_ya;
    logic [POS_WIDTH-2:0]     chroma_yb;
    logic [SUBTEXEL_BITS-1:0] chroma_fx;
    logic [SUBTEXEL_BITS-1:0] chroma_fy;

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis

      logic [XF_WIDTH-1:0]  position;
      logic [POS_WIDTH-1:0] luma_cell;
      logic                 luma_a_down;
      logic                 luma_b_up;
      logic [POS_WIDTH-2:0] chroma_origin;
      logic [POS_WIDTH-2:0] chroma_cell;
      logic [POS_WIDTH-2:0] chroma_size;
      logic [1:0]           chroma_quarter;
      logic                 chroma_borrow;
      logic                 chroma_at_size;
      logic                 chroma_edge;
      logic                 chroma_a_down;
      logic                 chroma_b_down;
      logic                 chroma_b_up;

      assign position = map_position[lane][axis];

      // Luma cell and clamp steps
      // XF stays below 256 times the size, so x0 lies between -1 and size - 1
      // and only the lower clamp of a and the upper clamp of b can act.
      assign luma_cell           = position[XF_WIDTH-1:SUBTEXEL_BITS];
      assign luma_fraction[axis] = {!position[7], position[6:0]};
      assign luma_a_down         = !position[7] && (luma_cell != '0);
      assign luma_b_up           = position[7] && (luma_cell != map_size_last[axis]);

      // Chroma cell, siting and clamp steps
      // The chroma cell lies between 0 and size / 2. Only an odd size lets it
      // reach size / 2, where both texels step back by one.
      assign chroma_origin         = map_origin[axis][POS_WIDTH-1:1];
      assign chroma_cell           = position[XF_WIDTH-1:SUBTEXEL_BITS+1];
      assign chroma_size           = map_size[axis][POS_WIDTH-1:1];
      assign chroma_quarter        = position[8:7] + (map_siting[axis] ? 2'd2 : 2'd3);
      assign chroma_fraction[axis] = {chroma_quarter, position[6:1]};
      assign chroma_borrow         = map_siting[axis] ? !position[8] : (position[8:7] == 2'd0);
      assign chroma_at_size        = chroma_cell == chroma_size;
      assign chroma_edge           = chroma_at_size && (chroma_size != '0);
      assign chroma_a_down         = chroma_edge || (!chroma_at_size && chroma_borrow && (chroma_cell != '0));
      assign chroma_b_down         = chroma_edge;
      assign chroma_b_up           = !chroma_at_size && !chroma_borrow && (chroma_cell != map_half_last[axis]);

      // Frame positions, wrapping at the frame size of each plane
      assign luma_a[axis]   = map_origin[axis] + luma_cell - POS_WIDTH'(luma_a_down);
      assign luma_b[axis]   = map_origin[axis] + luma_cell + POS_WIDTH'(luma_b_up);
      assign chroma_a[axis] = chroma_origin + chroma_cell - (POS_WIDTH-1)'(chroma_a_down);
      assign chroma_b[axis] = chroma_origin + chroma_cell + (POS_WIDTH-1)'(chroma_b_up)
                              - (POS_WIDTH-1)'(chroma_b_down);

    end

    always_ff @(posedge stage_clk) begin
      fp_luma[lane].xa <= luma_a[0];
      fp_luma[lane].xb <= luma_b[0];
      fp_luma[lane].ya <= luma_a[1];
      fp_luma[lane].yb <= luma_b[1];
      fp_luma[lane].fx <= luma_fraction[0];
      fp_luma[lane].fy <= luma_fraction[1];

      chroma_xa        <= chroma_a[0];
      chroma_xb        <= chroma_b[0];
      chroma_ya        <= chroma_a[1];
      chroma_yb        <= chroma_b[1];
      chroma_fx        <= chroma_fraction[0];
      chroma_fy        <= chroma_fraction[1];
    end

    // Chroma positions are 12 bits wide
    assign fp_chroma[lane] = '{
      xa: {1'b0, chroma_xa},
      xb: {1'b0, chroma_xb},
      ya: {1'b0, chroma_ya},
      yb: {1'b0, chroma_yb},
      fx: chroma_fx,
      fy: chroma_fy
    };

  end

endmodule
