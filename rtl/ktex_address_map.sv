// ============================================================================
// ktex_address_map.sv : view scaling of each lane's coordinates
// ============================================================================

module ktex_address_map
  import ktex_pkg::*;
(
  input  logic                     clk,
  input  logic                     stage_clk,
  input  logic                     rst_n,
  input  logic                     advance,

  input  logic                     stage_valid,
  input  logic [2:0]               stage_op,
  input  logic [1:0]               stage_context,
  input  logic [2:0]               stage_view,
  input  logic [63:0]              stage_payload,
  input  view_entry_t              stage_entry,

  output logic                     map_valid,
  output logic [2:0]               map_op,
  output logic [1:0]               map_context,
  output logic [2:0]               map_view,
  output logic [63:0]              map_payload,
  output logic [POS_WIDTH-1:0]     map_origin    [2],
  output logic [POS_WIDTH-1:0]     map_size      [2],
  output logic [POS_WIDTH-1:0]     map_size_last [2],
  output logic [POS_WIDTH-2:0]     map_half_last [2],
  output logic                     map_siting    [2],
  output logic [COORD_WIDTH+POS_WIDTH-SUBTEXEL_BITS-1:0] map_position [PIXELS_PER_PIPE][2]
);

  localparam int PRODUCT_WIDTH = COORD_WIDTH + POS_WIDTH;
  localparam int XF_WIDTH      = PRODUCT_WIDTH - SUBTEXEL_BITS;

  logic                     scale_valid;
  logic [2:0]               scale_op;
  logic [1:0]               scale_context;
  logic [2:0]               scale_view;
  logic [63:0]              scale_payload;
  logic [POS_WIDTH-1:0]     scale_origin  [2];
  logic [POS_WIDTH-1:0]     scale_size    [2];
  logic                     scale_siting  [2];

  logic [POS_WIDTH-1:0]     entry_origin  [2];
  logic [POS_WIDTH-1:0]     entry_size    [2];
  logic                     entry_siting  [2];

  assign entry_origin[0] = stage_entry.origin_x;
  assign entry_origin[1] = stage_entry.origin_y;
  assign entry_size[0]   = stage_entry.width;
  assign entry_size[1]   = stage_entry.height;
  assign entry_siting[0] = stage_entry.siting_x;
  assign entry_siting[1] = stage_entry.siting_y;

  // ==========================================================================
  // Control and view fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      map_valid   <= 1'b0;
    end else if (advance) begin
      scale_valid <= stage_valid;
      map_valid   <= scale_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    scale_op      <= stage_op;
    scale_context <= stage_context;
    scale_view    <= stage_view;
    scale_payload <= stage_payload;
    scale_origin  <= entry_origin;
    scale_size    <= entry_size;
    scale_siting  <= entry_siting;

    map_op        <= scale_op;
    map_context   <= scale_context;
    map_view      <= scale_view;
    map_payload   <= scale_payload;
    map_origin    <= scale_origin;
    map_size      <= scale_size;
    map_siting    <= scale_siting;
    for (int axis = 0; axis < 2; axis++) begin
      map_size_last[axis] <= scale_size[axis] - 1'b1;
      map_half_last[axis] <= scale_size[axis][POS_WIDTH-1:1] - 1'b1;
    end
  end

  // ==========================================================================
  // Positions, axis 0 across and axis 1 down
  // ==========================================================================

  // The view memory answers late in the first cycle, so that cycle only
  // registers the entry and the whole product falls in the second.
  for (genvar lane = 0; lane < PIXELS_PER_PIPE; lane++) begin : g_lane
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis

      logic [COORD_WIDTH-1:0]   coordinate;
      logic [PRODUCT_WIDTH-1:0] product;

      assign coordinate = scale_payload[32 * lane + COORD_WIDTH * axis +: COORD_WIDTH];
      assign product    = PRODUCT_WIDTH'(coordinate) * PRODUCT_WIDTH'(scale_size[axis]);

      always_ff @(posedge stage_clk) begin
        map_position[lane][axis] <= XF_WIDTH'(product >> SUBTEXEL_BITS);
      end

    end
  end

endmodule
