// ============================================================================
// ktex_pipe.sv : one sampler pipe, request token to pixel pair
// ============================================================================

module ktex_pipe
  import ktex_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,

  input  logic                   preq_valid,
  input  logic [TOKEN_WIDTH-1:0] preq_data,
  output logic                   preq_credit,
  output logic                   preq_running,

  output logic                   pres_valid,
  output logic [PRES_WIDTH-1:0]  pres_data,

  input  logic                   pfill_valid,
  input  logic [FILL_WIDTH-1:0]  pfill_data,
  output logic                   pmiss_valid,
  input  logic                   pmiss_ready,
  output logic [MISS_WIDTH-1:0]  pmiss_data,

  input  logic                   scan_en,
  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out
);

  localparam int XF_WIDTH = COORD_WIDTH + POS_WIDTH - SUBTEXEL_BITS;

  logic                     core_reset_n;
  logic                     fabric_reset_n;
  logic                     front_clk;

  logic                     head_valid;
  logic [TOKEN_WIDTH-1:0]   head_token;
  logic                     head_last;

  logic                     stage_valid;
  logic [2:0]               stage_op;
  logic [1:0]               stage_context;
  logic [2:0]               stage_view;
  logic [63:0]              stage_payload;
  view_entry_t              stage_entry;

  logic                     map_valid;
  logic [2:0]               map_op;
  logic [1:0]               map_context;
  logic [2:0]               map_view;
  logic [63:0]              map_payload;
  logic [POS_WIDTH-1:0]     map_origin      [2];
  logic [POS_WIDTH-1:0]     map_size        [2];
  logic [POS_WIDTH-1:0]     map_size_last   [2];
  logic [POS_WIDTH-2:0]     map_half_last   [2];
  logic                     map_siting      [2];
  logic [XF_WIDTH-1:0]      map_position    [PIXELS_PER_PIPE][2];

  logic                     fp_valid;
  logic [2:0]               fp_op;
  logic [1:0]               fp_context;
  logic [2:0]               fp_view;
  logic [63:0]              fp_payload;
  logic                     fp_last;
  footprint_t               fp_luma         [PIXELS_PER_PIPE];
  footprint_t               fp_chroma       [PIXELS_PER_PIPE];
  logic                     fp_advance;

  logic                     tx_valid;
  logic [2:0]               tx_op;
  logic [1:0]               tx_context;
  logic [63:0]              tx_payload;
  logic                     tx_last;
  texels_t                  tx_luma         [PIXELS_PER_PIPE];
  texels_t                  tx_cb           [PIXELS_PER_PIPE];
  texels_t                  tx_cr           [PIXELS_PER_PIPE];

  logic                     filter_valid;
  logic                     filter_last;
  logic [SAMPLE_BITS-1:0]   filter_luma     [PIXELS_PER_PIPE];
  logic [SAMPLE_BITS-1:0]   filter_cb       [PIXELS_PER_PIPE];
  logic [SAMPLE_BITS-1:0]   filter_cr       [PIXELS_PER_PIPE];

  assign scan_out = '0;

  // ==========================================================================
  // Reset registers
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  always_ff @(posedge clk_fabric) begin
    fabric_reset_n <= rst_fabric_n;
  end

  // ==========================================================================
  // Front-end clock
  // ==========================================================================

  // The front-end data registers hold while the line store stalls. A clock
  // gate does that without loading the late advance signal with a mux at
  // every flop. Valid and pointer bits stay on the free clock for reset.
  ktex_clock_gate u_front_gate (
    .clk         (clk_core),
    .enable      (fp_advance),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // ==========================================================================
  // Input FIFO and view table
  // ==========================================================================

  ktex_input_fifo u_input_fifo (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (preq_valid),
    .in_token   (preq_data),
    .credit     (preq_credit),
    .advance    (fp_advance),
    .head_last  (head_last),
    .head_valid (head_valid),
    .head_token (head_token)
  );

  ktex_view_table u_view_table (
    .clk           (clk_core),
    .stage_clk     (front_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .advance       (fp_advance),
    .head_valid    (head_valid),
    .head_token    (head_token),
    .head_last     (head_last),
    .stage_valid   (stage_valid),
    .stage_op      (stage_op),
    .stage_context (stage_context),
    .stage_view    (stage_view),
    .stage_payload (stage_payload),
    .stage_entry   (stage_entry)
  );

  // ==========================================================================
  // Address map, clamp and siting
  // ==========================================================================

  ktex_address_map u_address_map (
    .clk             (clk_core),
    .stage_clk       (front_clk),
    .rst_n           (core_reset_n),
    .advance         (fp_advance),
    .stage_valid     (stage_valid),
    .stage_op        (stage_op),
    .stage_context   (stage_context),
    .stage_view      (stage_view),
    .stage_payload   (stage_payload),
    .stage_entry     (stage_entry),
    .map_valid       (map_valid),
    .map_op          (map_op),
    .map_context     (map_context),
    .map_view        (map_view),
    .map_payload     (map_payload),
    .map_origin      (map_origin),
    .map_size        (map_size),
    .map_size_last   (map_size_last),
    .map_half_last   (map_half_last),
    .map_siting      (map_siting),
    .map_position    (map_position)
  );

  ktex_clamp_siting u_clamp_siting (
    .clk             (clk_core),
    .stage_clk       (front_clk),
    .rst_n           (core_reset_n),
    .advance         (fp_advance),
    .map_valid       (map_valid),
    .map_op          (map_op),
    .map_context     (map_context),
    .map_view        (map_view),
    .map_payload     (map_payload),
    .map_origin      (map_origin),
    .map_size        (map_size),
    .map_size_last   (map_size_last),
    .map_half_last   (map_half_last),
    .map_siting      (map_siting),
    .map_position    (map_position),
    .fp_valid        (fp_valid),
    .fp_op           (fp_op),
    .fp_context      (fp_context),
    .fp_view         (fp_view),
    .fp_payload      (fp_payload),
    .fp_luma         (fp_luma),
    .fp_chroma       (fp_chroma)
  );

  // Last pass flag, view stage to footprint
  if (PIXELS_PER_PIPE == 1) begin : g_last_stages

    logic [3:0] last_stages;

    always_ff @(posedge front_clk) begin
      last_stages <= {last_stages[2:0], head_last};
    end

    assign fp_last = last_stages[3];

  end else begin : g_last_always

    assign fp_last = 1'b1;

  end

  // ==========================================================================
  // Line store
  // ==========================================================================

  ktex_line_store u_line_store (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (core_reset_n),
    .rst_fabric_n (fabric_reset_n),
    .scan_en      (scan_en),
    .fp_valid     (fp_valid),
    .fp_op        (fp_op),
    .fp_context   (fp_context),
    .fp_view      (fp_view),
    .fp_payload   (fp_payload),
    .fp_last      (fp_last),
    .fp_luma      (fp_luma),
    .fp_chroma    (fp_chroma),
    .fp_advance   (fp_advance),
    .tx_valid     (tx_valid),
    .tx_op        (tx_op),
    .tx_context   (tx_context),
    .tx_payload   (tx_payload),
    .tx_last      (tx_last),
    .tx_luma      (tx_luma),
    .tx_cb        (tx_cb),
    .tx_cr        (tx_cr),
    .core_running (preq_running),
    .pfill_valid  (pfill_valid),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid),
    .pmiss_ready  (pmiss_ready),
    .pmiss_data   (pmiss_data)
  );

  // ==========================================================================
  // Filter and colour conversion
  // ==========================================================================

  ktex_bilinear u_bilinear (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .tx_valid       (tx_valid),
    .tx_op          (tx_op),
    .tx_last        (tx_last),
    .tx_luma        (tx_luma),
    .tx_cb          (tx_cb),
    .tx_cr          (tx_cr),
    .filter_valid   (filter_valid),
    .filter_last    (filter_last),
    .filter_luma    (filter_luma),
    .filter_cb      (filter_cb),
    .filter_cr      (filter_cr)
  );

  ktex_colour_convert u_colour_convert (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .tx_valid       (tx_valid),
    .tx_op          (tx_op),
    .tx_context     (tx_context),
    .tx_payload     (tx_payload),
    .filter_valid   (filter_valid),
    .filter_last    (filter_last),
    .filter_luma    (filter_luma),
    .filter_cb      (filter_cb),
    .filter_cr      (filter_cr),
    .pres_valid     (pres_valid),
    .pres_data      (pres_data)
  );

endmodule
