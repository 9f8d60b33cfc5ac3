// ============================================================================
// ktex_ref_test.sv : known-value test of the reference model
// ============================================================================

`timescale 1ns/1ps

module ktex_ref_test;

  import ktex_ref_pkg::*;

  int          failures = 0;
  logic [63:0] random_state = 64'd7;

  task automatic check(bit condition, string name);
    if (!condition) begin
      failures++;
      $display("BENCH FAIL reference model: %s", name);
    end
  endtask

  // ==========================================================================
  // Filter
  // ==========================================================================

  task automatic check_filter();
    int code;
    int fraction_x;
    int fraction_y;

    for (int trial = 0; trial < 200; trial++) begin
      code       = random_below(random_state, 1024);
      fraction_x = random_below(random_state, 256);
      fraction_y = random_below(random_state, 256);
      check(filter(code, code, code, code, fraction_x, fraction_y) == code, "flat footprint");
    end

    check(filter(0, 1023, 0, 1023, 128, 0) == 512,  "half way across rounds up");
    check(filter(0, 1023, 0, 1023, 1, 0)   == 4,    "one step across");
    check(filter(0, 0, 1023, 1023, 0, 255) == 1019, "almost one row down");
    check(filter(1023, 0, 0, 0, 0, 0)      == 1023, "top-left texel alone");
  endtask

  // ==========================================================================
  // Colour conversion
  // ==========================================================================

  task automatic check_convert();
    logic [47:0] pixel;
    matrix_t     matrix;

    pixel = convert(identity_matrix(), 100, 200, 300);
    check(pixel == {10'd300, 6'd0, 10'd200, 6'd0, 10'd100, 6'd0}, "identity matrix");

    pixel = convert(bt709_matrix(), 64, 512, 512);
    check(pixel == 48'd0, "narrow-range black");

    pixel = convert(bt709_matrix(), 940, 512, 512);
    check(pixel == {10'd1023, 6'd0, 10'd1023, 6'd0, 10'd1023, 6'd0}, "narrow-range white");

    matrix = make_matrix(-32768, 0, 0, 32767, 32767, 32767, 0, 0, 0, -32768, 32767, 1);
    pixel  = convert(matrix, 1023, 1023, 1023);
    check(pixel == {10'd0, 6'd0, 10'd1023, 6'd0, 10'd0, 6'd0}, "clamp low and high");

    // 2048 rounds half up, offset 1/16 code shifts by 1/16
    matrix = make_matrix(2048, 0, 0, 0, 0, 0, 0, 0, 0, 8, 0, 0);
    pixel  = convert(matrix, 1, 0, 0);
    check(pixel[15:6] == 10'd1, "rounding of one half");
  endtask

  // ==========================================================================
  // Footprint
  // ==========================================================================

  task automatic check_footprint();
    axis_t axis;

    axis = luma_axis(16'(4 * (256 * 10 + 128)), 13'd64, 13'd0);
    check(axis.first == 13'd10 && axis.second == 13'd11 && axis.fraction == 8'd0, "texel centre");

    axis = luma_axis(16'd0, 13'd64, 13'd100);
    check(axis.first == 13'd100 && axis.second == 13'd100 && axis.fraction == 8'd128, "left clamp");

    axis = luma_axis(16'hffff, 13'd64, 13'd0);
    check(axis.first == 13'd63 && axis.second == 13'd63, "right clamp");

    axis = luma_axis(16'h8000, 13'd0, 13'd77);
    check(axis.first == 13'd77 && axis.second == 13'd77, "empty view");

    axis = luma_axis(16'hffff, 13'd8191, 13'd8190);
    check(axis.first == 13'((8190 + 8190) % 8192) && axis.second == axis.first, "wrap of the frame");

    axis = chroma_axis(16'(4 * (256 * 2 + 128)), 13'd64, 13'd8, 1'b0);
    check(axis.first == 13'd5 && axis.fraction == 8'd0, "co-sited chroma");

    axis = chroma_axis(16'(4 * (256 * 2 + 128)), 13'd64, 13'd8, 1'b1);
    check(axis.first == 13'd4 && axis.second == 13'd5 && axis.fraction == 8'd192, "centred chroma");

    axis = chroma_axis(16'h4000, 13'd1, 13'd9, 1'b1);
    check(axis.first == 13'd4 && axis.second == 13'd4, "chroma of a one-texel view");
  endtask

  // ==========================================================================
  // Lines, slots and the line format
  // ==========================================================================

  task automatic check_lines();
    logic [255:0] beat;
    logic [46:0]  line;
    int           code;
    logic [19:0]  codes;

    check(slot_of(3, 1, 5, 2) == 5, "slot hash");
    check(tile_line(47'h7fff_ffff_ffff, 5'd0, 1, 0) == 47'd0, "line address wraps");
    check(tile_line(47'd100, 5'd31, 2, 3) == 47'(100 + (64'd3 << 31) + 2), "pitch of 2^31 tiles");

    reset_configuration();
    apply_configuration(base_packet(2, make_base(47'h1000, 47'h2000, 4)));

    // Luma texel (13, 6) lies in tile (1, 1), bank 1, beat 1, lane 2
    line = 47'h1000 + 47'(1 << 4) + 47'd1;
    check(texel_key(2, LUMA, 13, 6) == {1'b0, line}, "luma line address");
    beat = fill_beat(1'b0, line, 1'b1, 0);
    code = luma_code(2, 13, 6);
    check(beat[64*1 + 16*2 + 6 +: 10] == 10'(code), "luma line format");

    // Chroma texel (6, 9) lies in tile (1, 2), bank 2, beat 0, lane 1
    line  = 47'h2000 + 47'(2 << 4) + 47'd1;
    check(texel_key(2, CHROMA, 6, 9) == {1'b1, line}, "chroma line address");
    beat  = fill_beat(1'b1, line, 1'b0, 0);
    codes = chroma_codes(2, 6, 9);
    check(beat[64*2 + 32 + 6 +: 10] == codes[9:0] && beat[64*2 + 32 + 22 +: 10] == codes[19:10],
          "chroma line format");

    refill(1'b0, line, line);
    check(generation(1'b0, line) == 1 && generation(1'b1, line) == 0, "refill of one plane");
    check(fill_beat(1'b0, line, 1'b0, 1) != fill_beat(1'b0, line, 1'b0, 0), "refill changes the line");
    clear_refills();
  endtask

  // ==========================================================================
  // One-texel view, whole request
  // ==========================================================================

  task automatic check_request();
    logic [15:0] u [4];
    logic [15:0] v [4];
    quad_t       slots [3];
    request_t    request;
    result_t     result;
    int          luma;
    logic [19:0] chroma;

    reset_configuration();
    apply_configuration(base_packet(1, make_base(47'h40, 47'h80, 6)));
    apply_configuration(matrix_packet(1, identity_matrix()));
    apply_configuration(view_packet(1, 5, make_view(37, 22, 1, 1, 1, 0)));

    for (int quad = 0; quad < 3; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        u[pixel] = 16'(next_random(random_state));
        v[pixel] = 16'(next_random(random_state));
      end
      slots[quad] = make_quad(1, 5, 8'h30 + quad, u, v, 7'h55);
    end
    request = make_request(slots[0], slots[1], slots[2]);
    result  = expected_result(request);

    luma   = int'(texel(1'b0, 47'h40 + 47'(5 << 6) + 47'd4, 3'b101, 2'd2, 0) >> 6) & 1023;
    chroma = chroma_codes(1, 18, 11);
    for (int pixel = 0; pixel < 12; pixel++) begin
      check(result[48*pixel +: 48] == {chroma[19:10], 6'd0, chroma[9:0], 6'd0, 10'(luma), 6'd0},
            "one-texel view");
    end
    check(result[599:576] == 24'h323130, "quad tags");
    check(!uses_undefined_view(request), "view defined");

    apply_configuration(matrix_packet(1, make_matrix(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)));
    result = expected_result(request);
    check(result[575:0] == '0, "zero matrix gives black");

    apply_configuration(configuration_packet(OP_IGNORED, 1, 5, '1));
    check(view_defined[1][5] && views[1][5].width == 13'd1, "ignored packet");

    reset_configuration();
    check(uses_undefined_view(request), "views undefined after reset");
  endtask

  // ==========================================================================
  // Conflicts
  // ==========================================================================

  task automatic check_conflicts();
    logic [15:0] u [4];
    logic [15:0] v [4];
    request_t    request;

    reset_configuration();
    apply_configuration(base_packet(0, make_base(47'h0, 47'h1000, 6)));
    apply_configuration(view_packet(0, 0, make_view(0, 0, 256, 256, 0, 0)));

    // Pixels at texel centres: x = 256 u / 65536
    for (int pixel = 0; pixel < 4; pixel++) begin
      u[pixel] = 16'(256 * 9 + 128);
      v[pixel] = 16'(256 * 9 + 128);
    end
    request = make_request(make_quad(0, 0, 0, u, v, 0), make_quad(0, 0, 0, u, v, 0),
                           make_quad(0, 0, 0, u, v, 0));
    check(token_conflict_free(request, 0), "one position twice");
    check(token_lines(request, 0).size() == 2, "one line in each plane");

    u[1]    = 16'(256 * 10 + 128);
    request = make_request(make_quad(0, 0, 0, u, v, 0), make_quad(0, 0, 0, u, v, 0),
                           make_quad(0, 0, 0, u, v, 0));
    check(token_conflict_free(request, 0), "one texel apart within a tile");

    u[1]    = 16'(256 * 9 + 128);
    v[1]    = 16'(256 * 11 + 128);
    request = make_request(make_quad(0, 0, 0, u, v, 0), make_quad(0, 0, 0, u, v, 0),
                           make_quad(0, 0, 0, u, v, 0));
    check(!token_conflict_free(request, 0), "two rows down is a bank conflict");

    v[1]    = 16'(256 * 9 + 128);
    u[1]    = 16'(256 * 73 + 128);
    request = make_request(make_quad(0, 0, 0, u, v, 0), make_quad(0, 0, 0, u, v, 0),
                           make_quad(0, 0, 0, u, v, 0));
    check(!token_conflict_free(request, 0), "eight tiles across shares a slot");
    check(token_conflict_free(request, 1), "other row of the quad");

    u[1]    = 16'(256 * 25 + 128);
    request = make_request(make_quad(0, 0, 0, u, v, 0), make_quad(0, 0, 0, u, v, 0),
                           make_quad(0, 0, 0, u, v, 0));
    check(!token_conflict_free(request, 0), "two tiles across shares a tag bank");

    // With a pitch of one tile, tiles (1, 0) and (0, 1) name one line
    apply_configuration(base_packet(0, make_base(47'h0, 47'h1000, 0)));
    for (int pixel = 0; pixel < 4; pixel++) begin
      u[pixel] = 16'(256 * 7 + 256);
      v[pixel] = 16'(256 * 3 + 256);
    end
    request = make_request(make_quad(0, 0, 0, u, v, 0), make_quad(0, 0, 0, u, v, 0),
                           make_quad(0, 0, 0, u, v, 0));
    check(token_lines(request, 0).size() == 6, "a line for each tile of a token");
  endtask

  initial begin
    check_filter();
    check_convert();
    check_footprint();
    check_lines();
    check_request();
    check_conflicts();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
