// ============================================================================
// ktex_line_store.sv : line store and texel read of one sampler pipe
// ============================================================================

module ktex_line_store
  import ktex_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_fabric,
  input  logic                        rst_core_n,
  input  logic                        rst_fabric_n,
  input  logic                        scan_en,

  // Footprints from the clamp-and-siting register
  input  logic                        fp_valid,
  input  logic [2:0]                  fp_op,
  input  logic [1:0]                  fp_context,
  input  logic [2:0]                  fp_view,
  input  logic [63:0]                 fp_payload,
  input  logic                        fp_last,
  input  footprint_t                  fp_luma   [PIXELS_PER_PIPE],
  input  footprint_t                  fp_chroma [PIXELS_PER_PIPE],
  output logic                        fp_advance,

  // Texels to the filter
  output logic                        tx_valid,
  output logic [2:0]                  tx_op,
  output logic [1:0]                  tx_context,
  output logic [63:0]                 tx_payload,
  output logic                        tx_last,
  output texels_t                     tx_luma [PIXELS_PER_PIPE],
  output texels_t                     tx_cb   [PIXELS_PER_PIPE],
  output texels_t                     tx_cr   [PIXELS_PER_PIPE],

  // Status
  output logic                        core_running,

  // Fill and miss
  input  logic                        pfill_valid,
  input  logic [FILL_WIDTH-1:0]       pfill_data,
  output logic                        pmiss_valid,
  input  logic                        pmiss_ready,
  output logic [MISS_WIDTH-1:0]       pmiss_data
);

  localparam int P            = PIXELS_PER_PIPE;
  localparam int DETAIL_WIDTH = (46 * P > 64) ? 46 * P : 64;
  localparam int QUEUE_DEPTH  = 8;
  localparam int ENTRY_WIDTH  = $clog2(QUEUE_DEPTH);

  // Per pixel: luma {xa[2:0], xb[2:0], ya[0], yb[0], fx, fy}, then chroma
  // {xa[1:0], xb[1:0], ya[0], yb[0], fx, fy}. Configuration tokens carry the payload.
  typedef struct packed {
    logic [2:0]                           op;
    logic [1:0]                           token_context;
    logic                                 last;
    logic                                 final_pass;
    logic [P-1:0]                         lanes;
    logic [1:0][3:0]                      word_used;
    logic [1:0][3:0][BANK_ADDR_WIDTH-1:0] word;
    logic [DETAIL_WIDTH-1:0]              detail;
    logic [5:0]                           mark;
  } read_item_t;

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  logic completed_zero;
  logic completed_settled;
  logic core_status;
  logic core_ack;
  logic fabric_status_seen;
  logic fabric_ack_seen;
  logic pointer_hold;
  logic pointer_zero;
  logic completed_track;
  logic write_zero;
  logic fabric_status;
  logic fabric_active;
  logic core_status_seen;
  logic core_ack_seen;
  logic issue_enable;
  logic core_reset_seen;
  logic count_hold;
  logic restart_load;
  logic count_clear;

  ktex_domain_handshake u_handshake (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_fabric         (clk_fabric),
    .rst_fabric_n       (rst_fabric_n),
    .completed_zero     (completed_zero),
    .completed_settled  (completed_settled),
    .core_running       (core_running),
    .core_status        (core_status),
    .core_ack           (core_ack),
    .fabric_status_seen (fabric_status_seen),
    .fabric_ack_seen    (fabric_ack_seen),
    .pointer_hold       (pointer_hold),
    .pointer_zero       (pointer_zero),
    .completed_track    (completed_track),
    .write_zero         (write_zero),
    .fabric_status      (fabric_status),
    .fabric_active      (fabric_active),
    .core_status_seen   (core_status_seen),
    .core_ack_seen      (core_ack_seen),
    .issue_enable       (issue_enable),
    .core_reset_seen    (core_reset_seen),
    .count_hold         (count_hold),
    .restart_load       (restart_load),
    .count_clear        (count_clear)
  );

  // ==========================================================================
  // Tag stage
  // ==========================================================================

  logic                                 queue_empty;
  logic                                 queue_full;
  logic                                 miss_full;
  logic [1:0][3:0][BANK_ADDR_WIDTH-1:0] lookup_word;
  logic [1:0][3:0]                      lookup_word_used;
  logic                                 release_enable;
  logic [ENTRY_WIDTH-1:0]               release_entry;
  logic [ENTRY_WIDTH-1:0]               queue_head;
  logic [ENTRY_WIDTH-1:0]               queue_tail;
  logic                                 alloc_valid;
  logic                                 alloc_plane;
  logic [SLOT_WIDTH-1:0]                alloc_slot;
  logic [1:0]                           alloc_context;
  logic [9:0]                           alloc_x;
  logic [10:0]                          alloc_y;
  logic [5:0]                           alloc_pointer;
  logic [5:0]                           completed;
  logic                                 commit_valid;
  logic                                 commit_bypass;
  logic [2:0]                           commit_op;
  logic [1:0]                           commit_context;
  logic                                 commit_last;
  logic                                 commit_final;
  logic [P-1:0]                         commit_lanes;
  logic [1:0][3:0][BANK_ADDR_WIDTH-1:0] commit_word;
  logic [1:0][3:0]                      commit_word_used;
  logic [63:0]                          commit_payload;
  footprint_t                           commit_luma   [P];
  footprint_t                           commit_chroma [P];

  ktex_tag_stage #(.ENTRY_WIDTH(ENTRY_WIDTH)) u_tag_stage (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .running          (core_running),
    .fp_valid         (fp_valid),
    .fp_op            (fp_op),
    .fp_context       (fp_context),
    .fp_view          (fp_view),
    .fp_payload       (fp_payload),
    .fp_last          (fp_last),
    .fp_luma          (fp_luma),
    .fp_chroma        (fp_chroma),
    .fp_advance       (fp_advance),
    .lookup_word      (lookup_word),
    .lookup_word_used (lookup_word_used),
    .queue_empty      (queue_empty),
    .queue_full       (queue_full),
    .miss_full        (miss_full),
    .queue_tail       (queue_tail),
    .release_enable   (release_enable),
    .release_entry    (release_entry),
    .alloc_valid      (alloc_valid),
    .alloc_plane      (alloc_plane),
    .alloc_slot       (alloc_slot),
    .alloc_context    (alloc_context),
    .alloc_x          (alloc_x),
    .alloc_y          (alloc_y),
    .commit_valid     (commit_valid),
    .commit_bypass    (commit_bypass),
    .commit_op        (commit_op),
    .commit_context   (commit_context),
    .commit_last      (commit_last),
    .commit_final     (commit_final),
    .commit_lanes     (commit_lanes),
    .commit_word      (commit_word),
    .commit_word_used (commit_word_used),
    .commit_payload   (commit_payload),
    .commit_luma      (commit_luma),
    .commit_chroma    (commit_chroma)
  );

  // ==========================================================================
  // Pass leaving the tag stage
  // ==========================================================================

  read_item_t commit_item;

  always_comb begin
    commit_item               = '0;
    commit_item.op            = commit_op;
    commit_item.token_context = commit_context;
    commit_item.last          = commit_last;
    commit_item.final_pass    = commit_final;
    commit_item.lanes         = commit_lanes;
    commit_item.word_used     = commit_word_used;
    commit_item.word          = commit_word;
    commit_item.mark          = alloc_pointer;

    if (commit_op == TOKEN_SAMPLE) begin
      for (int pixel = 0; pixel < P; pixel++) begin
        commit_item.detail[46 * pixel +: 46] = {
          commit_luma[pixel].xa[2:0],   commit_luma[pixel].xb[2:0],
          commit_luma[pixel].ya[0],     commit_luma[pixel].yb[0],
          commit_luma[pixel].fx,        commit_luma[pixel].fy,
          commit_chroma[pixel].xa[1:0], commit_chroma[pixel].xb[1:0],
          commit_chroma[pixel].ya[0],   commit_chroma[pixel].yb[0],
          commit_chroma[pixel].fx,      commit_chroma[pixel].fy
        };
      end
    end else begin
      commit_item.detail[63:0] = commit_payload;
    end
  end

  // ==========================================================================
  // Wait queue
  // ==========================================================================

  logic [$bits(read_item_t)-1:0] head_bits;
  read_item_t                    head_item;
  logic                          head_ready;

  ktex_wait_queue #(
    .WIDTH (($bits(read_item_t))),
    .DEPTH (QUEUE_DEPTH)
  ) u_wait_queue (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .push       (commit_valid && !commit_bypass),
    .push_item  (commit_item),
    .completed  (completed),
    .head_item  (head_bits),
    .head_ready (head_ready),
    .head       (queue_head),
    .tail       (queue_tail),
    .empty      (queue_empty),
    .full       (queue_full)
  );

  assign head_item = read_item_t'(head_bits);

  // ==========================================================================
  // Misses
  // ==========================================================================

  logic [5:0]            write_gray;
  logic [5:0]            restart_gray;
  logic [5:0]            completed_gray;
  logic [3:0]            issue_index;
  logic [MISS_WIDTH-1:0] issue_entry;
  logic [3:0]            fill_index;
  logic                  fill_plane;
  logic [SLOT_WIDTH-1:0] fill_slot;

  ktex_miss_queue u_miss_queue (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .config_valid      (commit_valid),
    .config_op         (commit_op),
    .config_context    (commit_context),
    .config_payload    (commit_payload),
    .alloc_valid       (alloc_valid),
    .alloc_plane       (alloc_plane),
    .alloc_slot        (alloc_slot),
    .alloc_context     (alloc_context),
    .alloc_x           (alloc_x),
    .alloc_y           (alloc_y),
    .alloc_pointer     (alloc_pointer),
    .full              (miss_full),
    .completed         (completed),
    .pointer_hold      (pointer_hold),
    .pointer_zero      (pointer_zero),
    .completed_track   (completed_track),
    .completed_zero    (completed_zero),
    .completed_settled (completed_settled),
    .write_gray        (write_gray),
    .restart_gray      (restart_gray),
    .completed_gray    (completed_gray),
    .issue_index       (issue_index),
    .issue_entry       (issue_entry),
    .fill_index        (fill_index),
    .fill_plane        (fill_plane),
    .fill_slot         (fill_slot)
  );

  logic [1:0]                 write_enable;
  logic [BANK_ADDR_WIDTH-1:0] write_address;

  ktex_fill_writer u_fill_writer (
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .active          (fabric_active),
    .issue_enable    (issue_enable),
    .core_reset_seen (core_reset_seen),
    .count_hold      (count_hold),
    .restart_load    (restart_load),
    .count_clear     (count_clear),
    .write_zero      (write_zero),
    .write_gray      (write_gray),
    .restart_gray    (restart_gray),
    .completed_gray  (completed_gray),
    .issue_index     (issue_index),
    .issue_entry     (issue_entry),
    .fill_index      (fill_index),
    .fill_plane      (fill_plane),
    .fill_slot       (fill_slot),
    .pfill_valid     (pfill_valid),
    .pmiss_valid     (pmiss_valid),
    .pmiss_ready     (pmiss_ready),
    .pmiss_data      (pmiss_data),
    .write_enable    (write_enable),
    .write_address   (write_address)
  );

  // ==========================================================================
  // Texel banks
  // ==========================================================================

  logic [7:0][BANK_DATA_WIDTH-1:0] read_data;

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic                       read_enable;
      logic [BANK_ADDR_WIDTH-1:0] read_address;

      // The queue head owns the banks whenever the queue holds a pass
      assign read_address = queue_empty ? lookup_word[plane][bank] : head_item.word[plane][bank];
      assign read_enable  = queue_empty ? lookup_word_used[plane][bank] :
                                          (head_ready && head_item.word_used[plane][bank]);

      ktex_texel_ram u_ram (
        .clk_fabric   (clk_fabric),
        .clk_core     (clk_core),
        .scan_en      (scan_en),
        .write_enable (write_enable[plane]),
        .write_addr   (write_address),
        .write_data   (pfill_data[BANK_DATA_WIDTH * bank +: BANK_DATA_WIDTH]),
        .read_enable  (read_enable),
        .read_addr    (read_address),
        .read_data    (read_data[4 * plane + bank])
      );
    end
  end

  // ==========================================================================
  // Read stages
  // ==========================================================================

  logic                   queue_read_valid;
  read_item_t             queue_read_item;
  logic [ENTRY_WIDTH-1:0] queue_read_entry;
  logic                   pass_valid;
  read_item_t             pass_item;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_read_valid <= 1'b0;
      pass_valid       <= 1'b0;
    end else begin
      queue_read_valid <= head_ready;
      pass_valid       <= commit_bypass || queue_read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    queue_read_item  <= head_item;
    queue_read_entry <= queue_head;
    pass_item        <= commit_bypass ? commit_item : queue_read_item;
  end

  // Slots of a queued pass are given back once its words have been read
  assign release_enable = queue_read_valid;
  assign release_entry  = queue_read_entry;

  // ==========================================================================
  // Texel output
  // ==========================================================================

  logic [P-1:0][7:0]  luma_select;
  logic [P-1:0][15:0] luma_fraction;
  logic [P-1:0][5:0]  chroma_select;
  logic [P-1:0][15:0] chroma_fraction;

  for (genvar pixel = 0; pixel < P; pixel++) begin : g_detail
    assign {luma_select[pixel], luma_fraction[pixel], chroma_select[pixel], chroma_fraction[pixel]} =
      pass_item.detail[46 * pixel +: 46];
  end

  ktex_texel_read u_texel_read (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .read_data       (read_data),
    .pass_valid      (pass_valid),
    .pass_op         (pass_item.op),
    .pass_context    (pass_item.token_context),
    .pass_last       (pass_item.last),
    .pass_final      (pass_item.final_pass),
    .pass_lanes      (pass_item.lanes),
    .pass_payload    (pass_item.detail[63:0]),
    .luma_select     (luma_select),
    .luma_fraction   (luma_fraction),
    .chroma_select   (chroma_select),
    .chroma_fraction (chroma_fraction),
    .tx_valid        (tx_valid),
    .tx_op           (tx_op),
    .tx_context      (tx_context),
    .tx_payload      (tx_payload),
    .tx_last         (tx_last),
    .tx_luma         (tx_luma),
    .tx_cb           (tx_cb),
    .tx_cr           (tx_cr)
  );

  // ==========================================================================
  // Crossing assertions
  // ==========================================================================

  // The write pointer and the completed count move at most one step per cycle
  // of their own clock, and clear to zero only once the other domain has
  // acknowledged. While its domain is in reset, or shows its reset status,
  // without that acknowledge, each Gray value stands still. Simulation gives
  // every synchronizer bit the same delay, so only these checks catch a value
  // that jumps with a reset.

  // The count copy follows the synchronized completed count, which moves two
  // steps in a core cycle where two fills complete within it. The fabric side
  // reads the copy only when it loads its restart point, after the core's
  // acknowledge, so the copy must stand still from the arrival of the fabric
  // status while the acknowledge is high, and may clear to zero only once the
  // fabric side has acknowledged a core reset.

  // A random start state may run a few cycles before the reset reaches the
  // line store, so each check looks eight cycles past the start of its
  // attempt. Sampled-value functions inside such a delay differ between
  // simulators, so the previous cycle's values are kept here instead.
  localparam int SETTLE_CYCLES = 8;

  logic [5:0] write_gray_last;
  logic [5:0] restart_gray_last;
  logic       core_frozen_last;
  logic       fabric_ack_last;
  logic       core_ack_last;
  logic       fabric_status_last;
  logic [5:0] completed_gray_last;
  logic       fabric_frozen_last;
  logic       core_status_last;

  always_ff @(posedge clk_core) begin
    write_gray_last    <= write_gray;
    restart_gray_last  <= restart_gray;
    core_frozen_last   <= (!rst_core_n || core_status) && !fabric_ack_seen;
    fabric_ack_last    <= fabric_ack_seen;
    core_ack_last      <= core_ack;
    fabric_status_last <= fabric_status_seen;
  end

  always_ff @(posedge clk_fabric) begin
    completed_gray_last <= completed_gray;
    fabric_frozen_last  <= (!rst_fabric_n || fabric_status) && !core_ack_seen;
    core_status_last    <= core_status_seen;
  end

  a_write_step : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    1'b1 ##SETTLE_CYCLES ($onehot0(write_gray ^ write_gray_last) ||
                          ((write_gray == '0) && fabric_ack_last)));

  a_write_frozen : assert property (
    @(posedge clk_core)
    1'b1 ##SETTLE_CYCLES (~core_frozen_last || (write_gray === write_gray_last)));

  a_restart_step : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    1'b1 ##SETTLE_CYCLES (~fabric_status_last || (restart_gray === restart_gray_last) ||
                          ((restart_gray == '0) && fabric_ack_last)));

  a_restart_frozen : assert property (
    @(posedge clk_core)
    1'b1 ##SETTLE_CYCLES (~core_frozen_last || (restart_gray === restart_gray_last)));

  a_completed_step : assert property (
    @(posedge clk_fabric) disable iff (!rst_fabric_n)
    1'b1 ##SETTLE_CYCLES ($onehot0(completed_gray ^ completed_gray_last) ||
                          ((completed_gray == '0) && core_status_last)));

  a_completed_frozen : assert property (
    @(posedge clk_fabric)
    1'b1 ##SETTLE_CYCLES (~fabric_frozen_last || (completed_gray === completed_gray_last)));

  // The fabric side restarts from the count copy once it sees the acknowledge.
  a_restart_held : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    1'b1 ##SETTLE_CYCLES (~core_ack_last || (restart_gray === restart_gray_last)));

endmodule
