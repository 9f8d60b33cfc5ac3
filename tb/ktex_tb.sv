// ============================================================================
// ktex_tb.sv : self-checking top-level bench of the sampler
// ============================================================================

`timescale 1ns/1ps

module ktex_tb;

  import ktex_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real FABRIC_PERIOD = 1.0;
  localparam int  RESET_SETTLE  = 12;
  localparam int  STALL_LIMIT   = 6000;
  localparam int  FILL_LIMIT    = 3000;
  localparam int  ERROR_LIMIT   = 10;
  localparam int  RECENT_FILLS  = 16;
  localparam int  OFFSET_SPAN   = 17;

  // Above twice the fabric period
  localparam real SLOW_CORE_PERIOD = 2.1;

  localparam int  PATTERN_SPREAD     = 0;
  localparam int  PATTERN_NEAR       = 1;
  localparam int  PATTERN_OFFSETS    = 2;
  localparam int  PATTERN_ONE_TO_ONE = 3;
  localparam int  PATTERN_CURSOR     = 4;
  localparam int  PATTERNS           = 5;

  real    core_period  = 0.6896;
  real    watchdog_ns  = 200000.0;
  string  test_name    = "workload";
  int     seed         = 1;
  int     error_count  = 0;
  longint core_cycle   = 0;
  longint fabric_cycle = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.6896;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Offset so that the two clocks' edges rarely meet
  initial begin
    #0.25;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_core_n   = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         req_valid    = 1'b0;
  logic         req_ready;
  request_t     req_data     = '0;
  logic         res_valid;
  result_t      res_data;
  logic         res_credit   = 1'b0;
  logic         fill_valid   = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data    = '0;
  logic         miss_valid;
  logic         miss_ready   = 1'b0;
  logic [47:0]  miss_data;
  logic [7:0]   scan_out;

  ktex_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Random sources, one for each process
  logic [63:0] stimulus_random = 64'd1;
  logic [63:0] driver_random   = 64'd2;
  logic [63:0] shader_random   = 64'd3;
  logic [63:0] memory_random   = 64'd4;

  // Request driver
  request_t send_queue [$];
  bit       hold_requests        = 1'b1;
  bit       first_access_pending = 1'b0;
  int       gap_percent          = 0;
  int       withdraw_percent     = 0;

  // Scoreboard
  typedef struct packed {
    result_t     result;
    logic [63:0] accepted;
    logic [31:0] index;
    logic        timed;
  } expected_t;

  expected_t expected [$];
  bit        timing_samples          = 1'b0;
  int        samples_accepted        = 0;
  int        configurations_accepted = 0;
  int        results_returned        = 0;
  int        largest_latency         = 0;
  int        config_outstanding      = 0;
  realtime   last_accept_time        = 0.0;
  realtime   last_result_time        = 0.0;
  int        stall_cycles            = 0;

  // Shader core
  int     shader_fifo         = 0;
  int     bench_credits       = RESULT_CREDITS;
  bit     shader_reading      = 1'b1;
  int     shader_read_percent = 100;
  longint result_cycles [$];
  bit     credit_timing       = 1'b0;

  // L2 slice
  typedef struct packed {
    line_key_t   key;
    logic [63:0] due;
    logic [31:0] generation_count;
    logic        started;
  } l2_entry_t;

  typedef struct packed {
    line_key_t   key;
    logic [63:0] cycle;
  } fill_record_t;

  l2_entry_t    l2_pending [$];
  fill_record_t recent_fills [$];
  line_key_t    miss_log [$];
  int           miss_log_epoch [$];
  line_key_t    lost_keys [$];
  int           wanted [line_key_t];
  int           l2_latency_min    = 4;
  int           l2_latency_max    = 16;
  int           miss_ready_percent = 100;
  int           fill_gap_percent   = 0;
  int           l2_beat            = 0;
  int           fill_gap           = 0;
  int           fill_wait          = 0;
  int           spurious_beats     = 0;
  bit           spurious_active    = 1'b0;
  int           fabric_epoch       = 0;
  bit           l2_flushed         = 1'b0;
  int           lines_delivered    = 0;
  bit           l2_holding         = 1'b0;
  int           beat_one_delay     = 0;
  int           beat_one_percent   = 100;
  realtime      line_done_time [line_key_t];
  bit           misses_forbidden   = 1'b0;
  int           rewrites [line_key_t];

  // Resets
  int core_reset_age      = 0;
  int fabric_reset_age    = 0;
  int fabric_since_reset  = 0;
  bit core_armed          = 1'b0;
  bit fabric_armed        = 1'b0;
  int core_resets         = 0;
  int fabric_resets       = 0;

  // Protocol
  bit        miss_waiting      = 1'b0;
  line_key_t miss_waiting_data = '0;

  // Scene, as the packets that set it up
  request_t scene [int];
  int       active_pairs [$];
  longint   cursor_x [32];
  longint   cursor_y [32];
  int       pattern_weights [PATTERNS];
  int       fresh_tiles = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
  endtask

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d, fabric cycle %0d: %s", $realtime, core_cycle,
             fabric_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic string key_text(line_key_t key);
    return $sformatf("%s line %h", key[47] ? "chroma" : "luma", key[46:0]);
  endfunction

  // ==========================================================================
  // Request driver and acceptance
  // ==========================================================================

  function automatic request_t idle_word();
    request_t word;

    for (int part = 0; part < 14; part++) begin
      word[32*part +: 32] = next_random(driver_random);
    end
    return word;
  endfunction

  function automatic void add_allowance(line_key_t key);
    if (wanted.exists(key)) begin
      wanted[key] = wanted[key] + 1;
    end else begin
      wanted[key] = 1;
    end
  endfunction

  task automatic accept(request_t word);
    expected_t  entry;
    line_list_t lines;

    last_accept_time = $realtime;
    stall_cycles     = 0;

    if (word[443]) begin
      config_outstanding = expected.size();
      apply_configuration(word);
      configurations_accepted++;
      return;
    end

    if (uses_undefined_view(word)) begin
      fail("bench error: sample request names a view not written since the core reset");
    end

    misses_forbidden = 1'b0;
    entry.result     = expected_result(word);
    entry.accepted   = 64'(core_cycle);
    entry.index      = 32'(samples_accepted);
    entry.timed      = timing_samples;
    expected.push_back(entry);
    samples_accepted++;

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lines = token_lines(word, pipe);
      foreach (lines[index]) begin
        add_allowance(lines[index]);
      end
    end
  endtask

  task automatic request_edge();
    if (req_valid && req_ready === 1'b1) begin
      accept(req_data);
      void'(send_queue.pop_front());
      first_access_pending = 1'b0;
    end else if (first_access_pending && rst_core_n && req_ready === 1'b1) begin
      fail("bench error: no request offered in the first ready cycle after reset");
      first_access_pending = 1'b0;
    end

    if (hold_requests || send_queue.size() == 0) begin
      req_valid <= 1'b0;
      req_data  <= idle_word();
    end else if (req_valid && req_ready !== 1'b1) begin
      if (!first_access_pending && chance(driver_random, withdraw_percent)) begin
        req_valid <= 1'b0;
      end
    end else if (!first_access_pending && chance(driver_random, gap_percent)) begin
      req_valid <= 1'b0;
      req_data  <= idle_word();
    end else begin
      req_valid <= 1'b1;
      req_data  <= send_queue[0];
    end
  endtask

  // ==========================================================================
  // Shader core: return FIFO, credits and result check
  // ==========================================================================

  task automatic compare_result(expected_t entry);
    string detail;

    if (res_data === entry.result) begin
      return;
    end
    detail = "";
    for (int pixel = 0; pixel < 12; pixel++) begin
      if (res_data[48*pixel +: 48] !== entry.result[48*pixel +: 48]) begin
        detail = {detail, $sformatf("\n    pixel %0d: expected %h got %h", pixel,
                                    entry.result[48*pixel +: 48], res_data[48*pixel +: 48])};
      end
    end
    if (res_data[599:576] !== entry.result[599:576]) begin
      detail = {detail, $sformatf("\n    tags: expected %h got %h", entry.result[599:576], res_data[599:576])};
    end
    fail($sformatf("result of sample request %0d (accepted at core cycle %0d) is wrong:%s", entry.index,
                   entry.accepted, detail));
  endtask

  task automatic take_result();
    expected_t entry;
    int        latency;

    if (bench_credits <= 0) begin
      fail("res_valid with no result credit left");
    end
    bench_credits--;
    shader_fifo++;
    if (shader_fifo > RESULT_CREDITS) begin
      fail("return FIFO overflow");
    end
    results_returned++;
    last_result_time = $realtime;
    stall_cycles     = 0;
    result_cycles.push_back(core_cycle);

    if (expected.size() == 0) begin
      fail("result with no sample request outstanding");
      return;
    end
    entry = expected.pop_front();
    compare_result(entry);

    latency = int'(64'(core_cycle) - entry.accepted);
    if (entry.timed && latency > largest_latency) begin
      largest_latency = latency;
    end
  endtask

  // The credit that the block samples now frees the oldest result
  task automatic credit_returned();
    longint delay;

    if (result_cycles.size() == 0) begin
      return;
    end
    delay = core_cycle - result_cycles.pop_front();
    if (credit_timing && delay != 2) begin
      fail($sformatf("shader core model returned a credit %0d cycles after its result, not 2", delay));
    end
  endtask

  task automatic shader_edge();
    bit return_credit;

    return_credit = 1'b0;

    // The shader core is reset with the core domain and returns nothing then
    if (!rst_core_n) begin
      res_credit <= 1'b0;
      if (core_armed && res_valid === 1'b1) begin
        take_result();
      end
      return;
    end

    if (shader_fifo > 0 && shader_reading && chance(shader_random, shader_read_percent)) begin
      shader_fifo--;
      return_credit = 1'b1;
    end
    if (core_armed && res_valid === 1'b1) begin
      take_result();
    end
    if (res_credit) begin
      bench_credits++;
      credit_returned();
    end
    res_credit <= return_credit;
  endtask

  // ==========================================================================
  // L2 slice
  // ==========================================================================

  task automatic take_miss(line_key_t key);
    l2_entry_t entry;

    if ($isunknown(key)) begin
      fail("miss_data unknown in a miss transfer");
      return;
    end
    if (misses_forbidden) begin
      fail($sformatf("stray miss: %s requested with no sample request accepted since the resets", key_text(key)));
    end else if (!wanted.exists(key) || wanted[key] <= 0) begin
      fail($sformatf("false miss: %s is not read by any token that could still miss on it", key_text(key)));
    end else begin
      wanted[key] = wanted[key] - 1;
    end
    miss_log.push_back(key);
    miss_log_epoch.push_back(fabric_epoch);
    stall_cycles = 0;

    entry.key              = key;
    entry.due              = 64'(fabric_cycle + random_range(memory_random, l2_latency_min, l2_latency_max));
    entry.generation_count = '0;
    entry.started          = 1'b0;
    l2_pending.push_back(entry);
  endtask

  task automatic beat_taken();
    fill_record_t record;

    stall_cycles = 0;
    fill_gap     = chance(memory_random, fill_gap_percent) ? random_range(memory_random, 1, 4) : 0;
    if (spurious_active) begin
      spurious_active = 1'b0;
      spurious_beats--;
      return;
    end
    l2_beat++;
    if (l2_beat == 1 && beat_one_delay > 0 && chance(memory_random, beat_one_percent)) begin
      fill_gap = beat_one_delay;
    end
    if (l2_beat == 2) begin
      l2_beat      = 0;
      record.key   = l2_pending[0].key;
      record.cycle = 64'(fabric_cycle);
      line_done_time[record.key] = $realtime;
      recent_fills.push_back(record);
      if (recent_fills.size() > 32) begin
        void'(recent_fills.pop_front());
      end
      void'(l2_pending.pop_front());
      lines_delivered++;
    end
  endtask

  // A fabric reset loses what the L2 slice holds. The design asks again for
  // every line in flight, and a line whose fill ended just before the reset
  // may not have reached the core domain, so those count as wanted again.
  task automatic l2_flush();
    lost_keys.delete();
    foreach (l2_pending[index]) begin
      add_allowance(l2_pending[index].key);
      lost_keys.push_back(l2_pending[index].key);
    end
    foreach (recent_fills[index]) begin
      if (64'(fabric_cycle) - recent_fills[index].cycle <= 64'(RECENT_FILLS)) begin
        add_allowance(recent_fills[index].key);
      end
    end
    l2_pending.delete();
    recent_fills.delete();
    l2_beat         = 0;
    fill_gap        = 0;
    fill_wait       = 0;
    spurious_active = 1'b0;
    fabric_epoch++;
  endtask

  // Lines rewritten in memory with no invalidating packet. The L2 slice
  // serves their new content, while the model keeps the old content, which
  // a resident line goes on giving.
  function automatic int rewrite_count(line_key_t key);
    return rewrites.exists(key) ? rewrites[key] : 0;
  endfunction

  task automatic rewrite_line(line_key_t key);
    rewrites[key] = rewrite_count(key) + 1;
  endtask

  // New content into the model
  task automatic apply_rewrites();
    foreach (rewrites[key]) begin
      repeat (rewrites[key]) begin
        refill(key[47], key[46:0], key[46:0]);
      end
    end
    rewrites.delete();
  endtask

  task automatic present_fill();
    l2_entry_t head;

    if (fill_valid && fill_ready !== 1'b1) begin
      fill_wait++;
      if (fill_wait == FILL_LIMIT) begin
        fail("fill beat not taken");
      end
      return;
    end
    fill_wait = 0;

    if (fill_gap > 0) begin
      fill_gap--;
      fill_valid <= 1'b0;
      return;
    end

    if (spurious_beats > 0 && l2_pending.size() == 0 && l2_beat == 0) begin
      spurious_active = 1'b1;
      fill_valid      <= 1'b1;
      fill_data       <= {8{next_random(memory_random)}};
      return;
    end

    // A held line keeps its first beat back, and every line behind it
    if (l2_pending.size() > 0 && l2_pending[0].due <= 64'(fabric_cycle) && !(l2_holding && l2_beat == 0)) begin
      if (!l2_pending[0].started) begin
        head                  = l2_pending[0];
        head.started          = 1'b1;
        head.generation_count = 32'(generation(head.key[47], head.key[46:0]) + rewrite_count(head.key));
        l2_pending[0]         = head;
      end
      head       = l2_pending[0];
      fill_valid <= 1'b1;
      fill_data  <= fill_beat(head.key[47], head.key[46:0], 1'(l2_beat), int'(head.generation_count));
    end else begin
      fill_valid <= 1'b0;
    end
  endtask

  task automatic l2_edge();
    if (fabric_armed && miss_valid === 1'b1 && miss_ready) begin
      take_miss(miss_data);
    end
    if (fill_valid && fill_ready === 1'b1) begin
      beat_taken();
    end

    if (!rst_fabric_n) begin
      if (!l2_flushed) begin
        l2_flush();
        l2_flushed = 1'b1;
      end
      fill_valid <= 1'b0;
      miss_ready <= 1'b0;
      return;
    end
    l2_flushed = 1'b0;

    present_fill();
    miss_ready <= chance(memory_random, miss_ready_percent);
  endtask

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  task automatic check_core_outputs();
    if (!core_armed) begin
      return;
    end
    if (!rst_core_n && core_reset_age >= RESET_SETTLE) begin
      assert (req_ready === 1'b0) else fail("req_ready not low in core reset");
      assert (res_valid === 1'b0) else fail("res_valid not low in core reset");
    end else begin
      assert (!$isunknown(req_ready)) else fail("req_ready unknown");
      assert (!$isunknown(res_valid)) else fail("res_valid unknown");
    end
  endtask

  task automatic check_fabric_outputs();
    if (!fabric_armed) begin
      return;
    end
    if (!rst_fabric_n && fabric_reset_age >= RESET_SETTLE) begin
      assert (miss_valid === 1'b0) else fail("miss_valid not low in fabric reset");
      assert (fill_ready === 1'b0) else fail("fill_ready not low in fabric reset");
    end else begin
      assert (!$isunknown(miss_valid)) else fail("miss_valid unknown");
      assert (!$isunknown(fill_ready)) else fail("fill_ready unknown");
    end

    // Held until taken, unless the fabric domain is reset
    if (miss_waiting && rst_fabric_n && fabric_since_reset > RESET_SETTLE) begin
      assert (miss_valid === 1'b1 && miss_data === miss_waiting_data)
        else fail("miss request withdrawn or changed before it was taken");
    end
    miss_waiting      = (miss_valid === 1'b1 && !miss_ready);
    miss_waiting_data = miss_data;
  endtask

  task automatic track_core_reset();
    core_reset_age = rst_core_n ? 0 : core_reset_age + 1;
    if (core_reset_age >= RESET_SETTLE) begin
      core_armed = 1'b1;
    end
  endtask

  task automatic track_fabric_reset();
    fabric_reset_age   = rst_fabric_n ? 0 : fabric_reset_age + 1;
    fabric_since_reset = rst_fabric_n ? fabric_since_reset + 1 : 0;
    if (fabric_reset_age >= RESET_SETTLE) begin
      fabric_armed = 1'b1;
    end
  endtask

  task automatic watch_progress();
    // A full return FIFO holds the block legitimately
    if (rst_core_n && bench_credits > 0 && (expected.size() > 0 || (send_queue.size() > 0 && !hold_requests))) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
    if (stall_cycles == STALL_LIMIT) begin
      fail($sformatf("no progress for %0d core cycles: %0d requests outstanding, %0d credits, %0d lines at the L2 slice, miss_valid %b, fill_valid %b fill_ready %b",
                     STALL_LIMIT, expected.size(), bench_credits, l2_pending.size(), miss_valid, fill_valid,
                     fill_ready));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Clock domains of the bench
  // ==========================================================================

  always @(posedge clk_core) begin
    core_cycle++;
    track_core_reset();
    check_core_outputs();
    shader_edge();
    request_edge();
    watch_progress();
  end

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    track_fabric_reset();
    check_fabric_outputs();
    l2_edge();
  end

  // ==========================================================================
  // Scene and configuration
  // ==========================================================================

  function automatic int scene_key(request_t word);
    int op;

    op = int'(word[441:440]);
    return 64*op + 8*int'(word[439:438]) + ((op == OP_VIEW_ENTRY) ? int'(word[437:435]) : 0);
  endfunction

  task automatic configure(request_t word);
    send_queue.push_back(word);
    if (int'(word[441:440]) != OP_IGNORED) begin
      scene[scene_key(word)] = word;
    end
  endtask

  task automatic set_view(int context_index, int view, view_t entry, bit active);
    configure(view_packet(context_index, view, entry));
    if (active) begin
      active_pairs.push_back(8*context_index + view);
    end
  endtask

  task automatic replay_scene();
    foreach (scene[key]) begin
      send_queue.push_back(scene[key]);
    end
  endtask

  function automatic view_t scene_view(int pair);
    request_t word;

    if (!scene.exists(64*OP_VIEW_ENTRY + pair)) begin
      return '0;
    end
    word = scene[64*OP_VIEW_ENTRY + pair];
    return word[53:0];
  endfunction

  // Texel codes lie near 415 and mostly within 290 of it. Each row keeps
  // the sum of its coefficients' magnitudes under 1.5 and takes an offset
  // that puts that input at a random code near mid-scale, so the outputs
  // seldom clamp and every coefficient shows in them.
  function automatic matrix_t random_matrix();
    matrix_t matrix;
    longint  centre;

    for (int index = 0; index < 9; index++) begin
      matrix.coefficient[index] = 16'(random_range(stimulus_random, -2048, 2047));
    end
    for (int row = 0; row < 3; row++) begin
      centre = 16 * longint'(random_range(stimulus_random, 384, 640));
      for (int column = 0; column < 3; column++) begin
        centre -= 16 * 415 * longint'($signed(matrix.coefficient[3*row + column])) / 4096;
      end
      matrix.offset[row] = 16'(centre);
    end
    return matrix;
  endfunction

  // Matrix with one coefficient alone, of any size that keeps its product
  // within 1,000 codes for this input code, and an offset that moves the
  // output to a random code. The other rows give their offsets alone.
  function automatic matrix_t single_coefficient(int row, int column, int code);
    matrix_t matrix;
    int      limit;
    longint  value;

    matrix = '0;
    limit  = (code == 0) ? 32767 : 4096 * 1000 / code;
    limit  = (limit > 32767) ? 32767 : limit;
    value  = longint'(random_range(stimulus_random, -limit, limit));
    matrix.coefficient[3*row + column] = 16'(value);
    for (int other = 0; other < 3; other++) begin
      matrix.offset[other] = 16'(random_range(stimulus_random, 0, 16 * 1023));
    end
    matrix.offset[row] = 16'(16 * longint'(random_range(stimulus_random, 24, 1000)) - 16 * value * longint'(code) / 4096);
    return matrix;
  endfunction

  function automatic view_t random_view(int largest);
    return make_view(random_below(stimulus_random, 8192), random_below(stimulus_random, 8192),
                     random_range(stimulus_random, 1, largest), random_range(stimulus_random, 1, largest / 2),
                     random_below(stimulus_random, 2), random_below(stimulus_random, 2));
  endfunction

  function automatic base_t random_base(int region);
    logic [46:0] luma;

    luma = 47'(region) << 24 | 47'(next_random(stimulus_random) & 32'hffff);
    return make_base(luma, luma + 47'h80_0000, random_range(stimulus_random, 6, 10));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Coordinate that puts a pixel at a position in 1/256 texel
  function automatic logic [15:0] coordinate(longint position, int size);
    longint value;

    if (size == 0) begin
      return 16'(next_random(stimulus_random));
    end
    value = (position * 256 + longint'(size) - 1) / longint'(size);
    if (value < 0) begin
      value = 0;
    end else if (value > 65535) begin
      value = 65535;
    end
    return 16'(value);
  endfunction

  function automatic quad_t place_quad(int pair, longint x [4], longint y [4]);
    view_t       entry;
    logic [15:0] u [4];
    logic [15:0] v [4];

    entry = scene_view(pair);
    for (int pixel = 0; pixel < 4; pixel++) begin
      u[pixel] = coordinate(x[pixel], int'(entry.width));
      v[pixel] = coordinate(y[pixel], int'(entry.height));
    end
    return make_quad(pair / 8, pair % 8, random_below(stimulus_random, 256), u, v,
                     7'(next_random(stimulus_random)));
  endfunction

  // Quad with every pixel at one texel position
  function automatic quad_t point_quad(int pair, longint x, longint y);
    longint xs [4];
    longint ys [4];

    for (int pixel = 0; pixel < 4; pixel++) begin
      xs[pixel] = x;
      ys[pixel] = y;
    end
    return place_quad(pair, xs, ys);
  endfunction

  function automatic longint texel_offset();
    int table_of_offsets [14] = '{0, 0, 1, 2, 3, 4, 8, 16, 32, 64, -1, -2, -8, -64};

    return 256 * longint'(table_of_offsets[random_below(stimulus_random, 14)]);
  endfunction

  function automatic quad_t pattern_quad(int pair, int pattern);
    view_t       entry;
    longint      width;
    longint      height;
    longint      x [4];
    longint      y [4];
    longint      spacing;
    logic [15:0] u [4];
    logic [15:0] v [4];

    entry  = scene_view(pair);
    width  = (entry.width  == 0) ? 1 : longint'(entry.width);
    height = (entry.height == 0) ? 1 : longint'(entry.height);
    x[0]   = longint'(random_below(stimulus_random, int'(width  * 256)));
    y[0]   = longint'(random_below(stimulus_random, int'(height * 256)));

    case (pattern)
      PATTERN_SPREAD: begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          u[pixel] = 16'(next_random(stimulus_random));
          v[pixel] = 16'(next_random(stimulus_random));
        end
        return make_quad(pair / 8, pair % 8, random_below(stimulus_random, 256), u, v,
                         7'(next_random(stimulus_random)));
      end
      PATTERN_OFFSETS: begin
        for (int pixel = 1; pixel < 4; pixel++) begin
          x[pixel] = x[0] + texel_offset();
          y[pixel] = y[0] + texel_offset();
        end
      end
      PATTERN_CURSOR: begin
        if (chance(stimulus_random, 2) || cursor_x[pair] >= width * 256 || cursor_y[pair] >= height * 256) begin
          cursor_x[pair] = x[0];
          cursor_y[pair] = y[0];
        end
        x[0]           = cursor_x[pair];
        y[0]           = cursor_y[pair];
        cursor_x[pair] = cursor_x[pair] + 512;
        if (cursor_x[pair] >= width * 256) begin
          cursor_x[pair] = 0;
          cursor_y[pair] = cursor_y[pair] + 512;
        end
        for (int pixel = 1; pixel < 4; pixel++) begin
          x[pixel] = x[0] + 256 * (pixel % 2);
          y[pixel] = y[0] + 256 * (pixel / 2);
        end
      end
      default: begin
        spacing = (pattern == PATTERN_ONE_TO_ONE) ? 256 : 128 << random_below(stimulus_random, 4);
        for (int pixel = 1; pixel < 4; pixel++) begin
          x[pixel] = x[0] + spacing * (pixel % 2);
          y[pixel] = y[0] + spacing * (pixel / 2);
        end
      end
    endcase
    return place_quad(pair, x, y);
  endfunction

  function automatic int pick_pattern();
    int total;
    int draw;

    total = 0;
    foreach (pattern_weights[index]) begin
      total += pattern_weights[index];
    end
    draw = random_below(stimulus_random, total);
    foreach (pattern_weights[index]) begin
      if (draw < pattern_weights[index]) begin
        return index;
      end
      draw -= pattern_weights[index];
    end
    return PATTERN_NEAR;
  endfunction

  function automatic request_t random_request();
    quad_t slots [3];

    for (int quad = 0; quad < 3; quad++) begin
      slots[quad] = pattern_quad(active_pairs[random_below(stimulus_random, active_pairs.size())],
                                 pick_pattern());
    end
    return make_request(slots[0], slots[1], slots[2]);
  endfunction

  task automatic send(request_t word);
    send_queue.push_back(word);
  endtask

  task automatic send_random(int count);
    for (int index = 0; index < count; index++) begin
      send(random_request());
    end
  endtask

  // Random traffic with configuration packets mixed in
  task automatic send_mixed(int count, int config_percent);
    int pair;
    int op;

    for (int index = 0; index < count; index++) begin
      if (!chance(stimulus_random, config_percent)) begin
        send(random_request());
        continue;
      end
      pair = active_pairs[random_below(stimulus_random, active_pairs.size())];
      op   = random_below(stimulus_random, 4);
      case (op)
        OP_VIEW_ENTRY: configure(view_packet(pair / 8, pair % 8, random_view(600)));
        OP_MATRIX:     configure(matrix_packet(pair / 8, random_matrix()));
        OP_IMAGE_BASE: configure(base_packet(pair / 8, random_base(pair / 8)));
        default:       configure(configuration_packet(OP_IGNORED, pair / 8, pair % 8,
                                 {6{next_random(stimulus_random)}}));
      endcase
    end
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  function automatic real reset_low_ns();
    return 32.0 * ((core_period > FABRIC_PERIOD) ? core_period : FABRIC_PERIOD) + 0.01;
  endfunction

  task automatic core_released();
    expected.delete();
    result_cycles.delete();
    bench_credits = RESULT_CREDITS;
    shader_fifo   = 0;
    stall_cycles  = 0;
  endtask

  // Both pins are low from time zero, and the scene is offered in the second half
  task automatic power_on_reset();
    reset_configuration();
    clear_refills();
    #(reset_low_ns() / 2.0);
    hold_requests        = 1'b0;
    first_access_pending = (send_queue.size() > 0);
    #(reset_low_ns() / 2.0);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    core_released();
  endtask

  // Pulls the chosen pins low for the minimum length, or longer. A core reset
  // stops the offered requests first and writes the scene again as the first
  // access, offered before the pin rises.
  task automatic reset_domains(bit core, bit fabric, real low_ns, bit aligned);
    realtime started;

    if (core) begin
      hold_requests = 1'b1;
      if (!aligned) begin
        @(posedge clk_core);
        #(core_period / 4.0);
      end
      send_queue.delete();
    end

    started = $realtime;
    if (core) begin
      rst_core_n = 1'b0;
      reset_configuration();
      core_resets++;
    end
    if (fabric) begin
      rst_fabric_n = 1'b0;
      fabric_resets++;
    end

    #(low_ns / 2.0);
    if (core) begin
      replay_scene();
      hold_requests        = 1'b0;
      first_access_pending = 1'b1;
    end
    #(started + low_ns - $realtime);

    if (core) begin
      rst_core_n = 1'b1;
      core_released();
    end
    if (fabric) begin
      rst_fabric_n = 1'b1;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || req_valid) begin
      @(negedge clk_core);
    end
  endtask

  task automatic drain();
    wait_sent();
    while (expected.size() > 0) begin
      @(negedge clk_core);
    end
  endtask

  // Everything returned, the L2 slice empty and the miss port quiet
  task automatic quiesce();
    int quiet;
    int waited;

    drain();
    quiet  = 0;
    waited = 0;
    while (quiet < 40) begin
      @(negedge clk_fabric);
      waited++;
      if (l2_pending.size() == 0 && !fill_valid && miss_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited == 20000) begin
        fail("the miss and fill ports did not settle");
        finish_run();
      end
    end
  endtask

  task automatic wait_misses(int count);
    longint target;

    target = miss_log.size() + count;
    for (int waited = 0; miss_log.size() < target; waited++) begin
      @(negedge clk_fabric);
      if (waited == STALL_LIMIT) begin
        fail($sformatf("fewer than %0d miss requests came", count));
        finish_run();
      end
    end
  endtask

  task automatic set_memory(int latency_min, int latency_max, int ready_percent, int gap);
    l2_latency_min     = latency_min;
    l2_latency_max     = latency_max;
    miss_ready_percent = ready_percent;
    fill_gap_percent   = gap;
  endtask

  task automatic set_patterns(int spread, int near, int offsets, int one_to_one, int cursor);
    pattern_weights[PATTERN_SPREAD]     = spread;
    pattern_weights[PATTERN_NEAR]       = near;
    pattern_weights[PATTERN_OFFSETS]    = offsets;
    pattern_weights[PATTERN_ONE_TO_ONE] = one_to_one;
    pattern_weights[PATTERN_CURSOR]     = cursor;
  endtask

  // Every line of an 8 x 8 tile view, in every pipe that samples it
  task automatic warm_views(int pairs [3]);
    quad_t slots [3];

    for (int tile_y = 0; tile_y < 8; tile_y++) begin
      for (int tile_x = 0; tile_x < 8; tile_x++) begin
        for (int quad = 0; quad < 3; quad++) begin
          slots[quad] = point_quad(pairs[quad], 256 * (8 * tile_x + 4) + 128, 256 * (4 * tile_y + 2) + 128);
        end
        send(make_request(slots[0], slots[1], slots[2]));
      end
    end
    drain();
  endtask

  // Requests over warmed views, each quad slot on the view warmed for it
  task automatic send_hits(int pairs [3], int count);
    quad_t slots [3];

    for (int index = 0; index < count; index++) begin
      for (int quad = 0; quad < 3; quad++) begin
        slots[quad] = pattern_quad(pairs[quad], chance(stimulus_random, 50) ? PATTERN_NEAR : PATTERN_ONE_TO_ONE);
      end
      send(make_request(slots[0], slots[1], slots[2]));
    end
  endtask

  function automatic bit contains(line_list_t list, line_key_t key);
    foreach (list[index]) begin
      if (list[index] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic line_list_t request_lines(request_t request);
    line_list_t all_lines;
    line_list_t lines;

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      lines = token_lines(request, pipe);
      foreach (lines[index]) begin
        if (!contains(all_lines, lines[index])) begin
          all_lines.push_back(lines[index]);
        end
      end
    end
    return all_lines;
  endfunction

  // ==========================================================================
  // Single-pipe requests and held fills
  // ==========================================================================

  // Tile (column, row) of a 256 x 128 view at the frame origin holds luma
  // tile (column, 2 row) and chroma tile (column, row). The footprint of
  // its texel centre stays inside both.
  function automatic longint tile_x(int column);
    return 256 * longint'(8 * column + 3) + 128;
  endfunction

  function automatic longint tile_y(int row);
    return 256 * longint'(8 * row + 1) + 128;
  endfunction

  // Luma tile (column, row) and chroma tile (column, row / 2)
  function automatic request_t luma_tile_request(int pair, int column, int row);
    return make_request(point_quad(pair, tile_x(column), 256 * longint'(4 * row + 1) + 128),
                        point_quad(pair, tile_x(column), 256 * longint'(4 * row + 1) + 128),
                        point_quad(pair, tile_x(column), 256 * longint'(4 * row + 1) + 128));
  endfunction

  // Request in which one pipe reads luma tile (column, row) and chroma
  // tile (column, row / 2), and every other pipe reads tile (0, 0)
  function automatic request_t pipe_luma_request(int pair, int pipe, int column, int row);
    longint x [4];
    longint y [4];
    quad_t  slots [3];
    bit     chosen;

    for (int quad = 0; quad < 3; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        chosen   = (quad == pipe / 2 && pixel / 2 == pipe % 2);
        x[pixel] = tile_x(chosen ? column : 0);
        y[pixel] = chosen ? 256 * longint'(4 * row + 1) + 128 : tile_y(0);
      end
      slots[quad] = place_quad(pair, x, y);
    end
    return make_request(slots[0], slots[1], slots[2]);
  endfunction

  // Request in which one pipe reads tile (column, row) and every other
  // pipe reads tile (0, 0)
  function automatic request_t pipe_request(int pair, int pipe, int column, int row);
    longint x [4];
    longint y [4];
    quad_t  slots [3];
    bit     chosen;

    for (int quad = 0; quad < 3; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        chosen   = (quad == pipe / 2 && pixel / 2 == pipe % 2);
        x[pixel] = tile_x(chosen ? column : 0);
        y[pixel] = tile_y(chosen ? row : 0);
      end
      slots[quad] = place_quad(pair, x, y);
    end
    return make_request(slots[0], slots[1], slots[2]);
  endfunction

  // Next tile never read before. Its slot differs from that of tile (0, 0)
  // in both planes, and tile (column + 8, row) takes the same slot with
  // another line.
  task automatic fresh_tile(output int column, output int row);
    column = 2 + fresh_tiles % 6 + 16 * ((fresh_tiles / 6) % 2);
    row    = (fresh_tiles / 12) % 16;
    fresh_tiles++;
  endtask

  task automatic expect_held(int cycles);
    int returned;

    returned = results_returned;
    core_cycles(cycles);
    if (results_returned != returned) begin
      fail($sformatf("%0d results returned while the fill of the oldest request was held",
                     results_returned - returned));
    end
  endtask

  // The last result came after the last beat of each line
  task automatic check_filled(line_list_t lines);
    foreach (lines[index]) begin
      if (!line_done_time.exists(lines[index])) begin
        fail($sformatf("%s was never filled", key_text(lines[index])));
      end else if (line_done_time[lines[index]] >= last_result_time) begin
        fail($sformatf("result at %0.3f ns came before beat 1 of %s at %0.3f ns", last_result_time,
                       key_text(lines[index]), line_done_time[lines[index]]));
      end
    end
  endtask

  // Every line lost in the last fabric reset is requested again exactly
  // once and in its first order. This holds while a single pipe misses.
  task automatic check_refetch();
    line_list_t again;

    foreach (miss_log[index]) begin
      if (miss_log_epoch[index] == fabric_epoch && contains(lost_keys, miss_log[index])) begin
        again.push_back(miss_log[index]);
      end
    end
    if (again.size() != lost_keys.size()) begin
      fail($sformatf("%0d lines were lost in the fabric reset and %0d requests for them followed",
                     lost_keys.size(), again.size()));
      return;
    end
    foreach (again[index]) begin
      if (again[index] != lost_keys[index]) begin
        fail($sformatf("line %0d requested again out of order: %s before %s", index, key_text(again[index]),
                       key_text(lost_keys[index])));
        return;
      end
    end
  endtask

  // Pulls the fabric pin low a number of fabric edges after a miss transfer
  task automatic reset_after_miss(int misses, int delay);
    for (int waited = 0; miss_log.size() < misses; waited++) begin
      @(posedge clk_fabric);
      #0.1;
      if (waited == STALL_LIMIT) begin
        fail($sformatf("fewer than %0d miss requests came", misses));
        finish_run();
      end
    end
    repeat (delay) @(posedge clk_fabric);
    #0.1;
    reset_domains(1'b0, 1'b1, reset_low_ns(), 1'b1);
  endtask

  task automatic wait_ready(int limit);
    for (int waited = 0; req_ready !== 1'b1; waited++) begin
      if (waited == limit) begin
        fail($sformatf("req_ready did not rise within %0d core cycles of the last reset", limit));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  longint stream_x [3];
  longint stream_y [3];

  // Next conflict-free quad of a raster walk at 1:1 over a 64 x 32 view
  function automatic quad_t stream_quad(int quad, int pair);
    longint   x [4];
    longint   y [4];
    quad_t    slot;
    request_t trial;
    bit       found;

    for (int attempt = 0; attempt < 400; attempt++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        x[pixel] = stream_x[quad] + 256 * (pixel % 2);
        y[pixel] = stream_y[quad] + 256 * (pixel / 2);
      end
      slot  = place_quad(pair, x, y);
      trial = '0;
      trial[148*quad +: 148] = slot;
      found = token_conflict_free(trial, 2 * quad) && token_conflict_free(trial, 2 * quad + 1);

      stream_x[quad] = stream_x[quad] + (found ? 512 : 256) + longint'(random_below(stimulus_random, 64)) - 32;
      if (stream_x[quad] >= 62 * 256 || stream_x[quad] < 0) begin
        stream_x[quad] = longint'(random_below(stimulus_random, 256));
        stream_y[quad] = stream_y[quad] + 2 * 256 + longint'(random_below(stimulus_random, 64)) - 32;
        if (stream_y[quad] >= 30 * 256 || stream_y[quad] < 0) begin
          stream_y[quad] = longint'(random_below(stimulus_random, 256));
        end
      end
      if (found) begin
        return slot;
      end
    end
    return slot;
  endfunction

  task automatic test_workload();
    int      pairs [3] = '{0, 1, 2};
    quad_t   slots [3];
    longint  window_start_cycle;
    int      window_start_results;
    int      first_index;
    int      rate;
    realtime stream_start;

    set_memory(8, 16, 100, 0);
    configure(base_packet(0, make_base(47'h0_4000, 47'h0_8000, 6)));
    configure(matrix_packet(0, bt709_matrix()));
    set_view(0, 0, make_view(0,   0,  64, 32, 0, 1), 1'b1);
    set_view(0, 1, make_view(128, 64, 64, 32, 0, 1), 1'b1);
    set_view(0, 2, make_view(320, 8,  64, 32, 0, 1), 1'b1);
    power_on_reset();
    credit_timing = 1'b1;
    warm_views(pairs);

    // Conflict-free stream, one request offered every cycle
    for (int quad = 0; quad < 3; quad++) begin
      stream_x[quad] = 256 * longint'(4 * quad);
      stream_y[quad] = 256 * longint'(8 * quad);
    end
    first_index    = samples_accepted;
    timing_samples = 1'b1;
    for (int index = 0; index < 4000; index++) begin
      for (int quad = 0; quad < 3; quad++) begin
        slots[quad] = stream_quad(quad, pairs[quad]);
      end
      send(make_request(slots[0], slots[1], slots[2]));
    end
    while (samples_accepted < first_index + 200) begin
      @(negedge clk_core);
    end
    stream_start         = $realtime;
    window_start_cycle   = core_cycle;
    window_start_results = results_returned;
    wait_sent();
    rate = int'(longint'(results_returned - window_start_results) * 12000 / (core_cycle - window_start_cycle));
    $display("FIGURE workload_start_ns %0d", int'(stream_start));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    drain();
    timing_samples = 1'b0;
    $display("FIGURE pixels_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", largest_latency);

    // Ordinary 1:1 sampling at random positions, each quad slot on its own view
    first_index = samples_accepted;
    for (int index = 0; index < 1500; index++) begin
      for (int quad = 0; quad < 3; quad++) begin
        slots[quad] = pattern_quad(pairs[quad], PATTERN_ONE_TO_ONE);
      end
      send(make_request(slots[0], slots[1], slots[2]));
    end
    while (samples_accepted < first_index + 200) begin
      @(negedge clk_core);
    end
    window_start_cycle   = core_cycle;
    window_start_results = results_returned;
    wait_sent();
    rate = int'(longint'(results_returned - window_start_results) * 12000 / (core_cycle - window_start_cycle));
    $display("FIGURE one_to_one_pixels_per_kcycle %0d", rate);
    quiesce();
  endtask

  // ==========================================================================
  // Test: misses and fills
  // ==========================================================================

  task automatic random_scene(int views_per_context, int largest);
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      configure(base_packet(context_index, random_base(context_index)));
      configure(matrix_packet(context_index, (context_index == 0) ? bt709_matrix() : random_matrix()));
      for (int view = 0; view < views_per_context; view++) begin
        set_view(context_index, random_below(stimulus_random, 8), random_view(largest), 1'b1);
      end
    end
  endtask

  task automatic test_misses();
    longint target;

    random_scene(2, 1200);
    set_memory(4, 150, 70, 30);
    set_patterns(1, 2, 1, 1, 6);
    gap_percent         = 15;
    withdraw_percent    = 10;
    shader_read_percent = 85;
    power_on_reset();
    send_random(200);
    quiesce();

    // A beat with no miss outstanding is taken and dropped
    spurious_beats = 1;
    target         = fabric_cycle + 400;
    while (spurious_beats > 0 && fabric_cycle < target) begin
      @(negedge clk_fabric);
    end
    if (spurious_beats > 0) begin
      fail("fill beat with no miss outstanding was not taken");
      spurious_beats = 0;
    end

    set_memory(100, 200, 100, 0);
    send_random(100);
    set_memory(1, 60, 40, 50);
    send_random(100);
    quiesce();
  endtask

  // ==========================================================================
  // Test: bank conflicts, two lines in a slot and edge geometry
  // ==========================================================================

  // Pixel 1 of a token at every offset of up to 8 texels from pixel 0, from
  // every phase of pixel 0 in an 8 x 8 block at (left, top), with random
  // fractions. The pipes share the work, and every line is resident first.
  // On a small view the offsets reach past its edges, where a footprint
  // repeats its texels.
  task automatic sweep_offsets(int pair, int left, int top);
    longint x [4];
    longint y [4];
    quad_t  slots [3];
    int     combination;
    int     pipe;
    int     phase;
    int     offset;

    for (int tile_y = 0; tile_y < 8; tile_y++) begin
      for (int tile_x = 0; tile_x < 6; tile_x++) begin
        send(luma_tile_request(pair, tile_x, tile_y));
      end
    end
    drain();

    combination = 0;
    while (combination < 64 * OFFSET_SPAN * OFFSET_SPAN) begin
      for (int quad = 0; quad < 3; quad++) begin
        for (int pixel = 0; pixel < 4; pixel += 2) begin
          pipe   = 2 * quad + pixel / 2;
          phase  = (combination + pipe) / (OFFSET_SPAN * OFFSET_SPAN) % 64;
          offset = (combination + pipe) % (OFFSET_SPAN * OFFSET_SPAN);
          x[pixel]     = 256 * longint'(left + phase % 8) + 128 + longint'(random_below(stimulus_random, 256));
          y[pixel]     = 256 * longint'(top + phase / 8) + 128 + longint'(random_below(stimulus_random, 256));
          x[pixel + 1] = 256 * longint'(left + phase % 8 + offset % OFFSET_SPAN - OFFSET_SPAN / 2) + 128 +
                         longint'(random_below(stimulus_random, 256));
          y[pixel + 1] = 256 * longint'(top + phase / 8 + offset / OFFSET_SPAN - OFFSET_SPAN / 2) + 128 +
                         longint'(random_below(stimulus_random, 256));
        end
        slots[quad] = place_quad(pair, x, y);
      end
      send(make_request(slots[0], slots[1], slots[2]));
      combination += PIPES;
    end
    drain();
  endtask

  // Position in 1/256 texel near one edge of an axis of the given size, or
  // anywhere in it. Below 128 the footprint clamps to the first texel, and
  // from 256 size - 128 on to the last.
  function automatic longint edge_position(longint size);
    case (random_below(stimulus_random, 3))
      0:       return longint'(random_below(stimulus_random, 384));
      1:       return 256 * size - 1 - longint'(random_below(stimulus_random, 384));
      default: return longint'(random_below(stimulus_random, int'(256 * size)));
    endcase
  endfunction

  // The token reads no slot of its pipe that another token of the stream
  // fills with another tile, so every line stays resident once read
  function automatic bit edge_resident(request_t request, int pipe, ref longint tiles [int], input bit record);
    place_list_t places;
    int          key;
    longint      tile;

    for (int plane = LUMA; plane <= CHROMA; plane++) begin
      places = token_places(request, pipe, plane);
      foreach (places[index]) begin
        key  = 128 * pipe + 64 * plane + int'(places[index].slot);
        tile = 4096 * longint'(places[index].tile_x) + longint'(places[index].tile_y);
        if (record) begin
          tiles[key] = tile;
        end else if (tiles.exists(key) && tiles[key] != tile) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Conflict-free stream over the edges of small views, where clamped
  // footprints repeat texels. One pixel of each token lies near an edge and
  // the other within 2.5 texels of it. The views start on odd rows and end
  // on even ones, and most start in the last column of a tile and end in
  // the first, so that a repeated texel's neighbour would lie in another
  // word. Once its lines are resident the stream is offered again
  // every cycle, and the block must take one request per cycle.
  task automatic edge_stream(int pairs [4], int count);
    request_t stream [$];
    longint   tiles [int];
    request_t trial;
    quad_t    slots [3];
    view_t    entry;
    longint   x [4];
    longint   y [4];
    int       pair;
    int       near;
    int       other;
    int       first;
    int       misses;
    int       start_count;
    longint   start_cycle;
    int       rate;
    int       read_percent;
    int       gaps;

    while (stream.size() < count) begin
      for (int quad = 0; quad < 3; quad++) begin
        for (int attempt = 0; attempt < 1000; attempt++) begin
          pair  = pairs[random_below(stimulus_random, 4)];
          entry = scene_view(pair);
          for (int pixel = 0; pixel < 4; pixel += 2) begin
            near  = pixel + random_below(stimulus_random, 2);
            other = (near == pixel) ? pixel + 1 : pixel;
            x[near]  = edge_position(longint'(entry.width));
            y[near]  = edge_position(longint'(entry.height));
            x[other] = x[near] + longint'(random_range(stimulus_random, -640, 640));
            y[other] = y[near] + longint'(random_range(stimulus_random, -640, 640));
          end
          slots[quad] = place_quad(pair, x, y);
          trial       = '0;
          trial[148*quad +: 148] = slots[quad];
          if (token_conflict_free(trial, 2 * quad) && token_conflict_free(trial, 2 * quad + 1) &&
              edge_resident(trial, 2 * quad, tiles, 1'b0) && edge_resident(trial, 2 * quad + 1, tiles, 1'b0)) begin
            void'(edge_resident(trial, 2 * quad, tiles, 1'b1));
            void'(edge_resident(trial, 2 * quad + 1, tiles, 1'b1));
            break;
          end
          if (attempt == 999) begin
            fail("bench error: no conflict-free edge quad found");
          end
        end
      end
      stream.push_back(make_request(slots[0], slots[1], slots[2]));
    end

    foreach (stream[index]) begin
      send(stream[index]);
    end
    drain();

    read_percent        = shader_read_percent;
    gaps                = gap_percent;
    shader_read_percent = 100;
    gap_percent         = 0;
    misses              = miss_log.size();
    first               = samples_accepted;
    foreach (stream[index]) begin
      send(stream[index]);
    end
    while (samples_accepted < first + 40) begin
      @(negedge clk_core);
    end
    start_cycle = core_cycle;
    start_count = samples_accepted;
    while (samples_accepted < first + count) begin
      @(negedge clk_core);
    end
    rate = int'(longint'(samples_accepted - start_count) * 1000 / (core_cycle - start_cycle));
    $display("edge stream: %0d requests in %0d cycles", samples_accepted - start_count, core_cycle - start_cycle);
    if (miss_log.size() != misses) begin
      fail("bench error: the edge stream missed after its lines were filled");
    end else if (rate < 990) begin
      fail($sformatf("conflict-free edge stream taken at %0d requests per 1,000 core cycles, not 1,000", rate));
    end
    drain();
    shader_read_percent = read_percent;
    gap_percent         = gaps;
  endtask

  task automatic test_conflicts();
    int     offsets [11][2] = '{'{0, 0}, '{1, 0}, '{2, 0}, '{0, 2}, '{8, 0}, '{0, 4}, '{64, 0},
                                '{0, 32}, '{64, 32}, '{3, 1}, '{16, 8}};
    longint x [4];
    longint y [4];
    quad_t  slots [3];
    int     pair;

    configure(base_packet(0, make_base(47'h1000, 47'h9000, 7)));
    configure(matrix_packet(0, bt709_matrix()));
    configure(base_packet(1, make_base(47'h7fff_ffff_fd00, 47'h7fff_ffff_ff00, 31)));
    configure(matrix_packet(1, make_matrix(-32768, 32767, 0, 4096, 0, 0, 300, -300, 20000,
                                           -32768, 32767, 0)));
    set_view(0, 0, make_view(16, 8, 256, 128, 0, 0), 1'b1);
    set_view(0, 1, make_view(100, 50, 1, 1, 1, 1), 1'b1);
    set_view(0, 2, make_view(8190, 8191, 0, 0, 1, 0), 1'b1);
    set_view(0, 3, make_view(8000, 8100, 8191, 8191, 0, 1), 1'b1);
    set_view(0, 4, make_view(33, 17, 3, 2, 1, 1), 1'b1);
    set_view(0, 5, make_view(0, 0, 1920, 1080, 0, 1), 1'b1);
    set_view(1, 0, make_view(5, 3, 200, 100, 1, 0), 1'b1);
    set_view(1, 7, make_view(4000, 2000, 517, 311, 1, 1), 1'b1);
    set_view(0, 6, make_view(0, 0, 256, 128, 0, 0), 1'b0);
    set_view(0, 7, make_view(0, 0, 8, 21, 1, 0), 1'b0);
    set_view(1, 3, make_view(0, 0, 5, 22, 0, 1), 1'b0);
    configure(base_packet(2, make_base(47'h2_1000, 47'h2_9000, 6)));
    configure(matrix_packet(2, bt709_matrix()));
    set_view(2, 0, make_view(7, 3, 20, 12, 0, 0), 1'b0);
    set_view(2, 1, make_view(47, 11, 18, 16, 1, 1), 1'b0);
    set_view(2, 2, make_view(102, 51, 13, 20, 0, 1), 1'b0);
    set_view(2, 3, make_view(135, 75, 17, 14, 1, 0), 1'b0);
    set_memory(4, 30, 90, 10);
    shader_read_percent = 95;
    power_on_reset();
    sweep_offsets(6, 16, 12);
    sweep_offsets(7, -1, 14);
    sweep_offsets(11, -1, 15);

    // Clamped footprints at full rate
    edge_stream('{16, 17, 18, 19}, 240);

    // Each offset between the pixels of a row, in every view
    foreach (offsets[pattern]) begin
      foreach (active_pairs[index]) begin
        pair = active_pairs[index];
        for (int quad = 0; quad < 3; quad++) begin
          x[0] = longint'(random_below(stimulus_random, 256 * 200));
          y[0] = longint'(random_below(stimulus_random, 256 * 100));
          x[1] = x[0] + 256 * longint'(offsets[pattern][0]);
          y[1] = y[0] + 256 * longint'(offsets[pattern][1]);
          x[2] = x[0] + 256 * longint'(offsets[pattern][1]);
          y[2] = y[0] + 256 * longint'(offsets[pattern][0]) + 256;
          x[3] = x[2] + 256 * longint'(offsets[pattern][0]);
          y[3] = y[2] + 256 * longint'(offsets[pattern][1]);
          slots[quad] = place_quad(pair, x, y);
        end
        send(make_request(slots[0], slots[1], slots[2]));
      end
    end
    drain();

    set_patterns(1, 2, 6, 1, 0);
    gap_percent = 10;
    send_random(200);
    quiesce();
  endtask

  // ==========================================================================
  // Test: configuration during traffic and during a long miss
  // ==========================================================================

  task automatic check_config_overtook(string what);
    if (config_outstanding == 0) begin
      fail($sformatf("bench error: %s was accepted with no earlier request waiting", what));
    end
  endtask

  task automatic test_config();
    request_t early;
    request_t late;
    int          pairs [3] = '{0, 1, 9};
    quad_t       slots [3];
    logic [29:0] codes;

    configure(base_packet(0, make_base(47'h2_0000, 47'h2_8000, 6)));
    configure(matrix_packet(0, bt709_matrix()));
    configure(base_packet(1, make_base(47'h3_0000, 47'h3_8000, 7)));
    configure(matrix_packet(1, random_matrix()));
    set_view(0, 0, make_view(0, 0, 64, 32, 0, 1), 1'b1);
    set_view(0, 1, make_view(64, 32, 64, 32, 1, 0), 1'b1);
    set_view(1, 1, make_view(200, 100, 64, 32, 1, 1), 1'b1);
    set_memory(8, 16, 100, 0);
    power_on_reset();
    warm_views(pairs);

    // View entry and matrix rewritten while an earlier request waits on a miss
    set_view(0, 3, make_view(512, 256, 64, 32, 0, 1), 1'b1);
    set_memory(150, 220, 100, 0);
    slots[0] = point_quad(3, 256 * 30 + 77, 256 * 15 + 190);
    slots[1] = point_quad(1, 256 * 30 + 77, 256 * 15 + 190);
    slots[2] = point_quad(9, 256 * 30 + 77, 256 * 15 + 190);
    early    = make_request(slots[0], slots[1], slots[2]);
    send(early);
    wait_misses(1);
    configure(view_packet(0, 3, make_view(520, 260, 64, 32, 1, 1)));
    configure(matrix_packet(0, random_matrix()));
    configure(view_packet(1, 1, make_view(300, 20, 128, 64, 0, 0)));
    configure(matrix_packet(1, random_matrix()));
    late = early;
    late[140:133] = 8'h5a;
    send(late);
    wait_sent();
    check_config_overtook("a view entry and a matrix");
    drain();

    // Image base rewritten the same way
    slots[0] = point_quad(0, 256 * 40 + 3, 256 * 20 + 250);
    slots[1] = point_quad(1, 256 * 10, 256 * 30);
    slots[2] = point_quad(9, 256 * 63, 256 * 31);
    early    = make_request(slots[0], slots[1], slots[2]);
    configure(base_packet(0, make_base(47'h4_0000, 47'h4_8000, 6)));
    send(early);
    wait_misses(1);
    configure(base_packet(0, make_base(47'h5_0000, 47'h5_8000, 5)));
    configure(configuration_packet(OP_IGNORED, 0, 0, {6{32'hdead_beef}}));
    send(early);
    wait_sent();
    check_config_overtook("an image base");
    drain();

    // Packets between hits at full rate
    set_memory(8, 16, 100, 0);
    warm_views(pairs);
    for (int index = 0; index < 40; index++) begin
      send_hits(pairs, 1);
      configure(matrix_packet(random_below(stimulus_random, 2), random_matrix()));
      send_hits(pairs, 1);
      configure(configuration_packet(OP_IGNORED, 0, 0, {6{next_random(stimulus_random)}}));
    end
    drain();

    // Each coefficient alone, four times, with every pixel at one point
    for (int index = 0; index < 36; index++) begin
      slots[0] = point_quad(9, longint'(random_below(stimulus_random, 256 * 60)),
                            longint'(random_below(stimulus_random, 256 * 28)));
      codes    = pixel_codes(1, 1, slots[0][15:0], slots[0][31:16]);
      configure(matrix_packet(1, single_coefficient(index % 9 / 3, index % 3, int'(codes[10 * (index % 3) +: 10]))));
      send(make_request(slots[0], slots[0], slots[0]));
    end
    drain();

    // Random packets during random traffic
    set_memory(20, 200, 90, 10);
    set_patterns(1, 3, 1, 1, 4);
    gap_percent = 10;
    send_mixed(300, 12);
    quiesce();
  endtask

  // ==========================================================================
  // Test: invalidation of a resident line
  // ==========================================================================

  task automatic refill_lines(line_list_t lines);
    foreach (lines[index]) begin
      refill(lines[index][47], lines[index][46:0], lines[index][46:0]);
    end
  endtask

  task automatic test_invalidate();
    longint     line_a_x;
    longint     line_a_y;
    request_t   request_a;
    request_t   request_r1;
    line_list_t lines_a;
    line_list_t lines_b;
    line_list_t lines_r1;
    quad_t      slots [3];
    longint     x [4];
    longint     y [4];

    configure(base_packet(0, make_base(47'h3000, 47'h7000, 5)));
    configure(matrix_packet(0, bt709_matrix()));
    set_view(0, 0, make_view(0, 0, 128, 64, 0, 0), 1'b1);
    set_memory(8, 12, 100, 0);
    power_on_reset();

    // Line A in both planes, resident in every pipe
    line_a_x  = 256 * 10 + 128;
    line_a_y  = 256 * 5 + 128;
    request_a = make_request(point_quad(0, line_a_x, line_a_y), point_quad(0, line_a_x, line_a_y),
                             point_quad(0, line_a_x, line_a_y));
    send(request_a);
    drain();
    lines_a = request_lines(request_a);

    for (int variant = 0; variant < 2; variant++) begin
      // R1 reads A and waits on a miss of another line
      for (int quad = 0; quad < 3; quad++) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          x[pixel] = (pixel % 2 == 0) ? line_a_x : 256 * (44 + 16 * variant) + 128;
          y[pixel] = (pixel % 2 == 0) ? line_a_y : 256 * (14 + 8 * variant) + 128;
        end
        slots[quad] = place_quad(0, x, y);
      end
      request_r1 = make_request(slots[0], slots[1], slots[2]);
      lines_r1   = request_lines(request_r1);
      lines_b.delete();
      foreach (lines_r1[index]) begin
        if (!contains(lines_a, lines_r1[index])) begin
          lines_b.push_back(lines_r1[index]);
        end
      end
      if (lines_b.size() == 0) begin
        fail("bench error: R1 reads no line other than A");
      end

      set_memory(200, 200, 100, 0);
      send(request_r1);
      send(request_a);
      wait_misses(1);

      // New memory for A, then the same address written again
      refill_lines(lines_a);
      if (variant == 0) begin
        configure(base_packet(0, make_base(47'h3000, 47'h7000, 5)));
      end else begin
        configure(view_packet(0, 0, make_view(0, 0, 128, 64, 0, 0)));
      end
      for (int index = 0; index < 12; index++) begin
        send(make_request(point_quad(0, line_a_x + random_below(stimulus_random, 100) - 50, line_a_y),
                          point_quad(0, line_a_x, line_a_y + random_below(stimulus_random, 100) - 50),
                          point_quad(0, line_a_x, line_a_y)));
      end
      wait_sent();
      check_config_overtook("the invalidating packet");
      set_memory(8, 12, 100, 0);
      drain();
    end

    // Stale lines with no token waiting on them
    refill_lines(lines_a);
    configure(base_packet(0, make_base(47'h3000, 47'h7000, 5)));
    for (int index = 0; index < 8; index++) begin
      send(request_a);
    end
    drain();

    // Traffic over the invalidated context
    set_patterns(0, 2, 1, 1, 2);
    gap_percent = 20;
    send_mixed(400, 5);
    quiesce();
  endtask

  // ==========================================================================
  // Test: busy slots, held fills and the order of results and packets
  // ==========================================================================

  // Each slot of one plane in turn holds a resident line for a request X
  // that waits behind an older miss Z. The next request Y needs another
  // line in that slot and no other busy slot. Should Y take the slot before
  // X has read it, Y's fill would follow Z's and overwrite X's line. Luma
  // tiles 8 rows apart share a luma slot and not a chroma one. Luma tiles
  // 2r and 2r + 17 share a chroma slot and not a luma one, and Y's luma
  // line is made resident first.
  task automatic sweep_busy_slots(int plane, int pair);
    int row_x;
    int row_y;

    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        row_x = (plane == LUMA) ? row : 2 * row;
        row_y = (plane == LUMA) ? row + 8 : 2 * row + 17;
        if (plane == CHROMA) begin
          send(luma_tile_request(pair, column, row_y));
        end
        send(luma_tile_request(pair, column, row_x));
        drain();

        l2_holding = 1'b1;
        send(luma_tile_request(pair, 16 + (column + 1) % 8, 16 + row));
        send(luma_tile_request(pair, column, row_x));
        send(luma_tile_request(pair, column, row_y));
        wait_misses(1);
        core_cycles(30);
        l2_holding = 1'b0;
        drain();
      end
    end
  endtask

  // Slot 16 of one plane of one pipe holds the resident line of request X,
  // which waits in the wait queue behind a held miss Z and five hits. Y
  // then needs another line in that slot. Only the chosen pipe misses, so
  // Y's fill would come straight after Z's, and the five hits delay X's
  // read past that fill. Y must wait at the tag lookup until X has read.
  // In context 2, view 0, luma tile (4, 2) lies in luma slot 16 and luma
  // tile (4, 4) in chroma slot 16. Tile (4, 10) shares the luma slot and
  // tile (4, 21) the chroma slot. Z's tiles in columns 25 and 26 are read
  // nowhere else, and no tile here but (0, 0) uses slot 8. Context 2 keeps
  // the BT.709 matrix, since a random matrix may saturate the colour and
  // hide the chroma texels.
  task automatic queue_behind_slot(int plane, int pipe);
    int row_x;
    int row_y;

    row_x = (plane == LUMA) ? 2 : 4;
    row_y = (plane == LUMA) ? 10 : 21;
    send(pipe_request(16, pipe, 0, 0));
    send(pipe_luma_request(16, pipe, 4, row_y));
    send(pipe_luma_request(16, pipe, 4, row_x));
    drain();

    l2_holding = 1'b1;
    send(pipe_luma_request(16, pipe, 25 + plane, 16));
    for (int hit = 0; hit < 5; hit++) begin
      send(pipe_request(16, pipe, 0, 0));
    end
    send(pipe_luma_request(16, pipe, 4, row_x));
    send(pipe_luma_request(16, pipe, 4, row_y));
    wait_misses(2);
    core_cycles(30);
    l2_holding = 1'b0;
    drain();
  endtask

  // Each slot of both planes in turn is idle while an older request Z
  // waits on a held fill, with Z's lines in the same tag bank of each plane.
  // Request W then misses on that slot in every pipe, and its misses must
  // come while Z's fill is still held. W reads luma tile (column, row) and
  // chroma tile (column, row / 2), and the eight rows cover every low three
  // bits of both. Z reads the tile 16 columns right and 4 rows down, which
  // keeps the tag bank and changes the slot in both planes.
  task automatic sweep_idle_slots(int pair);
    int rows [8] = '{0, 2, 4, 6, 9, 11, 13, 15};
    int row;
    int target;

    for (int step = 0; step < 64; step++) begin
      row        = rows[step / 8];
      l2_holding = 1'b1;
      send(luma_tile_request(pair, 16 + step % 8, row + 4));
      wait_misses(2 * PIPES);
      target = miss_log.size() + 2 * PIPES;
      send(luma_tile_request(pair, step % 8, row));
      for (int waited = 0; miss_log.size() < target; waited++) begin
        @(negedge clk_fabric);
        if (waited == 400) begin
          fail($sformatf("misses on idle slots of luma tile (%0d, %0d) not requested while an older fill was held",
                         step % 8, row));
          break;
        end
      end
      l2_holding = 1'b0;
      drain();
    end
  endtask

  task automatic test_slots();
    request_t    request;
    int          column;
    int          row;
    logic [46:0] moved;

    configure(base_packet(0, make_base(47'h6000, 47'ha000, 6)));
    configure(matrix_packet(0, bt709_matrix()));
    configure(base_packet(1, make_base(47'h1_6000, 47'h1_a000, 6)));
    configure(matrix_packet(1, random_matrix()));
    set_view(0, 0, make_view(0, 0, 256, 128, 0, 1), 1'b1);
    set_view(1, 2, make_view(0, 0, 256, 128, 1, 0), 1'b1);
    configure(base_packet(2, make_base(47'h2_6000, 47'h2_a000, 6)));
    configure(matrix_packet(2, bt709_matrix()));
    configure(base_packet(3, make_base(47'h3_6000, 47'h3_a000, 6)));
    configure(matrix_packet(3, random_matrix()));
    set_view(2, 0, make_view(0, 0, 256, 128, 0, 0), 1'b0);
    set_view(3, 0, make_view(0, 0, 256, 128, 0, 0), 1'b0);
    set_view(3, 1, make_view(0, 512, 256, 128, 0, 0), 1'b0);
    set_memory(8, 16, 100, 0);
    power_on_reset();
    send(pipe_request(0, 0, 0, 0));
    send(pipe_request(10, 0, 0, 0));
    drain();

    set_memory(4, 8, 100, 0);
    sweep_busy_slots(LUMA, 16);
    sweep_busy_slots(CHROMA, 24);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      queue_behind_slot(CHROMA, pipe);
      queue_behind_slot(LUMA, pipe);
    end
    sweep_idle_slots(25);
    set_memory(8, 16, 100, 0);

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      // A hit waits behind a held fill
      fresh_tile(column, row);
      l2_holding = 1'b1;
      send(pipe_request(0, pipe, column, row));
      wait_misses(2);
      send(pipe_request(0, pipe, 0, 0));
      expect_held(150);
      l2_holding = 1'b0;
      drain();

      // Miss on the busy slot, then a hit in another slot back to back
      fresh_tile(column, row);
      l2_holding = 1'b1;
      send(pipe_request(0, pipe, column, row));
      wait_misses(2);
      send(pipe_request(0, pipe, column + 8, row));
      send(pipe_request(0, pipe, 0, 0));
      expect_held(150);
      l2_holding = 1'b0;
      drain();

      // Image base of context 1 directly behind a sample that waits on
      // the busy slot. That sample reads the old base, later ones the new.
      fresh_tile(column, row);
      l2_holding = 1'b1;
      send(pipe_request(10, pipe, column, row));
      wait_misses(1);
      send(pipe_request(10, pipe, column + 8, row));
      moved = 47'(pipe + 1) << 16;
      configure(base_packet(1, make_base(47'h1_6000 + moved, 47'h1_a000 + moved, 6)));
      send(pipe_request(10, pipe, column + 8, row));
      send(pipe_request(10, pipe, column, row));
      expect_held(150);
      wait_sent();
      check_config_overtook("the image base");
      l2_holding = 1'b0;
      drain();
    end

    // Beat 1 of every line 20 cycles late, then of one line in four
    beat_one_delay = 20;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      fresh_tile(column, row);
      request = pipe_request(0, pipe, column, row);
      send(request);
      drain();
      check_filled(token_lines(request, pipe));
    end
    beat_one_percent = 25;
    set_memory(4, 60, 80, 20);
    set_patterns(1, 2, 1, 1, 4);
    send_random(60);
    quiesce();
    beat_one_delay   = 0;
    beat_one_percent = 100;
  endtask

  // ==========================================================================
  // Test: two passes over a resident line
  // ==========================================================================

  // View 0 of context 0 at u 0, pixels 1 and 3 at v bottom
  function automatic quad_t column_quad(logic [15:0] top, logic [15:0] bottom);
    logic [15:0] u [4];
    logic [15:0] v [4];

    for (int pixel = 0; pixel < 4; pixel++) begin
      u[pixel] = 16'd0;
      v[pixel] = (pixel % 2 == 0) ? top : bottom;
    end
    return make_quad(0, 0, random_below(stimulus_random, 256), u, v, 7'(next_random(stimulus_random)));
  endfunction

  function automatic request_t column_request(logic [15:0] top, logic [15:0] bottom);
    return make_request(column_quad(top, bottom), column_quad(top, bottom), column_quad(top, bottom));
  endfunction

  // Planes that take two passes, and any bank conflict
  function automatic logic [1:0] split_planes(request_t request, int pipe, output bit conflict);
    place_list_t places;
    logic [1:0]  split;

    split    = '0;
    conflict = 1'b0;
    for (int plane = LUMA; plane <= CHROMA; plane++) begin
      places = token_places(request, pipe, plane);
      foreach (places[first]) begin
        foreach (places[second]) begin
          if ((places[first].tile_x != places[second].tile_x || places[first].tile_y != places[second].tile_y) &&
              places[first].slot[1:0] == places[second].slot[1:0]) begin
            split[plane] = 1'b1;
          end
          if (places[first].bank == places[second].bank &&
              (places[first].slot != places[second].slot || places[first].row_half != places[second].row_half)) begin
            conflict = 1'b1;
          end
        end
      end
    end
    return split;
  endfunction

  function automatic bit same_lines(line_list_t first, line_list_t second);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[index]) begin
      if (first[index] != second[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Rewrite visible in texel (x, y) of context 0
  function automatic bit rewrite_shows(int plane, int x, int y);
    line_key_t   key;
    logic [12:0] column;
    logic [12:0] row;
    logic [1:0]  lane;
    logic [31:0] old_texel;
    logic [31:0] new_texel;

    column    = 13'(x);
    row       = 13'(y);
    key       = texel_key(0, plane, x, y);
    lane      = (plane == LUMA) ? column[2:1] : {1'b0, column[1]};
    old_texel = texel(key[47], key[46:0], {row[1:0], column[0]}, lane, generation(key[47], key[46:0]));
    new_texel = texel(key[47], key[46:0], {row[1:0], column[0]}, lane,
                      generation(key[47], key[46:0]) + rewrite_count(key));
    return (old_texel[15:6] != new_texel[15:6]) || (plane == CHROMA && old_texel[31:22] != new_texel[31:22]);
  endfunction

  // Misses from log entry first on: each line once a pipe
  task automatic check_misses(string what, int first, line_list_t lines);
    int    counts [line_key_t];
    int    total;
    bit    exact;
    string detail;

    total = miss_log.size() - first;
    for (int index = first; index < miss_log.size(); index++) begin
      counts[miss_log[index]] = counts.exists(miss_log[index]) ? counts[miss_log[index]] + 1 : 1;
    end
    exact = (total == PIPES * lines.size());
    foreach (lines[index]) begin
      exact &= counts.exists(lines[index]) && counts[lines[index]] == PIPES;
    end
    if (exact) begin
      return;
    end

    detail = "";
    foreach (counts[key]) begin
      detail = {detail, $sformatf("\n    %s %0d times", key_text(key), counts[key])};
      if (!contains(lines, key)) begin
        detail = {detail, ", not expected"};
      end
    end
    fail($sformatf("%s made %0d miss requests, expected %0d:%s", what, total, PIPES * lines.size(), detail));
  endtask

  // View 0 of context 0 has a slot hash of zero, so the slot of tile
  // (tx, ty) is {ty[2:1], tx[2:1], ty[0], tx[0]}. At u 0 both columns of a
  // footprint clamp to column 0. At v 0 both rows clamp to row 0, in tile
  // (0, 0) and slot 0 of both planes. At v 65535 both rows clamp to the
  // last row of the view:
  //
  //   Height  Luma row  Tile    Slot  Chroma row  Tile    Slot
  //   24      23        (0, 5)  34    11          (0, 2)  16
  //   12      11        (0, 2)  16    5           (0, 1)  2
  //
  // Slot 16 shares its two low bits with slot 0 and slots 34 and 2 do not,
  // so a token with a pixel at each v takes two passes in chroma alone at
  // height 24 and in luma alone at height 12. The last rows are odd and row
  // 0 even, so its texels lie in banks 0 and 2 with no bank conflict.
  //
  // R1 brings in the last rows' lines. That line of the split plane is then
  // rewritten in memory alone, and every later read of it must give the old
  // content. R2 puts its first pixels at v 0 and its second at v 65535, and
  // must miss on the lines of tile (0, 0) alone.
  task automatic two_pass_case(int plane);
    view_t      entry;
    int         last_row [2];
    line_list_t top_lines;
    line_list_t bottom_lines;
    line_list_t mixed_lines;
    line_list_t no_lines;
    request_t   bottom;
    request_t   mixed;
    logic [1:0] split;
    bit         conflict;
    string      name;
    int         first;

    name             = (plane == LUMA) ? "luma" : "chroma";
    entry            = scene_view(0);
    last_row[LUMA]   = int'(entry.height) - 1;
    last_row[CHROMA] = int'(entry.height) / 2 - 1;
    for (int line_plane = LUMA; line_plane <= CHROMA; line_plane++) begin
      top_lines.push_back(texel_key(0, line_plane, 0, 0));
      bottom_lines.push_back(texel_key(0, line_plane, 0, last_row[line_plane]));
    end
    mixed_lines.push_back(top_lines[LUMA]);
    mixed_lines.push_back(bottom_lines[LUMA]);
    mixed_lines.push_back(top_lines[CHROMA]);
    mixed_lines.push_back(bottom_lines[CHROMA]);

    // Footprints as intended
    bottom = column_request(16'hffff, 16'hffff);
    mixed  = column_request(16'h0000, 16'hffff);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      split = split_planes(mixed, pipe, conflict);
      if (!same_lines(token_lines(bottom, pipe), bottom_lines) ||
          !same_lines(token_lines(mixed, pipe), mixed_lines)) begin
        fail($sformatf("bench error: the %s case's tokens of pipe %0d read other tiles", name, pipe));
      end
      if (split != 2'(1 << plane) || conflict) begin
        fail($sformatf("bench error: R2 of the %s case splits planes %b in pipe %0d, bank conflict %b", name, split,
                       pipe, conflict));
      end
    end

    // R1
    first = miss_log.size();
    send(bottom);
    quiesce();
    check_misses({name, " case, R1"}, first, bottom_lines);

    // Resident line rewritten in memory alone
    rewrite_line(bottom_lines[plane]);
    if (!rewrite_shows(plane, 0, last_row[plane])) begin
      fail($sformatf("bench error: the rewrite leaves the codes of %s texel (0, %0d) as they were", name,
                     last_row[plane]));
    end
    first = miss_log.size();
    send(column_request(16'hffff, 16'hffff));
    quiesce();
    check_misses({name, " case, R1 again after the rewrite"}, first, no_lines);

    // R2
    first = miss_log.size();
    send(mixed);
    quiesce();
    check_misses({name, " case, R2"}, first, top_lines);
  endtask

  // The slots run ends with this test, so it starts from a reset of both
  // domains, which leaves the line stores cold.
  // Two passes in every tag bank, with the two pixels' slots apart in one
  // bit of the upper slot index, each way round. A view whose corners lie
  // in the two tiles clamps each pixel's footprint to one texel, pixel 0 at
  // one corner and pixel 1 at the other. Tiles tx and tx + 2 or
  // tx + 4 share the two low slot bits and part in slot bit 2 or 3 (tx[1]
  // or tx[2]), in both planes, since a luma and a chroma tile span the same
  // eight luma columns. Row 12 lies in luma tile 3 and chroma tile 1, row 0
  // in tile 0 of both, which sets the bank's y bit. Pixel 1 sits in luma
  // column 3 and chroma column 1 of its tile, and pixel 0 in column 0 of
  // both, so no bank of either plane gets two texels.
  // Every slot with pixels 0 and 2 at one corner of the view and pixels 1
  // and 3 at another, each the top-left corner (0) or the bottom-right one
  function automatic request_t corner_request(bit even, bit odd);
    quad_t       slots [3];
    logic [15:0] u [4];
    logic [15:0] v [4];

    for (int quad = 0; quad < 3; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        u[pixel] = ((pixel % 2 == 0) ? even : odd) ? 16'hffff : 16'h0000;
        v[pixel] = u[pixel];
      end
      slots[quad] = make_quad(0, 0, random_below(stimulus_random, 256), u, v, 7'(next_random(stimulus_random)));
    end
    return make_request(slots[0], slots[1], slots[2]);
  endfunction

  task automatic two_pass_corner_case(int tag_bank, int upper_bit, bit reversed);
    int         tile_a;
    int         tile_b;
    int         origin_y;
    request_t   bottom;
    request_t   mixed;
    request_t   top;
    line_list_t bottom_lines;
    line_list_t top_lines;
    line_list_t fresh_lines;
    logic [1:0] split;
    bit         conflict;
    string      name;
    int         first;

    tile_a   = tag_bank % 2;
    tile_b   = tile_a + (2 << upper_bit);
    origin_y = 12 * (tag_bank / 2);
    name     = $sformatf("bank %0d, slot bit %0d%s", tag_bank, upper_bit + 2, reversed ? ", reversed" : "");
    set_view(0, 0, make_view(8 * tile_a, origin_y, 8 * (tile_b - tile_a) + 4, 1, 0, 0), 1'b0);
    wait_sent();

    bottom = corner_request(!reversed, !reversed);
    mixed  = corner_request(reversed, !reversed);
    top    = corner_request(reversed, reversed);

    // Footprints as intended
    bottom_lines = token_lines(bottom, 0);
    top_lines    = token_lines(top, 0);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      split = split_planes(mixed, pipe, conflict);
      if (split != 2'b11 || conflict) begin
        fail($sformatf("bench error: R2 of %s splits planes %b in pipe %0d, bank conflict %b", name, split, pipe,
                       conflict));
      end
    end
    foreach (top_lines[index]) begin
      if (!contains(bottom_lines, top_lines[index])) begin
        fresh_lines.push_back(top_lines[index]);
      end
    end

    // R1, then its lines rewritten in memory alone
    first = miss_log.size();
    send(bottom);
    quiesce();
    check_misses({name, ", R1"}, first, bottom_lines);
    foreach (bottom_lines[index]) begin
      rewrite_line(bottom_lines[index]);
    end

    // R2 misses on pixel 0's lines alone
    first = miss_log.size();
    send(mixed);
    quiesce();
    check_misses({name, ", R2"}, first, fresh_lines);

    // Cold line stores for the next case
    reset_domains(1'b1, 1'b1, reset_low_ns(), 1'b0);
    apply_rewrites();
    quiesce();
  endtask

  task automatic test_two_pass();
    configure(base_packet(0, make_base(47'h5000, 47'hd000, 6)));
    configure(matrix_packet(0, identity_matrix()));
    set_view(0, 0, make_view(0, 0, 16, 24, 0, 0), 1'b0);
    set_memory(8, 16, 100, 0);
    reset_domains(1'b1, 1'b1, reset_low_ns(), 1'b0);
    quiesce();
    two_pass_case(CHROMA);

    // Cold line stores for the luma case
    reset_domains(1'b1, 1'b1, reset_low_ns(), 1'b0);
    apply_rewrites();
    set_view(0, 0, make_view(0, 0, 16, 12, 0, 0), 1'b0);
    quiesce();
    two_pass_case(LUMA);

    // Every tag bank, slot bits 2 and 3
    reset_domains(1'b1, 1'b1, reset_low_ns(), 1'b0);
    apply_rewrites();
    quiesce();
    for (int tag_bank = 0; tag_bank < 4; tag_bank++) begin
      for (int upper_bit = 0; upper_bit < 2; upper_bit++) begin
        two_pass_corner_case(tag_bank, upper_bit, 1'b0);
        two_pass_corner_case(tag_bank, upper_bit, 1'b1);
      end
    end
  endtask

  // ==========================================================================
  // Test: stereo frame-packed views
  // ==========================================================================

  task automatic test_stereo();
    longint screen_x;
    longint screen_y;
    longint disparity;
    longint x [4];
    longint y [4];
    quad_t  slots [3];
    int     quad_number;
    int     eye;

    configure(base_packet(1, make_base(47'h2_0000, 47'h6_0000, 9)));
    configure(matrix_packet(1, bt709_matrix()));
    set_view(1, 0, make_view(0,    0, 1920, 1080, 0, 1), 1'b1);
    set_view(1, 1, make_view(1920, 0, 1920, 1080, 0, 1), 1'b1);
    set_memory(10, 60, 90, 10);
    shader_read_percent = 95;
    power_on_reset();

    // Consecutive quads alternate eyes over one raster walk
    quad_number = 0;
    screen_x    = 256 * longint'(random_below(stimulus_random, 1800));
    screen_y    = 256 * longint'(random_below(stimulus_random, 1000));
    disparity   = 256 * 12 + 64;
    for (int index = 0; index < 600; index++) begin
      for (int quad = 0; quad < 3; quad++) begin
        eye = quad_number % 2;
        for (int pixel = 0; pixel < 4; pixel++) begin
          x[pixel] = screen_x + 256 * (pixel % 2) + eye * disparity;
          y[pixel] = screen_y + 256 * (pixel / 2);
        end
        slots[quad] = place_quad(8 + eye, x, y);
        quad_number++;
        if (eye == 1) begin
          screen_x += 512;
          if (screen_x >= 256 * 1900 || chance(stimulus_random, 1)) begin
            screen_x = 256 * longint'(random_below(stimulus_random, 1800));
            screen_y = (screen_y + 512) % (256 * 1078);
          end
        end
      end
      send(make_request(slots[0], slots[1], slots[2]));
    end
    quiesce();
  endtask

  // ==========================================================================
  // Test: credits exhausted
  // ==========================================================================

  // Waits for the return FIFO to fill, then holds it full for a while
  task automatic expect_full_fifo(string phase, int limit);
    for (int waited = 0; waited < limit && shader_fifo < RESULT_CREDITS; waited++) begin
      @(negedge clk_core);
    end
    core_cycles(100);
    if (shader_fifo != RESULT_CREDITS) begin
      fail($sformatf("%s: results stopped at %0d outstanding, not %0d", phase, shader_fifo, RESULT_CREDITS));
    end
  endtask

  task automatic test_credits();
    int    pairs [3] = '{0, 1, 2};
    quad_t slots [3];

    configure(base_packet(0, make_base(47'h1_0000, 47'h1_8000, 6)));
    configure(matrix_packet(0, bt709_matrix()));
    set_view(0, 0, make_view(0, 0, 64, 32, 0, 1), 1'b1);
    set_view(0, 1, make_view(64, 0, 64, 32, 1, 1), 1'b1);
    set_view(0, 2, make_view(0, 64, 64, 32, 0, 0), 1'b1);
    set_memory(8, 16, 100, 0);
    power_on_reset();
    warm_views(pairs);

    // Shader core stops reading with hits in flight
    shader_reading = 1'b0;
    send_hits(pairs, 60);
    expect_full_fifo("hits", 1000);
    shader_reading = 1'b1;
    drain();

    // A slow reader returns credits one at a time
    shader_read_percent = 6;
    send_hits(pairs, 100);
    core_cycles(300);
    shader_reading = 1'b0;
    expect_full_fifo("slow reader", 1000);
    shader_reading      = 1'b1;
    shader_read_percent = 100;
    drain();

    // Stop while misses are outstanding
    set_memory(150, 200, 100, 0);
    configure(base_packet(0, make_base(47'h9_0000, 47'h9_8000, 6)));
    shader_reading = 1'b0;
    for (int index = 0; index < 40; index++) begin
      for (int quad = 0; quad < 3; quad++) begin
        slots[quad] = point_quad(quad, 256 * (8 * (index % 8)) + 100, 256 * (4 * (index / 8) + 1) + 60);
      end
      send(make_request(slots[0], slots[1], slots[2]));
    end
    expect_full_fifo("misses", 5000);
    shader_reading = 1'b1;
    drain();

    // Random reading
    set_memory(4, 40, 90, 10);
    shader_read_percent = 40;
    send_random(400);
    quiesce();
  endtask

  // ==========================================================================
  // Test: core reset alone in traffic
  // ==========================================================================

  task automatic test_reset_core();
    int column;
    int row;

    random_scene(2, 800);
    set_view(3, 7, make_view(0, 0, 256, 128, 1, 1), 1'b0);
    set_memory(20, 250, 80, 20);
    set_patterns(1, 2, 1, 1, 5);
    gap_percent         = 10;
    shader_read_percent = 90;
    power_on_reset();

    // Two misses held at the L2 slice over the reset, then their slot
    // taken by another line
    set_memory(8, 16, 100, 0);
    send(pipe_request(31, 0, 0, 0));
    drain();
    fresh_tile(column, row);
    l2_holding = 1'b1;
    send(pipe_request(31, 0, column, row));
    wait_misses(2);
    reset_domains(1'b1, 1'b0, reset_low_ns(), 1'b0);
    send(pipe_request(31, 0, column + 8, row));
    core_cycles(100);
    l2_holding = 1'b0;
    quiesce();
    set_memory(20, 250, 80, 20);

    for (int round = 0; round < 6; round++) begin
      send_random(random_range(stimulus_random, 80, 200));
      core_cycles(random_range(stimulus_random, 20, 500));
      if (round == 2) begin
        shader_reading = 1'b0;
        core_cycles(200);
      end
      reset_domains(1'b1, 1'b0, reset_low_ns(), 1'b0);
      shader_reading = 1'b1;
    end

    // Fills of misses made before the reset arrive after it
    set_memory(250, 300, 100, 0);
    send_random(50);
    wait_misses(4);
    reset_domains(1'b1, 1'b0, reset_low_ns(), 1'b0);
    set_memory(10, 40, 100, 0);
    send_random(100);
    core_cycles(100);

    // Image bases, pitches and the matrix of context 1 keep their reset
    // value of zero
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      scene.delete(64 * OP_IMAGE_BASE + 8 * context_index);
    end
    scene.delete(64 * OP_MATRIX + 8);
    reset_domains(1'b1, 1'b0, reset_low_ns(), 1'b0);
    send_random(150);
    quiesce();
  endtask

  // ==========================================================================
  // Test: fabric reset alone in traffic
  // ==========================================================================

  task automatic test_reset_fabric();
    request_t request;
    int       column;
    int       row;
    int       misses;

    configure(base_packet(0, make_base(47'h100, 47'h900, 6)));
    configure(matrix_packet(0, bt709_matrix()));
    set_view(0, 0, make_view(0, 0, 256, 128, 0, 0), 1'b1);
    set_memory(8, 12, 100, 0);
    power_on_reset();
    send(pipe_request(0, 0, 0, 0));
    drain();

    // Only pipe 0 misses. The block first sees the pin low 1 to 3 fabric
    // edges after the last miss transfer, and once 2 edges after the sixth.
    for (int round = 0; round < 4; round++) begin
      set_memory(120, 120, 100, 0);
      misses = miss_log.size();
      for (int index = 0; index < 8; index++) begin
        fresh_tile(column, row);
        request = pipe_request(0, 0, column, row);
        misses += (round < 3) ? token_lines(request, 0).size() : 0;
        send(request);
      end
      reset_after_miss((round < 3) ? misses : misses + 6, (round < 3) ? round : 1);
      set_memory(8, 12, 100, 0);
      drain();
      check_refetch();
      quiesce();
    end

    // Fill held, image base behind it, then the reset
    fresh_tile(column, row);
    l2_holding = 1'b1;
    send(pipe_request(0, 0, column, row));
    wait_misses(2);
    configure(base_packet(0, make_base(47'h4100, 47'h4900, 6)));
    wait_sent();
    core_cycles(20);
    reset_domains(1'b0, 1'b1, reset_low_ns(), 1'b0);
    l2_holding = 1'b0;
    drain();
    check_refetch();
    send(pipe_request(0, 0, column, row));
    quiesce();

    // Misses and fills of every pipe in flight
    random_scene(2, 800);
    set_memory(30, 200, 80, 20);
    set_patterns(1, 2, 1, 1, 5);
    gap_percent = 10;
    for (int round = 0; round < 3; round++) begin
      send_random(random_range(stimulus_random, 60, 120));
      core_cycles(random_range(stimulus_random, 50, 400));
      gap_percent = 0;
      reset_domains(1'b0, 1'b1, reset_low_ns(), 1'b0);
      gap_percent = 10;
    end
    quiesce();
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================

  // Core pin falls a number of core cycles before the fabric pin rises
  task automatic overlap_resets(int advance);
    realtime started;

    started      = $realtime;
    rst_fabric_n = 1'b0;
    fabric_resets++;
    #(reset_low_ns() - advance * core_period);
    fork
      reset_domains(1'b1, 1'b0, reset_low_ns(), 1'b1);
      begin
        #(started + reset_low_ns() - $realtime);
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  task automatic test_reset_both();
    realtime started;

    random_scene(2, 800);
    set_memory(20, 200, 80, 20);
    set_patterns(1, 2, 1, 1, 5);
    gap_percent = 10;
    power_on_reset();

    for (int round = 0; round < 6; round++) begin
      send_random(random_range(stimulus_random, 100, 200));
      core_cycles(random_range(stimulus_random, 30, 400));
      case (round)
        3: reset_domains(1'b1, 1'b1, 3.0 * reset_low_ns(), 1'b0);
        4: begin
          // Fabric first, core 10 cycles later, core out first. Nothing
          // survives both, so no miss may come before the next sample.
          started      = $realtime;
          rst_fabric_n = 1'b0;
          fabric_resets++;
          core_cycles(10);
          fork
            reset_domains(1'b1, 1'b0, reset_low_ns(), 1'b1);
            begin
              core_cycles(RESET_SETTLE + 2);
              wanted.delete();
              misses_forbidden = 1'b1;
            end
          join
          #(started + 2.0 * reset_low_ns() - $realtime);
          rst_fabric_n = 1'b1;
          wait_ready(300);
          core_cycles(200);
        end
        default: reset_domains(1'b1, 1'b1, reset_low_ns(), 1'b0);
      endcase
    end

    // Core pin falls 1 to 8 core cycles before the fabric pin rises
    for (int advance = 1; advance <= 8; advance++) begin
      send_random(20);
      core_cycles(40);
      overlap_resets(advance);
    end
    send_random(150);
    quiesce();

    // The same with every line filled first, so that each pipe's fill count
    // is far from zero when both domains enter reset. The frozen RTL fails
    // here at advances of 2 to 4 cycles, with stale miss requests and its
    // own crossing assertions (run bench-3), and the run stays failing
    // until the RTL is fixed.
    set_memory(4, 12, 100, 0);
    for (int advance = 1; advance <= 13; advance++) begin
      send_random(6);
      drain();
      overlap_resets(advance);
    end
    send_random(40);
    quiesce();
  endtask

  // ==========================================================================
  // Test: reset swept over the life of a missing request
  // ==========================================================================

  task automatic test_sweep(bit core_domain);
    request_t request;
    real      period;
    int       steps;
    int       accepted_before;
    int       tile;

    configure(base_packet(0, make_base(47'h8000, 47'hc000, 5)));
    configure(matrix_packet(0, bt709_matrix()));
    set_view(0, 0, make_view(0, 0, 256, 256, 0, 1), 1'b1);
    set_memory(6, 6, 100, 0);
    power_on_reset();

    period = core_domain ? core_period : FABRIC_PERIOD;
    steps  = 0;
    for (int step = -1; step < steps; step++) begin
      // A tile never read before, so every pipe misses in both planes
      tile    = step + 1;
      request = make_request(point_quad(0, 256 * (8 * (tile % 32) + 3) + 40, 256 * (8 * (tile / 32) + 1) + 200),
                             point_quad(0, 256 * (8 * (tile % 32) + 3) + 40, 256 * (8 * (tile / 32) + 1) + 200),
                             point_quad(0, 256 * (8 * (tile % 32) + 3) + 40, 256 * (8 * (tile / 32) + 1) + 200));
      accepted_before = samples_accepted;
      send(request);
      while (samples_accepted == accepted_before) begin
        @(negedge clk_core);
      end

      if (step < 0) begin
        drain();
        steps = int'((last_result_time - last_accept_time) / period) + 4;
        $display("sweep: %0d steps of %0.4f ns", steps, period);
      end else begin
        if (core_domain) begin
          repeat (step) @(posedge clk_core);
        end else begin
          repeat (step) @(posedge clk_fabric);
        end
        #(period / 4.0);
        reset_domains(core_domain, !core_domain, reset_low_ns(), 1'b1);
        send(request);
        drain();
      end
      quiesce();
      wanted.delete();
    end
  endtask

  task automatic test_reset_crossing();
    string domain;

    domain = "both";
    void'($value$plusargs("domain=%s", domain));
    if (domain != "fabric") begin
      test_sweep(1'b1);
    end
    if (domain != "core") begin
      test_sweep(1'b0);
    end
  endtask

  // ==========================================================================
  // Test: core clock slower than half the fabric clock
  // ==========================================================================

  // Random request with every other pipe's pixels at (0, 0)
  function automatic request_t one_pipe_request(int pipe);
    request_t request;

    request = random_request();
    for (int quad = 0; quad < 3; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (quad != pipe / 2 || pixel / 2 != pipe % 2) begin
          request[148*quad + 32*pixel +: 32] = '0;
        end
      end
    end
    return request;
  endfunction

  // The two clocks may run in any ratio. With the core period above twice
  // the fabric period and the L2 slice's beats back to back, two fills of
  // one pipe can end within one core cycle.
  // The misses run ends with this test. The clock generator reads the
  // period again at every half cycle, so the new period holds from there.
  task automatic test_slow_core();
    core_period         = SLOW_CORE_PERIOD;
    gap_percent         = 0;
    withdraw_percent    = 0;
    shader_read_percent = 100;
    set_memory(4, 16, 100, 0);
    set_patterns(1, 2, 1, 1, 6);
    send_random(200);
    quiesce();

    // One pipe alone, held fills released back to back
    set_patterns(1, 0, 0, 0, 0);
    for (int round = 0; round < 3 * PIPES; round++) begin
      l2_holding = 1'b1;
      for (int index = 0; index < 10; index++) begin
        send(one_pipe_request(round % PIPES));
      end
      core_cycles(200);
      l2_holding = 1'b0;
      drain();
    end
    quiesce();

    // Fabric resets with fills in flight
    set_patterns(1, 2, 1, 1, 6);
    for (int round = 0; round < 2; round++) begin
      send_random(100);
      core_cycles(random_range(stimulus_random, 50, 200));
      reset_domains(1'b0, 1'b1, reset_low_ns(), 1'b0);
    end
    quiesce();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    #1.0;
    #(watchdog_ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_random = mix64(64'(seed) ^ 64'h1);
    driver_random   = mix64(64'(seed) ^ 64'h2);
    shader_random   = mix64(64'(seed) ^ 64'h3);
    memory_random   = mix64(64'(seed) ^ 64'h4);
    foreach (cursor_x[pair]) begin
      cursor_x[pair] = 0;
      cursor_y[pair] = 0;
    end
    set_patterns(0, 1, 0, 0, 0);
    reset_configuration();
    clear_refills();

    case (test_name)
      "workload":       test_workload();
      "misses":         begin
                          test_misses();
                          test_slow_core();
                        end
      "conflicts":      test_conflicts();
      "config":         test_config();
      "invalidate":     test_invalidate();
      "slots":          begin
                          test_slots();
                          test_two_pass();
                        end
      "stereo":         test_stereo();
      "credits":        test_credits();
      "reset_core":     test_reset_core();
      "reset_fabric":   test_reset_fabric();
      "reset_both":     test_reset_both();
      "reset_crossing": test_reset_crossing();
      default:          fail({"unknown test ", test_name});
    endcase

    $display("test %s: %0d sample requests, %0d packets, %0d results, %0d misses, %0d lines filled, %0d core and %0d fabric resets, %0d core cycles",
             test_name, samples_accepted, configurations_accepted, results_returned, miss_log.size(),
             lines_delivered, core_resets, fabric_resets, core_cycle);
    finish_run();
  end

endmodule
