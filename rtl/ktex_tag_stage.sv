// ============================================================================
// ktex_tag_stage.sv : bank map, tag lookup, allocation and replay
// ============================================================================

module ktex_tag_stage
  import ktex_pkg::*;
#(
  parameter int ENTRY_WIDTH = 3
) (
  input  logic                                         clk_core,
  input  logic                                         rst_core_n,
  input  logic                                         running,

  // Footprints from the front end
  input  logic                                         fp_valid,
  input  logic [2:0]                                   fp_op,
  input  logic [1:0]                                   fp_context,
  input  logic [2:0]                                   fp_view,
  input  logic [63:0]                                  fp_payload,
  input  logic                                         fp_last,
  input  footprint_t                                   fp_luma   [PIXELS_PER_PIPE],
  input  footprint_t                                   fp_chroma [PIXELS_PER_PIPE],
  output logic                                         fp_advance,

  // Words of the token in the lookup, read when the queue is empty
  output logic [1:0][3:0][BANK_ADDR_WIDTH-1:0]         lookup_word,
  output logic [1:0][3:0]                              lookup_word_used,

  // Queue and miss status
  input  logic                                         queue_empty,
  input  logic                                         queue_full,
  input  logic                                         miss_full,

  // Queue entry of a pass that is queued, and of one that has read
  input  logic [ENTRY_WIDTH-1:0]                       queue_tail,
  input  logic                                         release_enable,
  input  logic [ENTRY_WIDTH-1:0]                       release_entry,

  // One allocation per cycle to the miss formatter
  output logic                                         alloc_valid,
  output logic                                         alloc_plane,
  output logic [SLOT_WIDTH-1:0]                        alloc_slot,
  output logic [1:0]                                   alloc_context,
  output logic [9:0]                                   alloc_x,
  output logic [10:0]                                  alloc_y,

  // Pass leaving the tag stage
  output logic                                         commit_valid,
  output logic                                         commit_bypass,
  output logic [2:0]                                   commit_op,
  output logic [1:0]                                   commit_context,
  output logic                                         commit_last,
  output logic                                         commit_final,
  output logic [PIXELS_PER_PIPE-1:0]                   commit_lanes,
  output logic [1:0][3:0][BANK_ADDR_WIDTH-1:0]         commit_word,
  output logic [1:0][3:0]                              commit_word_used,
  output logic [63:0]                                  commit_payload,
  output footprint_t                                   commit_luma   [PIXELS_PER_PIPE],
  output footprint_t                                   commit_chroma [PIXELS_PER_PIPE]
);

  localparam int P = PIXELS_PER_PIPE;

  // ==========================================================================
  // Decision stage registers
  // ==========================================================================

  // The tag compare ends in the decision stage, on groups of five bits, to keep the
  // lookup within a cycle.
  localparam int GROUP_BITS = 5;
  localparam int GROUPS     = 4;

  logic                                 s1_valid;
  logic                                 s1_pending;
  logic                                 s1_speculative;
  logic [2:0]                           s1_op;
  logic [1:0]                           s1_context;
  logic                                 s1_last;
  logic [P-1:0]                         s1_lanes;
  footprint_t                           s1_luma   [P];
  footprint_t                           s1_chroma [P];
  logic [1:0][3:0][BANK_ADDR_WIDTH-1:0] s1_word;
  logic [1:0][3:0]                      s1_word_used;
  logic                                 second_pass;

  // Per tag bank of each plane
  logic [1:0][3:0]                      s1_want;
  logic [1:0][3:0]                      s1_tag_valid;
  logic [1:0][3:0][GROUPS-1:0]          s1_tag_same;
  logic [1:0][3:0][P-1:0]               s1_used;
  logic [1:0][3:0][P-1:0]               s1_shared;
  logic [1:0][3:0][3:0]                 s1_slot_index;
  logic [1:0][3:0][3:0]                 s1_upper_index;
  logic [1:0][3:0]                      s1_upper_valid;
  logic [1:0][3:0][9:0]                 s1_line_x;
  logic [1:0][3:0][10:0]                s1_line_y;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic                 s1_sample;
  logic                 s1_invalidating;
  logic [1:0][3:0]      s1_hit;
  logic [1:0][3:0]      s1_idle;
  logic [1:0][3:0]      s1_alloc;
  logic                 busy;
  logic                 any_alloc;
  logic                 stay;
  logic                 allocate;
  logic                 commit;
  logic                 bypass;
  logic                 next_pass;

  assign s1_sample       = s1_op == TOKEN_SAMPLE;
  assign s1_invalidating = (s1_op == TOKEN_VIEW_ENTRY) || (s1_op == TOKEN_LUMA_BASE) ||
                           (s1_op == TOKEN_CHROMA_BASE);

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
        s1_hit[plane][tag_bank] = s1_tag_valid[plane][tag_bank] && (&s1_tag_same[plane][tag_bank]);
      end
    end
  end

  // Busy bits are read here, after the previous pass has taken its readers.
  assign s1_alloc  = s1_want & ~s1_hit & s1_idle;
  assign busy      = s1_valid && (|(s1_want & ~s1_hit & ~s1_idle));
  assign any_alloc = |s1_alloc;

  // A pass allocates one line per cycle and commits only when none is left. A commit
  // therefore never changes a tag that the next lookup has read.
  assign stay      = s1_valid && !busy && (any_alloc || queue_full);
  assign allocate  = s1_valid && !busy && any_alloc && !miss_full;
  assign commit    = s1_valid && !busy && !stay;
  assign bypass    = commit && s1_speculative && queue_empty;

  // Second pass of a split token
  assign next_pass = commit && s1_pending;

  // ==========================================================================
  // Conflict hold
  // ==========================================================================

  logic luma_conflict;
  logic chroma_conflict;
  logic conflict_split;
  logic fp_take;

  ktex_bank_conflict #(.CHROMA(1'b0)) u_luma_conflict (
    .footprint (fp_luma),
    .conflict  (luma_conflict)
  );

  ktex_bank_conflict #(.CHROMA(1'b1)) u_chroma_conflict (
    .footprint (fp_chroma),
    .conflict  (chroma_conflict)
  );

  // A conflicting token sends lane 0 first and holds the front end for one cycle.
  assign conflict_split = fp_valid && (fp_op == TOKEN_SAMPLE) && !second_pass &&
                          (luma_conflict || chroma_conflict);

  assign fp_take    = running && !(s1_valid && (busy || s1_pending)) && !stay;
  assign fp_advance = !fp_valid || (fp_take && !conflict_split);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      second_pass <= 1'b0;
    end else if (fp_valid && fp_take) begin
      second_pass <= conflict_split;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic         t_valid;
  logic         t_sample;
  logic [P-1:0] order_lanes;
  logic [P-1:0] t_lanes;
  logic         t_split;
  logic [1:0]   plane_split;
  logic         forward;
  logic         forward_stale;

  // Lane order comes from registers alone, keeping the conflict check off the lookup
  // path. The conflict removes the upper lanes at the end.
  assign t_valid     = fp_valid && running;
  assign t_sample    = t_valid && (fp_op == TOKEN_SAMPLE);
  assign order_lanes = second_pass ? ~P'(1) : '1;
  assign t_lanes     = conflict_split ? P'(1) : order_lanes;

  // Split on two lines in one tag bank
  assign t_split = t_sample && (&t_lanes) && (|plane_split);

  // The lookup reads the tags before this cycle's commit, which may mark its context
  // stale.
  assign forward       = s1_valid && !busy && !any_alloc;
  assign forward_stale = forward && s1_invalidating && (s1_context == fp_context);

  // ==========================================================================
  // Planes
  // ==========================================================================

  logic [1:0][3:0]              t_want;
  logic [1:0][3:0]              t_tag_valid;
  logic [1:0][3:0][GROUPS-1:0]  t_tag_same;
  logic [1:0][3:0]              t_upper_valid;
  logic [1:0][3:0][GROUPS-1:0]  upper_same;
  logic [1:0][3:0]              t_choice;
  logic [1:0][3:0][P-1:0]       t_used;
  logic [1:0][3:0][P-1:0]       t_shared;
  logic [1:0][3:0][P-1:0][3:0]  t_index;
  logic [1:0][3:0][3:0]         t_slot_index;
  logic [1:0][3:0][9:0]         t_line_x;
  logic [1:0][3:0][10:0]        t_line_y;
  logic [1:0][3:0][9:0]         upper_line_x;
  logic [1:0][3:0][10:0]        upper_line_y;
  logic [1:0][3:0]              alloc_first;
  logic [1:0]                   plane_alloc;

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    localparam bit CHROMA       = plane == 1;
    localparam int TY_WIDTH     = CHROMA ? 10 : 11;
    localparam int TAG_WIDTH    = TY_WIDTH + 9;
    localparam int TILE_X_SHIFT = CHROMA ? 2 : 3;

    footprint_t                        footprint [P];
    logic [3:0][P-1:0][6:0]            pixel_word;
    logic [3:0][P-1:0]                 pixel_uses;
    logic [3:0][P-1:0][TAG_WIDTH-1:0]  line_tag;
    logic [3:0][TAG_WIDTH-1:0]         look_line;
    logic [3:0][P-1:0]                 look_valid;
    logic [3:0][P-1:0][TAG_WIDTH-1:0]  look_tag;
    logic [3:0]                        bank_split;
    logic [3:0][P-1:0][9:0]            line_x;
    logic [3:0][P-1:0][TY_WIDTH-1:0]   line_y;
    logic [3:0][TAG_WIDTH-1:0]         bank_tag;
    footprint_t                        upper;

    for (genvar pixel = 0; pixel < P; pixel++) begin : g_footprint
      assign footprint[pixel] = CHROMA ? fp_chroma[pixel] : fp_luma[pixel];
    end

    ktex_bank_mapper #(.CHROMA(CHROMA)) u_map (
      .view          (fp_view),
      .token_context (fp_context),
      .lanes         (order_lanes),
      .footprint     (footprint),
      .pixel_word    (pixel_word),
      .pixel_uses    (pixel_uses),
      .line_used     (t_used[plane]),
      .line_index    (t_index[plane]),
      .line_x        (line_x),
      .line_y        (line_y),
      .line_tag      (line_tag),
      .line_shared   (t_shared[plane])
    );

    // Words per bank, lowest pixel in lane order first. Words of lanes that a conflict
    // leaves out are read too, and ignored.
    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        lookup_word[plane][bank]      = pixel_word[bank][0];
        lookup_word_used[plane][bank] = 1'b0;
        for (int pixel = P - 1; pixel >= 0; pixel--) begin
          if (order_lanes[pixel] && pixel_uses[bank][pixel]) begin
            lookup_word[plane][bank] = pixel_word[bank][pixel];
          end
          lookup_word_used[plane][bank] |= t_sample && order_lanes[pixel] && pixel_uses[bank][pixel];
        end
      end
    end

    // A tag bank takes the line of pixel 0, or of the upper pixel where pixel 0 has none.
    // Both lines are read and the choice comes after the read, because it settles later
    // than either index.
    for (genvar tag_bank = 0; tag_bank < 4; tag_bank++) begin : g_choice
      assign t_choice[plane][tag_bank]     = (P > 1) && !(order_lanes[0] && t_used[plane][tag_bank][0]);
      assign look_line[tag_bank]           = t_choice[plane][tag_bank] ? line_tag[tag_bank][P-1] : line_tag[tag_bank][0];
      assign bank_split[tag_bank]          = (P > 1) && order_lanes[0] && t_used[plane][tag_bank][0] &&
                                             t_used[plane][tag_bank][P-1] && !t_shared[plane][tag_bank][P-1];
      assign t_slot_index[plane][tag_bank] = t_index[plane][tag_bank][t_choice[plane][tag_bank]];
      assign t_line_x[plane][tag_bank]     = line_x[tag_bank][t_choice[plane][tag_bank]];
      assign t_line_y[plane][tag_bank]     = 11'(line_y[tag_bank][t_choice[plane][tag_bank]]);
    end

    assign plane_split[plane] = |bank_split;

    ktex_tag_array #(
      .TAG_WIDTH   (TAG_WIDTH),
      .ENTRY_WIDTH (ENTRY_WIDTH)
    ) u_tags (
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .look_index         (t_index[plane]),
      .look_valid         (look_valid),
      .look_tag           (look_tag),
      .idle_index         (s1_slot_index[plane]),
      .idle               (s1_idle[plane]),
      .alloc_enable       (allocate && plane_alloc[plane]),
      .alloc_bank         (alloc_first[plane]),
      .alloc_index        (s1_slot_index[plane]),
      .alloc_tag          (bank_tag),
      .invalidate         (commit && s1_invalidating),
      .invalidate_context (s1_context),
      .take_enable        (commit && !bypass && s1_sample),
      .take_used          (s1_want[plane]),
      .take_index         (s1_slot_index[plane]),
      .take_entry         (queue_tail),
      .release_enable     (release_enable),
      .release_entry      (release_entry)
    );

    // Tag compare by groups
    always_comb begin
      for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
        logic [GROUPS * GROUP_BITS-1:0] difference;

        difference = (GROUPS * GROUP_BITS)'(look_tag[tag_bank][t_choice[plane][tag_bank]] ^ look_line[tag_bank]);
        for (int group = 0; group < GROUPS; group++) begin
          t_tag_same[plane][tag_bank][group] = !(|difference[GROUP_BITS * group +: GROUP_BITS]);
        end

        // The upper pixel's own slot, for a second pass in another slot
        t_upper_valid[plane][tag_bank] = look_valid[tag_bank][P-1] && !forward_stale;

        t_want[plane][tag_bank] = 1'b0;
        for (int pixel = 0; pixel < P; pixel++) begin
          t_want[plane][tag_bank] |= t_sample && t_lanes[pixel] && !(t_split && (pixel != 0)) &&
                                     t_used[plane][tag_bank][pixel];
        end

        t_tag_valid[plane][tag_bank] = look_valid[tag_bank][t_choice[plane][tag_bank]] && !forward_stale;
      end
    end

    assign plane_alloc[plane] = |alloc_first[plane];

    // Tags of the held lines, one for each tag bank
    for (genvar tag_bank = 0; tag_bank < 4; tag_bank++) begin : g_bank_tag
      assign bank_tag[tag_bank] = {s1_context, s1_line_x[plane][tag_bank][9:2],
                                   s1_line_y[plane][tag_bank][TY_WIDTH-1:1]};
    end

    // Lines of the upper lane, which a second pass takes
    assign upper = CHROMA ? s1_chroma[P-1] : s1_luma[P-1];

    for (genvar tag_bank = 0; tag_bank < 4; tag_bank++) begin : g_upper
      localparam bit TILE_PARITY_X = 1'(tag_bank % 2);
      localparam bit TILE_PARITY_Y = 1'(tag_bank / 2);

      logic [9:0]          tile_xa;
      logic [9:0]          tile_xb;
      logic [TY_WIDTH-1:0] tile_ya;
      logic [TY_WIDTH-1:0] tile_yb;

      assign tile_xa = upper.xa[TILE_X_SHIFT +: 10];
      assign tile_xb = upper.xb[TILE_X_SHIFT +: 10];
      assign tile_ya = upper.ya[2 +: TY_WIDTH];
      assign tile_yb = upper.yb[2 +: TY_WIDTH];

      assign upper_line_x[plane][tag_bank] = (tile_xa[0] == TILE_PARITY_X) ? tile_xa : tile_xb;
      assign upper_line_y[plane][tag_bank] = 11'((tile_ya[0] == TILE_PARITY_Y) ? tile_ya : tile_yb);
    end

    // The tag that the upper pixel's own slot held at the lookup. It is first used at
    // the second pass, so it is kept and compared in the decision stage, against the
    // line formed there from the upper lane, off the lookup path.
    logic [3:0][TAG_WIDTH-1:0] s1_upper_tag;

    always_ff @(posedge clk_core) begin
      if (!(busy || stay || next_pass)) begin
        for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
          s1_upper_tag[tag_bank] <= look_tag[tag_bank][P-1];
        end
      end
    end

    always_comb begin
      for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
        logic [TAG_WIDTH-1:0]           upper_tag;
        logic [GROUPS * GROUP_BITS-1:0] difference;

        upper_tag  = {s1_context, upper_line_x[plane][tag_bank][9:2],
                      upper_line_y[plane][tag_bank][TY_WIDTH-1:1]};
        difference = (GROUPS * GROUP_BITS)'(s1_upper_tag[tag_bank] ^ upper_tag);
        for (int group = 0; group < GROUPS; group++) begin
          upper_same[plane][tag_bank][group] = !(|difference[GROUP_BITS * group +: GROUP_BITS]);
        end
      end
    end
  end

  // First allocation, luma before chroma
  always_comb begin
    logic found;

    found       = 1'b0;
    alloc_first = '0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
        if (s1_alloc[plane][tag_bank] && !found) begin
          alloc_first[plane][tag_bank] = 1'b1;
          found                        = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Decision stage updates
  // ==========================================================================

  // The second pass takes the upper lane. Where the first pass had a line in the same
  // tag bank and slot, the slot now holds that line, so a shared line hits there and
  // any other misses. An upper line in another slot of that bank keeps the result of
  // its own lookup, since the first pass changed no other slot.
  logic [1:0][3:0] upper_used;
  logic [1:0][3:0] lower_used;
  logic [1:0][3:0] upper_shared;
  logic [1:0][3:0] upper_apart;

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
        upper_used[plane][tag_bank]   = s1_used[plane][tag_bank][P-1];
        lower_used[plane][tag_bank]   = s1_used[plane][tag_bank][0];
        upper_shared[plane][tag_bank] = s1_shared[plane][tag_bank][P-1];
        upper_apart[plane][tag_bank]  = lower_used[plane][tag_bank] && upper_used[plane][tag_bank] &&
                                        (s1_upper_index[plane][tag_bank] != s1_slot_index[plane][tag_bank]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s1_valid       <= 1'b0;
      s1_pending     <= 1'b0;
      s1_speculative <= 1'b0;
      s1_want        <= '0;
    end else if (busy || stay) begin
      s1_speculative <= 1'b0;
    end else if (next_pass) begin
      s1_pending     <= 1'b0;
      s1_speculative <= 1'b0;
      s1_want        <= upper_used;
    end else begin
      s1_valid       <= t_valid;
      s1_pending     <= t_split;
      s1_speculative <= queue_empty;
      s1_want        <= t_want;
    end
  end

  // Allocated slots count as hits
  always_ff @(posedge clk_core) begin
    if (stay) begin
      if (allocate) begin
        s1_tag_valid <= s1_tag_valid | alloc_first;
        for (int plane = 0; plane < 2; plane++) begin
          for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
            if (alloc_first[plane][tag_bank]) begin
              s1_tag_same[plane][tag_bank] <= '1;
            end
          end
        end
      end
    end else if (next_pass) begin
      s1_lanes      <= ~s1_lanes;
      s1_slot_index <= s1_upper_index;
      s1_line_x     <= upper_line_x;
      s1_line_y     <= upper_line_y;
      s1_tag_valid  <= (s1_tag_valid & ~lower_used) | (upper_shared & lower_used) | (s1_upper_valid & upper_apart);
      for (int plane = 0; plane < 2; plane++) begin
        for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
          if (upper_apart[plane][tag_bank]) begin
            s1_tag_same[plane][tag_bank] <= upper_same[plane][tag_bank];
          end else if (lower_used[plane][tag_bank]) begin
            s1_tag_same[plane][tag_bank] <= '1;
          end
        end
      end
    end else if (!busy) begin
      s1_lanes      <= t_split ? P'(1) : t_lanes;
      s1_tag_valid  <= t_tag_valid;
      s1_tag_same   <= t_tag_same;
      s1_used       <= t_used;
      s1_shared     <= t_shared;
      s1_slot_index <= t_slot_index;
      s1_line_x     <= t_line_x;
      s1_line_y     <= t_line_y;
      s1_word       <= lookup_word;
      s1_word_used  <= lookup_word_used;
      s1_upper_valid <= t_upper_valid;
      for (int plane = 0; plane < 2; plane++) begin
        for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
          s1_upper_index[plane][tag_bank] <= t_index[plane][tag_bank][P-1];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!(busy || stay || next_pass)) begin
      s1_op      <= fp_op;
      s1_context <= fp_context;
      s1_last    <= fp_last;
      s1_luma    <= fp_luma;
      s1_chroma  <= fp_chroma;

      // Configuration tokens keep their payload in the first luma footprint.
      if (fp_op != TOKEN_SAMPLE) begin
        s1_luma[0] <= footprint_t'({{($bits(footprint_t) - 64){1'b0}}, fp_payload});
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The held lines come from registers, and the first allocation picks one.
  always_comb begin
    alloc_slot = '0;
    alloc_x    = '0;
    alloc_y    = '0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
        alloc_slot |= {SLOT_WIDTH{alloc_first[plane][tag_bank]}} & {s1_slot_index[plane][tag_bank], 2'(tag_bank)};
        alloc_x    |= {10{alloc_first[plane][tag_bank]}} & s1_line_x[plane][tag_bank];
        alloc_y    |= {11{alloc_first[plane][tag_bank]}} & s1_line_y[plane][tag_bank];
      end
    end
  end

  assign alloc_valid   = allocate;
  assign alloc_plane   = !plane_alloc[0];
  assign alloc_context = s1_context;

  assign commit_valid     = commit;
  assign commit_bypass    = bypass;
  assign commit_op        = s1_op;
  assign commit_context   = s1_context;
  assign commit_last      = s1_last;
  assign commit_final     = !s1_sample || s1_lanes[P-1];
  assign commit_lanes     = s1_lanes;
  assign commit_word      = s1_word;
  assign commit_word_used = s1_word_used;
  assign commit_payload   = s1_luma[0][63:0];
  assign commit_luma      = s1_luma;
  assign commit_chroma    = s1_chroma;

endmodule
