// ============================================================================
// ktex_pipe_front_tb.sv : unit bench of the pipe's address and pixel units
// ============================================================================

module ktex_pipe_front_tb;
  import ktex_pkg::*;

  localparam int P              = PIXELS_PER_PIPE;
  localparam int FRONT_LATENCY  = 4;
  localparam int BACK_LATENCY   = 4;
  localparam int ROUNDS         = 2;
  localparam int TIMED_CYCLES   = 400;
  localparam int RANDOM_CYCLES  = 3000;
  localparam int CYCLE_LIMIT    = 40000;
  localparam int REPORT_LIMIT   = 20;
  localparam int XF_WIDTH       = COORD_WIDTH + POS_WIDTH - SUBTEXEL_BITS;

  // ==========================================================================
  // Clock, reset and counters
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  int   cycle;
  int   passed;
  int   failed;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // ==========================================================================
  // Random numbers, the same in every simulator
  // ==========================================================================

  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [TOKEN_WIDTH-1:0] random_token_bits();
    logic [63:0] high;
    logic [63:0] low;
    high = random64();
    low  = random64();
    return {high[TOKEN_WIDTH-65:0], low};
  endfunction

  // ==========================================================================
  // Front end under test
  // ==========================================================================

  logic                     advance;
  logic                     front_clk;
  logic                     preq_valid;
  logic [TOKEN_WIDTH-1:0]   preq_data;
  logic                     preq_credit;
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
  logic [XF_WIDTH-1:0]      map_position    [P][2];
  logic                     fp_valid;
  logic [2:0]               fp_op;
  logic [1:0]               fp_context;
  logic [2:0]               fp_view;
  logic [63:0]              fp_payload;
  footprint_t               fp_luma         [P];
  footprint_t               fp_chroma       [P];

  ktex_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (1'b0),
    .gated_clk   (front_clk)
  );

  ktex_input_fifo u_input_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (preq_valid),
    .in_token   (preq_data),
    .credit     (preq_credit),
    .advance    (advance),
    .head_last  (head_last),
    .head_valid (head_valid),
    .head_token (head_token)
  );

  ktex_view_table u_view_table (
    .clk           (clk),
    .stage_clk     (front_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .advance       (advance),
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

  ktex_address_map u_address_map (
    .clk             (clk),
    .stage_clk       (front_clk),
    .rst_n           (rst_n),
    .advance         (advance),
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
    .clk             (clk),
    .stage_clk       (front_clk),
    .rst_n           (rst_n),
    .advance         (advance),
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

  // ==========================================================================
  // Back end under test
  // ==========================================================================

  logic                   tx_valid;
  logic [2:0]             tx_op;
  logic [1:0]             tx_context;
  logic [63:0]            tx_payload;
  logic                   tx_last;
  texels_t                tx_luma        [P];
  texels_t                tx_cb          [P];
  texels_t                tx_cr          [P];
  logic                   filter_valid;
  logic                   filter_last;
  logic [SAMPLE_BITS-1:0] filter_luma    [P];
  logic [SAMPLE_BITS-1:0] filter_cb      [P];
  logic [SAMPLE_BITS-1:0] filter_cr      [P];
  logic                   pres_valid;
  logic [PRES_WIDTH-1:0]  pres_data;

  ktex_bilinear u_bilinear (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // ==========================================================================
  // Footprint reference, interface specification section 6.1
  // ==========================================================================

  function automatic longint clamp_to_size(input longint value, input longint size);
    if (size <= 0 || value < 0) begin
      return 0;
    end
    if (value > size - 1) begin
      return size - 1;
    end
    return value;
  endfunction

  function automatic void axis_reference(
    input  longint coordinate,
    input  longint size,
    input  longint origin,
    input  longint siting,
    output longint luma_a,
    output longint luma_b,
    output longint luma_fraction,
    output longint chroma_a,
    output longint chroma_b,
    output longint chroma_fraction
  );
    longint position;
    longint shifted;
    longint luma_floor;
    longint chroma_shifted;
    longint chroma_floor;

    position        = (coordinate * size) >>> 8;
    shifted         = position - 128;
    luma_floor            = shifted >>> 8;
    luma_fraction   = shifted & 255;
    luma_a          = (origin + clamp_to_size(luma_floor, size)) % 8192;
    luma_b          = (origin + clamp_to_size(luma_floor + 1, size)) % 8192;

    chroma_shifted  = (position - 128 - 128 * siting) >>> 1;
    chroma_floor     = chroma_shifted >>> 8;
    chroma_fraction = chroma_shifted & 255;
    chroma_a        = ((origin >> 1) + clamp_to_size(chroma_floor, size >> 1)) % 4096;
    chroma_b        = ((origin >> 1) + clamp_to_size(chroma_floor + 1, size >> 1)) % 4096;
  endfunction

  function automatic void footprint_reference(
    input  logic [31:0] pixel,
    input  view_entry_t entry,
    output footprint_t  luma,
    output footprint_t  chroma
  );
    longint luma_a   [2];
    longint luma_b   [2];
    longint luma_f   [2];
    longint chroma_a [2];
    longint chroma_b [2];
    longint chroma_f [2];

    axis_reference(longint'(pixel[15:0]), longint'(entry.width), longint'(entry.origin_x),
                   longint'(entry.siting_x), luma_a[0], luma_b[0], luma_f[0],
                   chroma_a[0], chroma_b[0], chroma_f[0]);
    axis_reference(longint'(pixel[31:16]), longint'(entry.height), longint'(entry.origin_y),
                   longint'(entry.siting_y), luma_a[1], luma_b[1], luma_f[1],
                   chroma_a[1], chroma_b[1], chroma_f[1]);

    luma.xa   = POS_WIDTH'(luma_a[0]);
    luma.xb   = POS_WIDTH'(luma_b[0]);
    luma.ya   = POS_WIDTH'(luma_a[1]);
    luma.yb   = POS_WIDTH'(luma_b[1]);
    luma.fx   = SUBTEXEL_BITS'(luma_f[0]);
    luma.fy   = SUBTEXEL_BITS'(luma_f[1]);
    chroma.xa = POS_WIDTH'(chroma_a[0]);
    chroma.xb = POS_WIDTH'(chroma_b[0]);
    chroma.ya = POS_WIDTH'(chroma_a[1]);
    chroma.yb = POS_WIDTH'(chroma_b[1]);
    chroma.fx = SUBTEXEL_BITS'(chroma_f[0]);
    chroma.fy = SUBTEXEL_BITS'(chroma_f[1]);
  endfunction

  // ==========================================================================
  // Filter and colour reference, sections 6.5 and 6.6
  // ==========================================================================

  function automatic longint filter_reference(input texels_t texels);
    longint left;
    longint right;
    longint up;
    longint down;
    longint top;
    longint bottom;

    right  = longint'(texels.fx);
    left   = 256 - right;
    down   = longint'(texels.fy);
    up     = 256 - down;
    top    = longint'(texels.t00) * left + longint'(texels.t10) * right;
    bottom = longint'(texels.t01) * left + longint'(texels.t11) * right;
    return (top * up + bottom * down + 32768) >> 16;
  endfunction

  function automatic logic [15:0] colour_reference(
    input logic [63:0] row,
    input longint      luma,
    input longint      cb,
    input longint      cr
  );
    longint accumulator;
    longint code;

    accumulator = longint'(signed'(row[15:0])) * luma
                + longint'(signed'(row[31:16])) * cb
                + longint'(signed'(row[47:32])) * cr
                + longint'(signed'(row[63:48])) * 256
                + 2048;
    code = accumulator >>> 12;
    if (code < 0) begin
      code = 0;
    end
    if (code > 1023) begin
      code = 1023;
    end
    return {10'(code), 6'b0};
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [POS_WIDTH-1:0] random_size();
    case (random_below(8))
      0:       return POS_WIDTH'(random_below(4));
      1:       return POS_WIDTH'(8191 - random_below(3));
      2:       return POS_WIDTH'(random_below(64));
      default: return POS_WIDTH'(random64());
    endcase
  endfunction

  function automatic logic [15:0] random_coordinate();
    logic [15:0] corners [12] = '{16'd0, 16'd1, 16'd127, 16'd128, 16'd255, 16'd256,
                                   16'd383, 16'd384, 16'd32768, 16'd65280, 16'd65408, 16'd65535};
    if (chance(25)) begin
      return corners[random_below(12)];
    end
    return 16'(random64());
  endfunction

  function automatic logic [SUBTEXEL_BITS-1:0] random_weight();
    case (random_below(6))
      0:       return '0;
      1:       return '1;
      default: return SUBTEXEL_BITS'(random64());
    endcase
  endfunction

  function automatic texels_t random_texels();
    texels_t     texels;
    logic [63:0] bits;
    bits      = random64();
    texels    = bits[$bits(texels_t)-1:0];
    texels.fx = random_weight();
    texels.fy = random_weight();
    if (chance(10)) begin
      texels.t00 = '1;
      texels.t10 = '1;
      texels.t01 = '1;
      texels.t11 = '1;
    end
    return texels;
  endfunction

  // Mostly coefficients near a real conversion, so outputs fall inside 0 to
  // 1023, and some full-range rows that saturate. Offsets within 8 of either
  // end catch a rounding term that wraps.
  function automatic logic [63:0] random_matrix_row();
    logic [63:0] row;
    row = random64();
    if (chance(70)) begin
      for (int column = 0; column < 3; column++) begin
        row[16 * column +: 16] = 16'(random_below(12288) - 4096);
      end
      row[63:48] = 16'(random_below(16384) - 8192);
    end else if (chance(30)) begin
      row[16 * random_below(3) +: 16] = 16'h8000;
      row[63:48] = chance(50) ? 16'(16'h7ff8 + random_below(8)) : 16'(16'h8000 + random_below(8));
    end
    return row;
  endfunction

  // ==========================================================================
  // Front-end model and checks
  // ==========================================================================

  typedef struct packed {
    logic [2:0]             op;
    logic [1:0]             context_id;
    logic [2:0]             view;
    logic [63:0]            payload;
    footprint_t [P-1:0]     luma;
    footprint_t [P-1:0]     chroma;
    logic                   timed;
    logic [31:0]            due;
  } front_expect_t;

  front_expect_t front_queue [$];
  view_entry_t   shadow_view [32];
  bit            shadow_written [32];
  int            credits;
  int            timed_start;
  bit            timed_phase;
  bit            sending;
  bit            previous_advance;
  int            stall_left;
  int            front_sent;
  int            front_seen;

  logic                   previous_fp_valid;
  logic [2:0]             previous_fp_op;
  logic [1:0]             previous_fp_context;
  logic [2:0]             previous_fp_view;
  logic [63:0]            previous_fp_payload;
  footprint_t [P-1:0]     previous_fp_luma;
  footprint_t [P-1:0]     previous_fp_chroma;
  footprint_t [P-1:0]     current_fp_luma;
  footprint_t [P-1:0]     current_fp_chroma;

  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      current_fp_luma[lane]   = fp_luma[lane];
      current_fp_chroma[lane] = fp_chroma[lane];
    end
  end

  task automatic front_reset_model();
    front_queue.delete();
    credits          = PIPE_FIFO_DEPTH;
    timed_start      = 0;
    previous_advance = 1'b1;
    stall_left       = 0;
    for (int index = 0; index < 32; index++) begin
      shadow_written[index] = 1'b0;
    end
  endtask

  // Queue the passes of one token. While the front end never stalls, the
  // head takes one cycle per pass, which gives each pass its cycle at the
  // footprint register.
  task automatic front_expect(input logic [TOKEN_WIDTH-1:0] token);
    front_expect_t expect_entry;
    logic [2:0]    op;
    int            passes;
    int            start;
    view_entry_t   entry;

    op     = token[TOKEN_OP_LSB +: 3];
    passes = (P == 1 && op == TOKEN_SAMPLE) ? 2 : 1;
    start  = (timed_start > cycle) ? timed_start : cycle;
    entry  = shadow_view[{token[TOKEN_CONTEXT_LSB +: 2], token[TOKEN_VIEW_LSB +: 3]}];

    for (int pass = 0; pass < passes; pass++) begin
      expect_entry            = '0;
      expect_entry.op         = op;
      expect_entry.context_id = token[TOKEN_CONTEXT_LSB +: 2];
      expect_entry.view       = token[TOKEN_VIEW_LSB +: 3];
      expect_entry.payload    = token[63:0];
      expect_entry.timed      = timed_phase;
      expect_entry.due        = 32'(start + pass + FRONT_LATENCY);
      if (op == TOKEN_SAMPLE) begin
        for (int lane = 0; lane < P; lane++) begin
          footprint_reference(token[32 * (lane + pass) +: 32], entry,
                              expect_entry.luma[lane], expect_entry.chroma[lane]);
        end
      end
      front_queue.push_back(expect_entry);
    end
    timed_start = start + passes;

    if (op == TOKEN_VIEW_ENTRY) begin
      shadow_view[{token[TOKEN_CONTEXT_LSB +: 2], token[TOKEN_VIEW_LSB +: 3]}]    = view_entry_t'(token[53:0]);
      shadow_written[{token[TOKEN_CONTEXT_LSB +: 2], token[TOKEN_VIEW_LSB +: 3]}] = 1'b1;
    end
  endtask

  function automatic logic [TOKEN_WIDTH-1:0] random_token(input int written_count);
    logic [TOKEN_WIDTH-1:0] token;
    logic [4:0]             address;
    view_entry_t            entry;
    int                     kind;

    token = random_token_bits();
    kind  = random_below(100);
    if (written_count < 6 || kind < 10) begin
      token          = random_token_bits();
      entry          = token[$bits(view_entry_t)-1:0];
      entry.width    = random_size();
      entry.height   = random_size();
      token[53:0]    = entry;
      token[71:69]   = TOKEN_VIEW_ENTRY;
    end else if (kind < 25) begin
      token[71:69]   = 3'(2 + random_below(5));
    end else begin
      do begin
        address = 5'(random_below(32));
      end while (!shadow_written[address]);
      token[TOKEN_CONTEXT_LSB +: 2] = address[4:3];
      token[TOKEN_VIEW_LSB +: 3]    = address[2:0];
      token[71:69]                  = TOKEN_SAMPLE;
      for (int pixel = 0; pixel < 2; pixel++) begin
        token[32 * pixel +: 16]      = random_coordinate();
        token[32 * pixel + 16 +: 16] = random_coordinate();
      end
    end
    return token;
  endfunction

  task automatic front_step();
    front_expect_t          expected;
    bit                     take;
    int                     written_count;
    logic [TOKEN_WIDTH-1:0] token;

    // Held footprint while stalled
    if (!previous_advance) begin
      check(fp_valid === previous_fp_valid && fp_op === previous_fp_op
            && fp_context === previous_fp_context && fp_view === previous_fp_view
            && fp_payload === previous_fp_payload && current_fp_luma === previous_fp_luma
            && current_fp_chroma === previous_fp_chroma,
            "footprint changed during a stall");
    end

    // Advance for this cycle
    if (timed_phase) begin
      advance = 1'b1;
    end else if (stall_left > 0) begin
      advance = 1'b0;
      stall_left--;
    end else begin
      advance = chance(65);
      if (chance(2)) begin
        stall_left = 10 + random_below(20);
      end
    end

    // Footprint taken by the line store
    take = (fp_valid === 1'b1) && advance;
    if (take) begin
      if (front_queue.size() == 0) begin
        check(1'b0, "footprint with no token sent");
      end else begin
        expected = front_queue.pop_front();
        front_seen++;
        check(fp_op === expected.op && fp_context === expected.context_id && fp_view === expected.view,
              $sformatf("footprint op %0d context %0d view %0d, expected %0d %0d %0d",
                        fp_op, fp_context, fp_view, expected.op, expected.context_id, expected.view));
        if (expected.op == TOKEN_SAMPLE) begin
          for (int lane = 0; lane < P; lane++) begin
            check(current_fp_luma[lane] === expected.luma[lane],
                  $sformatf("luma lane %0d %h, expected %h", lane, current_fp_luma[lane], expected.luma[lane]));
            check(current_fp_chroma[lane] === expected.chroma[lane],
                  $sformatf("chroma lane %0d %h, expected %h", lane, current_fp_chroma[lane], expected.chroma[lane]));
          end
        end else begin
          check(fp_payload === expected.payload, "configuration payload");
        end
        if (expected.timed) begin
          check(cycle == int'(expected.due),
                $sformatf("footprint in cycle %0d, expected %0d", cycle, expected.due));
        end
      end
    end
    if (fp_valid === 1'bx) begin
      check(1'b0, "footprint valid unknown");
    end

    previous_advance    = advance;
    previous_fp_valid   = fp_valid;
    previous_fp_op      = fp_op;
    previous_fp_context = fp_context;
    previous_fp_view    = fp_view;
    previous_fp_payload = fp_payload;
    previous_fp_luma    = current_fp_luma;
    previous_fp_chroma  = current_fp_chroma;

    // Credits and tokens
    if (preq_credit === 1'b1) begin
      credits++;
      check(credits <= PIPE_FIFO_DEPTH, "credit beyond the FIFO depth");
    end

    preq_valid = 1'b0;
    preq_data  = random_token_bits();
    if (sending && credits > 0 && chance(timed_phase ? 80 : 70)) begin
      written_count = 0;
      for (int index = 0; index < 32; index++) begin
        written_count += int'(shadow_written[index]);
      end
      token = random_token(written_count);
      front_expect(token);
      preq_valid = 1'b1;
      preq_data  = token;
      credits--;
      front_sent++;
    end
  endtask

  // ==========================================================================
  // Back-end model and checks
  // ==========================================================================

  typedef struct packed {
    logic [PRES_WIDTH-1:0] data;
    logic [31:0]           due;
  } back_expect_t;

  back_expect_t back_queue [$];
  logic [63:0]  shadow_matrix [4][3];
  logic [47:0]  first_pixel;
  logic [1:0]   first_pass_context;
  bit           second_pass;
  int           back_seen;

  task automatic back_reset_model();
    back_queue.delete();
    second_pass = 1'b0;
    for (int index = 0; index < 4; index++) begin
      for (int row = 0; row < 3; row++) begin
        shadow_matrix[index][row] = '0;
      end
    end
  endtask

  function automatic logic [47:0] pixel_reference(input logic [1:0] context_id, input texels_t luma,
                                                  input texels_t cb, input texels_t cr);
    longint y;
    longint u;
    longint v;

    y = filter_reference(luma);
    u = filter_reference(cb);
    v = filter_reference(cr);
    return {colour_reference(shadow_matrix[context_id][2], y, u, v),
            colour_reference(shadow_matrix[context_id][1], y, u, v),
            colour_reference(shadow_matrix[context_id][0], y, u, v)};
  endfunction

  task automatic back_step();
    back_expect_t expected;
    logic [47:0]  pixel [2];
    int           kind;

    // Result of this cycle
    if (back_queue.size() > 0 && int'(back_queue[0].due) == cycle) begin
      expected = back_queue.pop_front();
      back_seen++;
      check(pres_valid === 1'b1, "missing result");
      check(pres_data === expected.data,
            $sformatf("result %h, expected %h", pres_data, expected.data));
    end else begin
      check(pres_valid === 1'b0, "unexpected result");
    end

    // Token on the texel side
    tx_valid   = 1'b0;
    tx_op      = 3'(random64());
    tx_context = 2'(random64());
    tx_payload = random64();
    tx_last    = 1'b1;
    for (int lane = 0; lane < P; lane++) begin
      tx_luma[lane] = random_texels();
      tx_cb[lane]   = random_texels();
      tx_cr[lane]   = random_texels();
    end
    if (second_pass ? chance(25) : (!sending || chance(25))) begin
      return;
    end

    kind = random_below(100);
    if (second_pass || kind >= 25) begin
      tx_valid = 1'b1;
      tx_op    = TOKEN_SAMPLE;
      if (second_pass) begin
        tx_context = first_pass_context;
      end
      for (int lane = 0; lane < P; lane++) begin
        pixel[lane] = pixel_reference(tx_context, tx_luma[lane], tx_cb[lane], tx_cr[lane]);
      end
      if (P == 2) begin
        back_queue.push_back('{data: {pixel[1], pixel[0]}, due: 32'(cycle + BACK_LATENCY)});
      end else if (!second_pass) begin
        tx_last             = 1'b0;
        first_pixel         = pixel[0];
        first_pass_context  = tx_context;
        second_pass         = 1'b1;
      end else begin
        back_queue.push_back('{data: {pixel[0], first_pixel}, due: 32'(cycle + BACK_LATENCY)});
        second_pass = 1'b0;
      end
    end else if (kind < 18) begin
      tx_valid   = 1'b1;
      tx_op      = 3'(TOKEN_MATRIX_R + random_below(3));
      tx_payload = random_matrix_row();
      shadow_matrix[tx_context][2'(tx_op - TOKEN_MATRIX_R)] = tx_payload;
    end else begin
      tx_valid = 1'b1;
      case (random_below(3))
        0:       tx_op = TOKEN_VIEW_ENTRY;
        1:       tx_op = TOKEN_LUMA_BASE;
        default: tx_op = TOKEN_CHROMA_BASE;
      endcase
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic idle_inputs();
    advance    = 1'b1;
    preq_valid = 1'b0;
    preq_data  = '0;
    tx_valid   = 1'b0;
    tx_op      = '0;
    tx_context = '0;
    tx_payload = '0;
    tx_last    = 1'b1;
    for (int lane = 0; lane < P; lane++) begin
      tx_luma[lane] = '0;
      tx_cb[lane]   = '0;
      tx_cr[lane]   = '0;
    end
  endtask

  task automatic run_cycles(input int count);
    for (int step = 0; step < count; step++) begin
      @(negedge clk);
      front_step();
      back_step();
    end
  endtask

  initial begin
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    passed       = 0;
    failed       = 0;
    front_sent   = 0;
    front_seen   = 0;
    back_seen    = 0;
    sending      = 1'b0;
    timed_phase  = 1'b0;
    cycle        = 0;
    rst_n        = 1'b0;
    idle_inputs();
    front_reset_model();
    back_reset_model();

    for (int round = 0; round < ROUNDS; round++) begin
      // Reset, also in the middle of traffic after the first round
      @(negedge clk);
      rst_n = 1'b0;
      idle_inputs();
      sending = 1'b0;
      repeat (4) @(negedge clk);
      front_reset_model();
      back_reset_model();
      rst_n = 1'b1;
      @(negedge clk);

      // Latency, the front end never stalls
      timed_phase = 1'b1;
      sending     = 1'b1;
      timed_start = cycle;
      run_cycles(TIMED_CYCLES);
      sending = 1'b0;
      run_cycles(2 * PIPE_FIFO_DEPTH + FRONT_LATENCY);

      // Random stalls
      timed_phase = 1'b0;
      sending     = 1'b1;
      run_cycles(RANDOM_CYCLES);

      // Drain, then all credits are back
      sending = 1'b0;
      if (round == ROUNDS - 1) begin
        while ((front_queue.size() > 0 || back_queue.size() > 0 || second_pass) && cycle < CYCLE_LIMIT) begin
          run_cycles(1);
        end
        run_cycles(8);
        check(credits == PIPE_FIFO_DEPTH, $sformatf("%0d credits after the drain", credits));
        check(front_queue.size() == 0 && back_queue.size() == 0, "tokens left after the drain");
      end else begin
        run_cycles(3);
      end
    end

    $display("front end: %0d tokens sent, %0d passes checked; back end: %0d results checked",
             front_sent, front_seen, back_seen);
    $display("ktex_pipe_front_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "ktex_pipe_front_tb failed");
    end
    $finish;
  end

endmodule
