// ============================================================================
// ktex_line_store_tb.sv : unit bench of the line store with an L2 model
// ============================================================================

`timescale 1ps/1ps

module ktex_line_store_tb;
  import ktex_pkg::*;

  localparam int  P           = PIXELS_PER_PIPE;
  localparam time CORE_HALF   = 345;
  localparam time FABRIC_HALF = 500;

  // Minimum reset length, 32 cycles of the slower clock
  localparam time RESET_LOW   = 32000;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [2:0]               op;
    logic [1:0]               token_context;
    logic [2:0]               view;
    logic [63:0]              payload;
    logic                     last;
    footprint_t [P-1:0]       luma;
    footprint_t [P-1:0]       chroma;
    logic                     conflict;
    logic                     timed;
    logic [7:0]               gap;
  } item_t;

  typedef struct packed {
    logic [2:0]               op;
    logic [1:0]               token_context;
    logic                     last;
    logic [63:0]              payload;
    texels_t [P-1:0]          luma;
    texels_t [P-1:0]          cb;
    texels_t [P-1:0]          cr;
    logic                     conflict;
    logic                     timed;
  } expect_t;

  typedef struct packed {
    logic                     plane;
    logic [46:0]              line;
    logic [31:0]              ready_at;
  } miss_t;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  always #CORE_HALF   clk_core   = ~clk_core;
  always #FABRIC_HALF clk_fabric = ~clk_fabric;

  logic                  rst_core_n   = 1'b0;
  logic                  rst_fabric_n = 1'b0;
  logic                  fp_valid     = 1'b0;
  logic [2:0]            fp_op        = '0;
  logic [1:0]            fp_context   = '0;
  logic [2:0]            fp_view      = '0;
  logic [63:0]           fp_payload   = '0;
  logic                  fp_last      = 1'b1;
  footprint_t            fp_luma   [P];
  footprint_t            fp_chroma [P];
  logic                  fp_advance;
  logic                  tx_valid;
  logic [2:0]            tx_op;
  logic [1:0]            tx_context;
  logic [63:0]           tx_payload;
  logic                  tx_last;
  texels_t               tx_luma [P];
  texels_t               tx_cb   [P];
  texels_t               tx_cr   [P];
  logic                  core_running;
  logic                  pfill_valid  = 1'b0;
  logic [FILL_WIDTH-1:0] pfill_data   = '0;
  logic                  pmiss_valid;
  logic                  pmiss_ready  = 1'b0;
  logic [MISS_WIDTH-1:0] pmiss_data;

  ktex_line_store dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (1'b0),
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
    .core_running (core_running),
    .pfill_valid  (pfill_valid),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid),
    .pmiss_ready  (pmiss_ready),
    .pmiss_data   (pmiss_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Every bench variable starts at a value, since a random start fills the rest
  int passed          = 0;
  int failed          = 0;
  int core_cycle      = 0;
  int fabric_cycle    = 0;
  int miss_count      = 0;
  int stray_beats     = 0;
  int split_tokens    = 0;
  int two_line_tokens = 0;
  int timed_tokens    = 0;

  logic [46:0] luma_base_model   [4];
  logic [46:0] chroma_base_model [4];
  logic [4:0]  pitch_model       [4];

  item_t   feed [$];
  expect_t inflight [$];
  int      first_cycle [$];

  // Knobs of the traffic
  int bubble_percent   = 10;
  int ready_percent    = 70;
  int latency_minimum  = 10;
  int latency_range    = 50;
  int fill_gap_percent = 20;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  // ==========================================================================
  // Line contents held by the L2 model
  // ==========================================================================

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] h;
    h = value * 64'h9E3779B97F4A7C15;
    h = h ^ (h >> 29);
    h = h * 64'hBF58476D1CE4E5B9;
    h = h ^ (h >> 32);
    return h;
  endfunction

  function automatic logic [9:0] line_code(input int plane, input logic [46:0] line, input int beat,
                                           input int bank, input int lane);
    logic [63:0] h;
    h = mix({17'd0, line} ^ (64'(plane) << 50) ^ (64'(beat) << 53) ^ (64'(bank) << 55) ^ (64'(lane) << 58));
    return h[9:0];
  endfunction

  function automatic logic [5:0] filler(input int plane, input logic [46:0] line, input int beat,
                                        input int bank, input int lane);
    logic [63:0] h;
    h = mix({17'd0, line} ^ (64'(plane) << 50) ^ (64'(beat) << 53) ^ (64'(bank) << 55) ^ (64'(lane) << 58) ^ 64'h5A5A);
    return h[5:0];
  endfunction

  function automatic logic [63:0] bank_word(input int plane, input logic [46:0] line, input int beat, input int bank);
    logic [63:0] word;
    word = '0;
    if (plane == 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        word[16 * lane +: 16] = {line_code(0, line, beat, bank, lane), filler(0, line, beat, bank, lane)};
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        word[32 * lane +: 16]      = {line_code(1, line, beat, bank, 2 * lane), filler(1, line, beat, bank, 2 * lane)};
        word[32 * lane + 16 +: 16] = {line_code(1, line, beat, bank, 2 * lane + 1), filler(1, line, beat, bank, 2 * lane + 1)};
      end
    end
    return word;
  endfunction

  // ==========================================================================
  // Reference of the line format and slot map
  // ==========================================================================

  function automatic logic [46:0] line_of(input int plane, input logic [1:0] token_context, input int tile_x, input int tile_y);
    logic [63:0] base;
    logic [63:0] offset;
    base   = plane == 0 ? 64'(luma_base_model[token_context]) : 64'(chroma_base_model[token_context]);
    offset = (64'(tile_y) << pitch_model[token_context]) + 64'(tile_x);
    return 47'(base + offset);
  endfunction

  function automatic logic [9:0] texel_code(input int plane, input int channel, input logic [1:0] token_context,
                                            input int x, input int y);
    int          tile_x;
    int          tile_y;
    int          column;
    int          row;
    logic [46:0] line;
    tile_x = plane == 0 ? x >> 3 : x >> 2;
    tile_y = y >> 2;
    column = plane == 0 ? x & 7 : x & 3;
    row    = y & 3;
    line   = line_of(plane, token_context, tile_x, tile_y);
    if (plane == 0) begin
      return line_code(0, line, row >> 1, 2 * (row & 1) + (column & 1), column >> 1);
    end
    return line_code(1, line, row >> 1, 2 * (row & 1) + (column & 1), 2 * (column >> 1) + channel);
  endfunction

  function automatic int slot_of(input logic [2:0] view, input logic [1:0] token_context, input int tile_x, input int tile_y);
    int hash;
    hash = ((int'(view) << 1) ^ int'(token_context)) & 15;
    return ((hash ^ ((((tile_y >> 1) & 3) << 2) | ((tile_x >> 1) & 3))) << 2) | ((tile_y & 1) << 1) | (tile_x & 1);
  endfunction

  function automatic int tile_x_of(input int plane, input int x);
    return plane == 0 ? x >> 3 : x >> 2;
  endfunction

  // Word read from bank (by, bx) by one pixel, or -1
  function automatic int pixel_bank_word(input int plane, input footprint_t footprint, input logic [2:0] view,
                                         input logic [1:0] token_context, input int bank);
    int x;
    int y;
    int mask;
    mask = plane == 0 ? 8191 : 4095;
    if ((footprint.xa & 1) == (bank & 1)) begin
      x = footprint.xa & mask;
    end else if ((footprint.xb & 1) == (bank & 1)) begin
      x = footprint.xb & mask;
    end else begin
      return -1;
    end
    if ((footprint.ya & 1) == (bank >> 1)) begin
      y = footprint.ya & mask;
    end else if ((footprint.yb & 1) == (bank >> 1)) begin
      y = footprint.yb & mask;
    end else begin
      return -1;
    end
    return (slot_of(view, token_context, tile_x_of(plane, x), y >> 2) << 1) | ((y >> 1) & 1);
  endfunction

  function automatic bit token_conflict(input item_t item);
    if (P < 2) begin
      return 1'b0;
    end
    for (int plane = 0; plane < 2; plane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int first;
        int second;
        first  = pixel_bank_word(plane, plane == 0 ? item.luma[0] : item.chroma[0], item.view, item.token_context, bank);
        second = pixel_bank_word(plane, plane == 0 ? item.luma[1] : item.chroma[1], item.view, item.token_context, bank);
        if ((first >= 0) && (second >= 0) && (first != second)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit token_two_lines(input item_t item);
    if (P < 2) begin
      return 1'b0;
    end
    for (int plane = 0; plane < 2; plane++) begin
      footprint_t first;
      footprint_t second;
      int         mask;
      first  = plane == 0 ? item.luma[0] : item.chroma[0];
      second = plane == 0 ? item.luma[1] : item.chroma[1];
      mask   = plane == 0 ? 8191 : 4095;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          int ax;
          int ay;
          int bx;
          int by;
          ax = tile_x_of(plane, ((a & 1) ? first.xb : first.xa) & mask);
          ay = ((((a & 2) != 0) ? first.yb : first.ya) & mask) >> 2;
          bx = tile_x_of(plane, ((b & 1) ? second.xb : second.xa) & mask);
          by = ((((b & 2) != 0) ? second.yb : second.ya) & mask) >> 2;
          // Two lines in one tag bank take two passes, whether or not they share a slot
          if (((ax & 1) == (bx & 1)) && ((ay & 1) == (by & 1)) && ((ax != bx) || (ay != by))) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic texels_t expected_texels(input int plane, input int channel, input footprint_t footprint,
                                              input logic [1:0] token_context);
    texels_t texels;
    int      mask;
    mask = plane == 0 ? 8191 : 4095;
    texels.t00 = texel_code(plane, channel, token_context, footprint.xa & mask, footprint.ya & mask);
    texels.t10 = texel_code(plane, channel, token_context, footprint.xb & mask, footprint.ya & mask);
    texels.t01 = texel_code(plane, channel, token_context, footprint.xa & mask, footprint.yb & mask);
    texels.t11 = texel_code(plane, channel, token_context, footprint.xb & mask, footprint.yb & mask);
    texels.fx  = footprint.fx;
    texels.fy  = footprint.fy;
    return texels;
  endfunction

  // ==========================================================================
  // Token generation
  // ==========================================================================

  function automatic footprint_t make_footprint(input int x_low, input int x_span, input int y_low, input int y_span,
                                                input int mask, input bit clamp);
    footprint_t footprint;
    int         x;
    int         y;
    x = x_low + $urandom_range(x_span - 2, 0);
    y = y_low + $urandom_range(y_span - 2, 0);
    footprint.xa = 13'(x & mask);
    footprint.ya = 13'(y & mask);
    footprint.xb = 13'((clamp && ($urandom_range(9, 0) == 0)) ? x & mask : (x + 1) & mask);
    footprint.yb = 13'((clamp && ($urandom_range(9, 0) == 0)) ? y & mask : (y + 1) & mask);
    footprint.fx = 8'($urandom);
    footprint.fy = 8'($urandom);
    return footprint;
  endfunction

  // Queues an item and its expected output; passes of one token at P = 1
  task automatic queue_item(input item_t item);
    feed.push_back(item);
  endtask

  function automatic expect_t expected_of(input item_t item);
    expect_t expected;
    expected               = '0;
    expected.op            = item.op;
    expected.token_context = item.token_context;
    expected.last          = item.last;
    expected.payload       = item.payload;
    expected.conflict      = item.conflict;
    expected.timed         = item.timed;
    if (item.op == TOKEN_SAMPLE) begin
      for (int pixel = 0; pixel < P; pixel++) begin
        expected.luma[pixel] = expected_texels(0, 0, item.luma[pixel], item.token_context);
        expected.cb[pixel]   = expected_texels(1, 0, item.chroma[pixel], item.token_context);
        expected.cr[pixel]   = expected_texels(1, 1, item.chroma[pixel], item.token_context);
      end
    end
    return expected;
  endfunction

  task automatic queue_sample(input logic [1:0] token_context, input logic [2:0] view,
                              input footprint_t luma [2], input footprint_t chroma [2], input bit timed,
                              input int gap = 0);
    item_t item;
    item               = '0;
    item.gap           = 8'(gap);
    item.op            = TOKEN_SAMPLE;
    item.token_context = token_context;
    item.view          = view;
    item.payload       = 64'($urandom) << 32 | 64'($urandom);
    item.timed         = timed;
    if (P == 2) begin
      item.luma[0]   = luma[0];
      item.chroma[0] = chroma[0];
      item.luma[P-1]   = luma[1];
      item.chroma[P-1] = chroma[1];
      item.last      = 1'b1;
      item.conflict  = token_conflict(item);
      if (item.conflict) begin
        split_tokens++;
      end
      if (token_two_lines(item)) begin
        two_line_tokens++;
      end
      queue_item(item);
    end else begin
      for (int pass = 0; pass < 2; pass++) begin
        item.luma[0]   = luma[pass];
        item.chroma[0] = chroma[pass];
        item.last      = pass == 1;
        queue_item(item);
      end
    end
  endtask

  task automatic queue_config(input logic [2:0] op, input logic [1:0] token_context);
    item_t item;
    item               = '0;
    item.op            = op;
    item.token_context = token_context;
    item.view          = 3'($urandom);
    item.last          = 1'b1;
    item.payload       = 64'($urandom) << 32 | 64'($urandom);
    if (op == TOKEN_LUMA_BASE) begin
      // Mostly small bases, sometimes near the top of the line space
      item.payload[46:0]  = ($urandom_range(3, 0) == 0) ? 47'h7FFF_FFFF_F000 + 47'($urandom_range(4095, 0)) :
                                                           47'($urandom_range(100000, 0));
      item.payload[51:47] = 5'($urandom_range(12, 4));
      if ($urandom_range(7, 0) == 0) begin
        item.payload[51:47] = 5'($urandom_range(31, 20));
      end
    end
    if (op == TOKEN_CHROMA_BASE) begin
      item.payload[46:0] = 47'($urandom) << 15 ^ 47'($urandom);
    end
    queue_item(item);
  endtask

  // The bench applies base tokens to its model when the item is presented
  task automatic apply_config(input item_t item);
    if (item.op == TOKEN_LUMA_BASE) begin
      luma_base_model[item.token_context] = item.payload[46:0];
      pitch_model[item.token_context]     = item.payload[51:47];
    end
    if (item.op == TOKEN_CHROMA_BASE) begin
      chroma_base_model[item.token_context] = item.payload[46:0];
    end
  endtask

  task automatic queue_random(input int count, input int x_span, input int y_span, input int config_percent,
                              input int wrap_percent);
    for (int index = 0; index < count; index++) begin
      int roll;
      roll = $urandom_range(99, 0);
      if (roll < config_percent) begin
        int kind;
        kind = $urandom_range(3, 0);
        case (kind)
          0:       queue_config(TOKEN_LUMA_BASE,   2'($urandom_range(1, 0)));
          1:       queue_config(TOKEN_CHROMA_BASE, 2'($urandom_range(1, 0)));
          2:       queue_config(TOKEN_VIEW_ENTRY,  2'($urandom_range(1, 0)));
          default: queue_config(3'($urandom_range(TOKEN_MATRIX_B, TOKEN_MATRIX_R)), 2'($urandom));
        endcase
      end else begin
        footprint_t luma   [2];
        footprint_t chroma [2];
        logic [1:0] token_context;
        logic [2:0] view;
        bit         wrap;
        int         neighbour;

        wrap = $urandom_range(99, 0) < wrap_percent;
        if (wrap) begin
          luma[0]   = make_footprint(8190, 4, 8190, 4, 8191, 1'b0);
          chroma[0] = make_footprint(4094, 4, 4094, 4, 4095, 1'b0);
        end else begin
          luma[0]   = make_footprint(0, x_span, 0, y_span, 8191, 1'b1);
          chroma[0] = make_footprint(0, x_span / 2, 0, y_span / 2, 4095, 1'b1);
        end

        // The second pixel is mostly the quad neighbour, sometimes anywhere
        if (wrap) begin
          luma[1]   = make_footprint(8190, 4, 8190, 4, 8191, 1'b0);
          chroma[1] = make_footprint(4094, 4, 4094, 4, 4095, 1'b0);
        end else if ($urandom_range(3, 0) == 0) begin
          luma[1]   = make_footprint(0, x_span, 0, y_span, 8191, 1'b1);
          chroma[1] = make_footprint(0, x_span / 2, 0, y_span / 2, 4095, 1'b1);
        end else begin
          neighbour    = int'(luma[0].xb);
          luma[1]      = luma[0];
          chroma[1]    = chroma[0];
          luma[1].xa   = 13'(neighbour);
          luma[1].xb   = 13'((neighbour + 1 < x_span) ? neighbour + 1 : neighbour);
          chroma[1].fx = 8'($urandom);
        end
        token_context = 2'($urandom_range(1, 0));
        view          = 3'($urandom_range(1, 0));
        queue_sample(token_context, view, luma, chroma, 1'b0);
      end
    end
  endtask

  // ==========================================================================
  // Front end model
  // ==========================================================================

  logic feed_enable        = 1'b0;
  int   presented_at       = 0;
  bit   presented_timed    = 1'b0;
  bit   presented_conflict = 1'b0;
  int   idle_left          = -1;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    // fp_advance must be high whenever no token waits
    if (rst_core_n && !fp_valid) begin
      check(fp_advance === 1'b1, "fp_advance low with no token");
    end

    if (!rst_core_n || !feed_enable) begin
      fp_valid <= 1'b0;
    end else begin
      if (fp_valid && fp_advance && presented_timed) begin
        timed_tokens++;
        check(core_cycle - presented_at + 1 == (presented_conflict ? 2 : 1),
              $sformatf("token held %0d cycles, conflict %0d", core_cycle - presented_at + 1, presented_conflict));
      end
      if (!fp_valid || fp_advance) begin
        if ((feed.size() > 0) && (idle_left < 0)) begin
          idle_left = int'(feed[0].gap);
        end
        if (idle_left > 0) begin
          idle_left--;
          fp_valid        <= 1'b0;
          presented_timed  = 1'b0;
        end else if ((feed.size() > 0) && core_running && ($urandom_range(99, 0) >= bubble_percent)) begin
          item_t item;
          idle_left = -1;
          item      = feed.pop_front();
          apply_config(item);
          fp_valid   <= 1'b1;
          fp_op      <= item.op;
          fp_context <= item.token_context;
          fp_view    <= item.view;
          fp_payload <= item.payload;
          fp_last    <= item.last;
          for (int pixel = 0; pixel < P; pixel++) begin
            fp_luma[pixel]   <= item.luma[pixel];
            fp_chroma[pixel] <= item.chroma[pixel];
          end
          inflight.push_back(expected_of(item));
          first_cycle.push_back(core_cycle + 1);
          presented_at       = core_cycle + 1;
          presented_timed    = item.timed;
          presented_conflict = item.conflict;
        end else begin
          fp_valid        <= 1'b0;
          presented_timed  = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Texel checker
  // ==========================================================================

  int tx_count          = 0;
  int core_reset_cycles = 0;

  always @(posedge clk_core) begin
    core_reset_cycles <= rst_core_n ? 0 : core_reset_cycles + 1;
    if (!rst_core_n) begin
      if (core_reset_cycles >= 2) begin
        check(tx_valid === 1'b0, "texels during a core reset");
      end
    end else if (tx_valid === 1'b1) begin
      tx_count++;
      if (inflight.size() == 0) begin
        check(1'b0, "texels with no token outstanding");
      end else begin
        expect_t expected;
        int      presented;
        expected  = inflight.pop_front();
        presented = first_cycle.pop_front();
        check((tx_op == expected.op) && (tx_context == expected.token_context) && (tx_last == expected.last),
              $sformatf("token header: op %0d/%0d context %0d/%0d last %0d/%0d", tx_op, expected.op,
                        tx_context, expected.token_context, tx_last, expected.last));
        if (expected.op == TOKEN_SAMPLE) begin
          for (int pixel = 0; pixel < P; pixel++) begin
            check(tx_luma[pixel] == expected.luma[pixel],
                  $sformatf("luma lane %0d: %h expected %h", pixel, tx_luma[pixel], expected.luma[pixel]));
            check(tx_cb[pixel] == expected.cb[pixel],
                  $sformatf("cb lane %0d: %h expected %h", pixel, tx_cb[pixel], expected.cb[pixel]));
            check(tx_cr[pixel] == expected.cr[pixel],
                  $sformatf("cr lane %0d: %h expected %h", pixel, tx_cr[pixel], expected.cr[pixel]));
          end
        end else begin
          check(tx_payload == expected.payload, $sformatf("payload %h expected %h", tx_payload, expected.payload));
        end
        if (expected.timed) begin
          check(core_cycle - presented == (expected.conflict ? 4 : 3),
                $sformatf("hit latency %0d, conflict %0d", core_cycle - presented, expected.conflict));
        end
      end
    end
  end

  // ==========================================================================
  // L2 model
  // ==========================================================================

  miss_t                 pending [$];
  int                    fill_beat           = 0;
  logic                  miss_waiting        = 1'b0;
  logic [MISS_WIDTH-1:0] miss_held           = '0;
  bit                    stray_request       = 1'b0;
  int                    fabric_reset_cycles = 0;
  int                    reset_after_beat    = -1;
  int                    reset_countdown     = -1;

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    fabric_reset_cycles <= rst_fabric_n ? 0 : fabric_reset_cycles + 1;
    if (!rst_fabric_n) begin
      if (fabric_reset_cycles >= 2) begin
        check(pmiss_valid === 1'b0, "miss request during a fabric reset");
      end
      pending.delete();
      fill_beat    = 0;
      miss_waiting = 1'b0;
      pfill_valid <= 1'b0;
      pmiss_ready <= 1'b0;
    end else begin
      // Fabric reset a set number of edges after the last beat of the last line
      if (reset_countdown == 0) begin
        rst_fabric_n <= 1'b0;
      end
      if (reset_countdown >= 0) begin
        reset_countdown--;
      end

      // A miss request stays unchanged until taken
      if (miss_waiting) begin
        check((pmiss_valid === 1'b1) && (pmiss_data == miss_held), "miss request changed before it was taken");
      end
      miss_waiting = (pmiss_valid === 1'b1) && !pmiss_ready;
      miss_held    = pmiss_data;

      if ((pmiss_valid === 1'b1) && pmiss_ready) begin
        miss_t miss;
        miss.plane    = pmiss_data[47];
        miss.line     = pmiss_data[46:0];
        miss.ready_at = 32'(fabric_cycle + latency_minimum + $urandom_range(latency_range, 0));
        pending.push_back(miss);
        miss_count++;
      end
      pmiss_ready <= $urandom_range(99, 0) < ready_percent;

      pfill_valid <= 1'b0;
      if (stray_request && (pending.size() == 0) && (fill_beat == 0)) begin
        stray_request = 1'b0;
        stray_beats++;
        pfill_valid <= 1'b1;
        pfill_data  <= {FILL_WIDTH{1'b1}};
      end else if ((pending.size() > 0) && (pending[0].ready_at <= 32'(fabric_cycle)) &&
                   ($urandom_range(99, 0) >= fill_gap_percent)) begin
        pfill_valid <= 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          pfill_data[64 * bank +: 64] <= bank_word(int'(pending[0].plane), pending[0].line, fill_beat, bank);
        end
        if (fill_beat == 1) begin
          void'(pending.pop_front());
          fill_beat = 0;
          // The design samples the reset this many edges after the beat
          if ((reset_after_beat >= 0) && (pending.size() == 0)) begin
            if (reset_after_beat == 0) begin
              rst_fabric_n <= 1'b0;
            end
            reset_countdown  = reset_after_beat - 1;
            reset_after_beat = -1;
          end
        end else begin
          fill_beat = 1;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic drain(input string phase);
    int guard;
    guard = 0;
    while (((feed.size() > 0) || (inflight.size() > 0) || fp_valid) && (guard < 50000)) begin
      @(posedge clk_core);
      guard++;
    end
    check(guard < 50000, {"drain of ", phase});
    if (guard >= 50000) begin
      $display("line_store: %0d passed, %0d failed", passed, failed);
      $fatal(1, "line store bench stuck in %s", phase);
    end
    wait_core(20);
  endtask

  task automatic reset_model();
    for (int index = 0; index < 4; index++) begin
      luma_base_model[index]   = '0;
      chroma_base_model[index] = '0;
      pitch_model[index]       = '0;
    end
  endtask

  task automatic wait_running();
    int guard;
    guard = 0;
    while ((core_running !== 1'b1) && (guard < 2000)) begin
      @(posedge clk_core);
      guard++;
    end
    check(core_running === 1'b1, "core side running after reset");
  endtask

  // Pins change just after an edge of their own clock. A change at the edge
  // itself would race the design in a simulator that runs the bench's
  // nonblocking assignments as blocking ones.
  task automatic set_core_reset(input logic value);
    @(posedge clk_core);
    #1;
    rst_core_n = value;
  endtask

  task automatic set_fabric_reset(input logic value);
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = value;
  endtask

  task automatic core_reset_begin();
    set_core_reset(1'b0);
    feed_enable = 1'b0;
    @(posedge clk_core);
    feed.delete();
    wait_core(2);
    inflight.delete();
    first_cycle.delete();
    reset_model();
  endtask

  task automatic core_reset_end();
    check(core_running === 1'b0, "core side stopped during a core reset");
    set_core_reset(1'b1);
    wait_running();
    feed_enable = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_begin();
    wait_core(cycles);
    core_reset_end();
  endtask

  task automatic release_resets(input bit core, input bit fabric);
    fork
      if (core) begin
        set_core_reset(1'b1);
      end
      if (fabric) begin
        set_fabric_reset(1'b1);
      end
    join
  endtask

  // The chosen pins low for the minimum length
  task automatic reset_minimum(input bit core, input bit fabric);
    time started;
    @(posedge clk_core);
    #1;
    started = $time;
    if (core) begin
      rst_core_n  = 1'b0;
      feed_enable = 1'b0;
    end
    if (fabric) begin
      rst_fabric_n = 1'b0;
    end
    if (core) begin
      @(posedge clk_core);
      feed.delete();
      wait_core(2);
      inflight.delete();
      first_cycle.delete();
      reset_model();
    end
    #(started + RESET_LOW - $time);
    release_resets(core, fabric);
    if (core) begin
      wait_running();
      feed_enable = 1'b1;
    end
  endtask

  // With no token, no miss goes out and a stray beat is dropped
  task automatic check_quiet(input string phase);
    int misses;
    misses        = miss_count;
    stray_request = 1'b1;
    wait_core(300);
    check(miss_count == misses, {"miss request with no token after ", phase});
    check(!stray_request, {"stray beat not sent after ", phase});
  endtask

  // One token whose luma and chroma lines are both new, in tile (x, y)
  task automatic queue_new_tile(input int tile_x, input int tile_y, input logic [1:0] token_context);
    footprint_t luma   [2];
    footprint_t chroma [2];
    luma[0].xa   = 13'(8 * tile_x + 2);
    luma[0].xb   = 13'(8 * tile_x + 3);
    luma[0].ya   = 13'(4 * tile_y + 1);
    luma[0].yb   = 13'(4 * tile_y + 2);
    luma[0].fx   = 8'($urandom);
    luma[0].fy   = 8'($urandom);
    chroma[0].xa = 13'(4 * tile_x + 1);
    chroma[0].xb = 13'(4 * tile_x + 2);
    chroma[0].ya = 13'(4 * tile_y + 1);
    chroma[0].yb = 13'(4 * tile_y + 2);
    chroma[0].fx = 8'($urandom);
    chroma[0].fy = 8'($urandom);
    luma[1]      = luma[0];
    chroma[1]    = chroma[0];
    queue_sample(token_context, 3'd0, luma, chroma, 1'b0);
  endtask

  // A fabric reset sampled a set number of edges after the last fill beat. A
  // line whose last beat came before the reset is not requested again.
  task automatic fill_before_fabric_reset(input int offset, input int tile);
    int misses;
    queue_new_tile(tile, 40, 2'd1);
    reset_after_beat = offset;
    wait (rst_fabric_n === 1'b0);
    misses = miss_count;
    #(RESET_LOW);
    release_resets(1'b0, 1'b1);
    drain("fill before a fabric reset");
    check(miss_count - misses == ((offset == 0) ? 1 : 0),
          $sformatf("%0d lines requested again after a fabric reset %0d edges after the last beat",
                    miss_count - misses, offset));
  endtask

  // Region of 8 by 8 luma tiles and 8 by 4 chroma tiles, every line in its own slot
  task automatic warm_region(input int x_low, input int y_low, input logic [1:0] token_context, input logic [2:0] view);
    for (int tile_y = 0; tile_y < 8; tile_y++) begin
      for (int tile_x = 0; tile_x < 8; tile_x++) begin
        footprint_t luma   [2];
        footprint_t chroma [2];
        luma[0].xa   = 13'(x_low + 8 * tile_x + 2);
        luma[0].xb   = 13'(x_low + 8 * tile_x + 3);
        luma[0].ya   = 13'(y_low + 4 * tile_y + 1);
        luma[0].yb   = 13'(y_low + 4 * tile_y + 2);
        luma[0].fx   = 8'($urandom);
        luma[0].fy   = 8'($urandom);
        chroma[0].xa = 13'(x_low / 2 + 4 * tile_x + 1);
        chroma[0].xb = 13'(x_low / 2 + 4 * tile_x + 2);
        chroma[0].ya = 13'(y_low / 2 + 4 * (tile_y % 4) + 1);
        chroma[0].yb = 13'(y_low / 2 + 4 * (tile_y % 4) + 2);
        chroma[0].fx = 8'($urandom);
        chroma[0].fy = 8'($urandom);
        luma[1]      = luma[0];
        chroma[1]    = chroma[0];
        queue_sample(token_context, view, luma, chroma, 1'b0);
      end
    end
  endtask

  task automatic timed_region(input int count, input int x_low, input int y_low, input logic [1:0] token_context,
                              input logic [2:0] view);
    int queued;
    queued = 0;
    while (queued < count) begin
      footprint_t luma   [2];
      footprint_t chroma [2];
      item_t      probe;
      for (int pixel = 0; pixel < 2; pixel++) begin
        luma[pixel]   = make_footprint(x_low, 64, y_low, 32, 8191, 1'b1);
        chroma[pixel] = make_footprint(x_low / 2, 32, y_low / 2, 16, 4095, 1'b1);
      end
      probe               = '0;
      probe.view          = view;
      probe.token_context = token_context;
      probe.luma[0]       = luma[0];
      probe.chroma[0]     = chroma[0];
      probe.luma[P-1]     = luma[P-1];
      probe.chroma[P-1]   = chroma[P-1];
      if (!token_two_lines(probe)) begin
        queue_sample(token_context, view, luma, chroma, 1'b1);
        queued++;
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int pixel = 0; pixel < P; pixel++) begin
      fp_luma[pixel]   = '0;
      fp_chroma[pixel] = '0;
    end
    reset_model();
    stray_request = 1'b0;
    core_cycle    = 0;
    fabric_cycle  = 0;

    // Power-on reset of both domains at the minimum length, from any start state
    #(RESET_LOW);
    release_resets(1'b1, 1'b1);
    wait_running();
    check_quiet("power-on");
    feed_enable = 1'b1;

    // Random traffic with misses, evictions and stale marks
    queue_random(1500, 192, 96, 6, 2);
    drain("random traffic");

    // Hits only: conflict holds and latency
    warm_region(1024, 512, 2'd2, 3'd5);
    drain("warm-up");
    bubble_percent = 30;
    timed_region(400, 1024, 512, 2'd2, 3'd5);
    drain("timed hits");
    bubble_percent = 10;

    // Two lines in one slot
    for (int index = 0; index < 200; index++) begin
      footprint_t luma   [2];
      footprint_t chroma [2];
      luma[0]      = make_footprint(256, 64, 256, 32, 8191, 1'b1);
      chroma[0]    = make_footprint(128, 32, 128, 16, 4095, 1'b1);
      luma[1]      = luma[0];
      chroma[1]    = chroma[0];
      luma[1].xa   = luma[0].xa + 13'd64;
      luma[1].xb   = luma[0].xb + 13'd64;
      chroma[1].ya = chroma[0].ya + 13'd32;
      chroma[1].yb = chroma[0].yb + 13'd32;
      queue_sample(2'd3, 3'd1, luma, chroma, 1'b0);
    end
    drain("two lines in one slot");

    // A hit token reaches the tag stage as the last queued pass leaves
    ready_percent    = 100;
    fill_gap_percent = 0;
    latency_range    = 0;
    bubble_percent   = 0;
    for (int gap = 0; gap < 240; gap++) begin
      footprint_t luma   [2];
      footprint_t chroma [2];
      latency_minimum = 10 + gap % 3;
      queue_config(TOKEN_LUMA_BASE, 2'd3);
      luma[0]   = make_footprint(64, 64, 64, 32, 8191, 1'b0);
      chroma[0] = make_footprint(32, 32, 32, 16, 4095, 1'b0);
      luma[1]   = luma[0];
      chroma[1] = chroma[0];
      queue_sample(2'd3, 3'd0, luma, chroma, 1'b0);
      queue_sample(2'd3, 3'd0, luma, chroma, 1'b0, gap / 3);
      drain("queue drain race");
    end
    ready_percent    = 70;
    fill_gap_percent = 20;
    latency_minimum  = 10;
    latency_range    = 50;
    bubble_percent   = 10;

    // A beat with no miss outstanding
    stray_request = 1'b1;
    repeat (20) @(posedge clk_fabric);
    queue_random(200, 128, 64, 4, 0);
    drain("stray beat");

    // Fabric reset with misses in flight
    latency_minimum = 60;
    queue_random(600, 192, 96, 4, 1);
    wait_core(300);
    set_fabric_reset(1'b0);
    repeat (40) @(posedge clk_fabric);
    check(core_running === 1'b1, "core side keeps running through a fabric reset");
    set_fabric_reset(1'b1);
    drain("fabric reset");

    // Core reset with misses in flight; their fills return after the first new misses
    latency_minimum = 250;
    queue_random(600, 192, 96, 4, 1);
    wait_core(300);
    ready_percent = 0;
    for (int guard = 0; (guard < 1000) && (pmiss_valid !== 1'b1); guard++) begin
      @(posedge clk_core);
    end
    wait_core(5);
    check(pmiss_valid === 1'b1, "miss request waiting on the port at the core reset");
    core_reset(60);
    ready_percent   = 70;
    latency_minimum = 10;
    queue_random(800, 192, 96, 4, 1);
    drain("core reset");

    // Both domains reset together, the fabric side released first
    latency_minimum = 100;
    queue_random(400, 192, 96, 4, 1);
    wait_core(200);
    set_fabric_reset(1'b0);
    core_reset_begin();
    repeat (40) @(posedge clk_fabric);
    set_fabric_reset(1'b1);
    repeat (30) @(posedge clk_fabric);
    core_reset_end();
    latency_minimum = 10;
    queue_random(400, 192, 96, 4, 1);
    drain("overlapping resets");

    // Each domain alone and both together at the minimum length, in traffic
    for (int round = 0; round < 3; round++) begin
      latency_minimum = 60;
      queue_random(300, 192, 96, 4, 1);
      wait_core(150 + 40 * round);
      reset_minimum(round != 1, round != 0);
      latency_minimum = 10;
      queue_random(200, 192, 96, 4, 1);
      drain("minimum resets");
    end
    reset_minimum(1'b1, 1'b1);
    check_quiet("both resets at the minimum length");

    // A sample waits on a busy slot with an image base right behind it
    ready_percent    = 100;
    fill_gap_percent = 0;
    latency_range    = 0;
    bubble_percent   = 0;
    for (int round = 0; round < 8; round++) begin
      footprint_t luma   [2];
      footprint_t chroma [2];
      luma[0]   = make_footprint(64 * round, 64, 512, 32, 8191, 1'b0);
      chroma[0] = make_footprint(32 * round, 32, 256, 16, 4095, 1'b0);
      luma[1]   = luma[0];
      chroma[1] = chroma[0];
      queue_sample(2'd1, 3'd2, luma, chroma, 1'b0);
      luma[0].xa = luma[0].xa + 13'd64;
      luma[0].xb = luma[0].xb + 13'd64;
      luma[1]    = luma[0];
      queue_sample(2'd1, 3'd2, luma, chroma, 1'b0);
      queue_config(TOKEN_LUMA_BASE, 2'd1);
      queue_sample(2'd1, 3'd2, luma, chroma, 1'b0);
      drain("base behind a waiting sample");
    end

    // Fills that complete around a fabric reset
    for (int offset = 0; offset < 4; offset++) begin
      fill_before_fabric_reset(offset, 100 + offset);
    end
    ready_percent    = 70;
    fill_gap_percent = 20;
    latency_range    = 50;
    bubble_percent   = 10;

    $display("line store bench: %0d texel outputs, %0d misses, %0d conflicting tokens, %0d with two lines in one tag bank, %0d timed tokens, %0d stray beats",
             tx_count, miss_count, split_tokens, two_line_tokens, timed_tokens, stray_beats);
    $display("line_store: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "line store bench failed");
    end
    $finish;
  end

endmodule
