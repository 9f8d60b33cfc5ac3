// ============================================================================
// ktex_ref_pkg.sv : reference model of the sampler
// ============================================================================

`timescale 1ns/1ps

package ktex_ref_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int RESULT_CREDITS  = 18;
  localparam int PIPES           = 6;
  localparam int CONTEXTS        = 4;
  localparam int VIEWS           = 8;
  localparam int LUMA            = 0;
  localparam int CHROMA          = 1;

  localparam int OP_VIEW_ENTRY   = 0;
  localparam int OP_MATRIX       = 1;
  localparam int OP_IMAGE_BASE   = 2;
  localparam int OP_IGNORED      = 3;

  typedef logic [443:0] request_t;
  typedef logic [599:0] result_t;
  typedef logic [147:0] quad_t;

  // Miss and line key, plane in bit 47
  typedef logic [47:0] line_key_t;
  typedef line_key_t   line_list_t [$];

  typedef struct packed {
    logic        siting_y;
    logic        siting_x;
    logic [12:0] height;
    logic [12:0] width;
    logic [12:0] origin_y;
    logic [12:0] origin_x;
  } view_t;

  typedef struct packed {
    logic [2:0][15:0] offset;
    logic [8:0][15:0] coefficient;
  } matrix_t;

  typedef struct packed {
    logic [4:0]  pitch_log2;
    logic [46:0] chroma_base;
    logic [46:0] luma_base;
  } base_t;

  typedef struct packed {
    logic [12:0] first;
    logic [12:0] second;
    logic [7:0]  fraction;
  } axis_t;

  // ==========================================================================
  // Configuration state
  // ==========================================================================

  view_t   views        [CONTEXTS][VIEWS];
  logic    view_defined [CONTEXTS][VIEWS];
  matrix_t matrices     [CONTEXTS];
  base_t   bases        [CONTEXTS];

  function automatic void reset_configuration();
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int view = 0; view < VIEWS; view++) begin
        views[context_index][view]        = '0;
        view_defined[context_index][view] = 1'b0;
      end
      matrices[context_index] = '0;
      bases[context_index]    = '0;
    end
  endfunction

  function automatic void apply_configuration(request_t word);
    int op;
    int context_index;
    int view;

    op            = int'(word[441:440]);
    context_index = int'(word[439:438]);
    view          = int'(word[437:435]);

    case (op)
      OP_VIEW_ENTRY: begin
        views[context_index][view]        = word[53:0];
        view_defined[context_index][view] = 1'b1;
      end
      OP_MATRIX:     matrices[context_index] = word[191:0];
      OP_IMAGE_BASE: bases[context_index]    = word[98:0];
      default:       ;
    endcase
  endfunction

  // ==========================================================================
  // Frame memory
  // ==========================================================================

  typedef struct packed {
    logic        plane;
    logic [46:0] first;
    logic [46:0] last;
  } refill_t;

  refill_t refills [$];

  function automatic void clear_refills();
    refills.delete();
  endfunction

  // Rewrites the lines first to last of a plane with new content
  function automatic void refill(logic plane, logic [46:0] first, logic [46:0] last);
    refill_t record;

    record.plane = plane;
    record.first = first;
    record.last  = last;
    refills.push_back(record);
  endfunction

  function automatic int generation(logic plane, logic [46:0] line);
    int count;

    count = 0;
    foreach (refills[index]) begin
      if (refills[index].plane == plane && line >= refills[index].first && line <= refills[index].last) begin
        count++;
      end
    end
    return count;
  endfunction

  // Pure functions are kept out of line. Inlined at every call site they
  // made the bench's C++ too large to compile in reasonable time.
  function automatic logic [63:0] mix64(logic [63:0] value);
    /* verilator no_inline_task */
    logic [63:0] mixed;

    mixed = value + 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  // One container of a line, as a pure function of its place and generation.
  // A quarter of the lines are noise over the whole code range, the others
  // vary a little around a level of their own. The six bits below each code
  // carry noise, which the sampler must ignore.
  function automatic logic [31:0] texel(logic plane, logic [46:0] line, logic [2:0] word,
                                        logic [1:0] lane, int generation_count);
    /* verilator no_inline_task */
    logic [63:0] line_hash;
    logic [63:0] texel_hash;
    logic [9:0]  first_code;
    logic [9:0]  second_code;

    line_hash  = mix64({line, plane, 16'h5a17} ^ {32'd0, generation_count});
    texel_hash = mix64(line_hash ^ {59'd0, word, lane});

    if (line_hash[1:0] == 2'd0) begin
      first_code  = texel_hash[41:32];
      second_code = texel_hash[51:42];
    end else begin
      first_code  = 10'd128 + {1'b0, line_hash[12:4]} + {4'd0, texel_hash[37:32]};
      second_code = 10'd128 + {1'b0, line_hash[21:13]} + {4'd0, texel_hash[47:42]};
    end

    if (plane == 1'(LUMA)) begin
      return {16'd0, first_code, texel_hash[5:0]};
    end
    return {second_code, texel_hash[11:6], first_code, texel_hash[5:0]};
  endfunction

  // Fill beat of a line in the line format
  function automatic logic [255:0] fill_beat(logic plane, logic [46:0] line, logic beat,
                                             int generation_count);
    /* verilator no_inline_task */
    logic [255:0] data;
    logic [31:0]  container;

    data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        container = texel(plane, line, {beat, 2'(bank)}, 2'(lane), generation_count);
        if (plane == 1'(LUMA)) begin
          data[64*bank + 16*lane +: 16] = container[15:0];
        end else if (lane < 2) begin
          data[64*bank + 32*lane +: 32] = container;
        end
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Footprint
  // ==========================================================================

  // Clamp to [0, size - 1], 0 for an empty range
  function automatic longint clamp_index(longint value, longint size);
    /* verilator no_inline_task */
    if (size <= 0 || value < 0) begin
      return 0;
    end
    if (value > size - 1) begin
      return size - 1;
    end
    return value;
  endfunction

  function automatic axis_t luma_axis(logic [15:0] coordinate, logic [12:0] size, logic [12:0] origin);
    /* verilator no_inline_task */
    axis_t  axis;
    longint position;
    longint shifted;
    longint first;

    position = (longint'(coordinate) * longint'(size)) >>> 8;
    shifted  = position - 128;
    first    = shifted >>> 8;

    axis.fraction = shifted[7:0];
    axis.first    = 13'(longint'(origin) + clamp_index(first,     longint'(size)));
    axis.second   = 13'(longint'(origin) + clamp_index(first + 1, longint'(size)));
    return axis;
  endfunction

  function automatic axis_t chroma_axis(logic [15:0] coordinate, logic [12:0] size,
                                        logic [12:0] origin, logic siting);
    /* verilator no_inline_task */
    axis_t  axis;
    longint position;
    longint shifted;
    longint first;
    longint half_size;
    longint half_origin;

    position    = (longint'(coordinate) * longint'(size)) >>> 8;
    shifted     = (position - 128 - 128 * longint'(siting)) >>> 1;
    first       = shifted >>> 8;
    half_size   = longint'(size >> 1);
    half_origin = longint'(origin >> 1);

    axis.fraction = shifted[7:0];
    axis.first    = {1'b0, 12'(half_origin + clamp_index(first,     half_size))};
    axis.second   = {1'b0, 12'(half_origin + clamp_index(first + 1, half_size))};
    return axis;
  endfunction

  // ==========================================================================
  // Lines and slots
  // ==========================================================================

  function automatic logic [46:0] tile_line(logic [46:0] base, logic [4:0] pitch_log2, int tile_x,
                                            int tile_y);
    /* verilator no_inline_task */
    logic [63:0] sum;

    sum = 64'(base) + (64'(tile_y) << pitch_log2) + 64'(tile_x);
    return sum[46:0];
  endfunction

  function automatic int tile_x_of(int plane, int x);
    /* verilator no_inline_task */
    return (plane == LUMA) ? (x >> 3) : (x >> 2);
  endfunction

  function automatic int tile_y_of(int y);
    /* verilator no_inline_task */
    return y >> 2;
  endfunction

  function automatic line_key_t texel_key(int context_index, int plane, int x, int y);
    logic [46:0] base;

    base = (plane == LUMA) ? bases[context_index].luma_base : bases[context_index].chroma_base;
    return {1'(plane), tile_line(base, bases[context_index].pitch_log2, tile_x_of(plane, x), tile_y_of(y))};
  endfunction

  function automatic int slot_of(int view, int context_index, int tile_x, int tile_y);
    /* verilator no_inline_task */
    logic [3:0] hash;
    logic [3:0] tile_bits;

    hash      = {view[2:0], 1'b0} ^ {2'b00, context_index[1:0]};
    tile_bits = {tile_y[2:1], tile_x[2:1]};
    return int'({hash ^ tile_bits, tile_y[0], tile_x[0]});
  endfunction

  // ==========================================================================
  // Texel fetch
  // ==========================================================================

  function automatic int luma_code(int context_index, int x, int y);
    line_key_t   key;
    logic [12:0] column;
    logic [12:0] row;
    logic [31:0] container;

    column    = 13'(x);
    row       = 13'(y);
    key       = texel_key(context_index, LUMA, x, y);
    container = texel(1'(LUMA), key[46:0], {row[1], row[0], column[0]}, column[2:1],
                      generation(1'(LUMA), key[46:0]));
    return int'(container[15:6]);
  endfunction

  // Cb in [9:0], Cr in [19:10]
  function automatic logic [19:0] chroma_codes(int context_index, int x, int y);
    line_key_t   key;
    logic [12:0] column;
    logic [12:0] row;
    logic [31:0] container;

    column    = 13'(x);
    row       = 13'(y);
    key       = texel_key(context_index, CHROMA, x, y);
    container = texel(1'(CHROMA), key[46:0], {row[1], row[0], column[0]}, {1'b0, column[1]},
                      generation(1'(CHROMA), key[46:0]));
    return {container[31:22], container[15:6]};
  endfunction

  // ==========================================================================
  // Filter and colour conversion
  // ==========================================================================

  function automatic int filter(int top_left, int top_right, int bottom_left, int bottom_right,
                                int fraction_x, int fraction_y);
    /* verilator no_inline_task */
    longint top;
    longint bottom;

    top    = longint'(top_left)    * (256 - fraction_x) + longint'(top_right)    * fraction_x;
    bottom = longint'(bottom_left) * (256 - fraction_x) + longint'(bottom_right) * fraction_x;
    return int'((top * (256 - fraction_y) + bottom * fraction_y + 32768) >>> 16);
  endfunction

  function automatic logic [47:0] convert(matrix_t matrix, int luma, int blue, int red);
    /* verilator no_inline_task */
    logic [47:0] pixel;
    longint      inputs [3];
    longint      accumulator;
    longint      code;

    inputs[0] = longint'(luma);
    inputs[1] = longint'(blue);
    inputs[2] = longint'(red);
    pixel     = '0;

    for (int row = 0; row < 3; row++) begin
      accumulator = longint'($signed(matrix.offset[row])) * 256 + 2048;
      for (int column = 0; column < 3; column++) begin
        accumulator += longint'($signed(matrix.coefficient[3*row + column])) * inputs[column];
      end
      code = accumulator >>> 12;
      if (code < 0) begin
        code = 0;
      end else if (code > 1023) begin
        code = 1023;
      end
      pixel[16*row +: 16] = {code[9:0], 6'd0};
    end
    return pixel;
  endfunction

  // ==========================================================================
  // Pixels and result words
  // ==========================================================================

  // Filtered codes of a pixel, Y in [9:0], Cb in [19:10] and Cr in [29:20]
  function automatic logic [29:0] pixel_codes(int context_index, int view, logic [15:0] u,
                                              logic [15:0] v);
    view_t       entry;
    axis_t       luma_x;
    axis_t       luma_y;
    axis_t       chroma_x;
    axis_t       chroma_y;
    int          luma;
    logic [19:0] top_left;
    logic [19:0] top_right;
    logic [19:0] bottom_left;
    logic [19:0] bottom_right;
    int          blue;
    int          red;

    entry  = views[context_index][view];
    luma_x = luma_axis(u, entry.width,  entry.origin_x);
    luma_y = luma_axis(v, entry.height, entry.origin_y);

    luma = filter(luma_code(context_index, int'(luma_x.first),  int'(luma_y.first)),
                  luma_code(context_index, int'(luma_x.second), int'(luma_y.first)),
                  luma_code(context_index, int'(luma_x.first),  int'(luma_y.second)),
                  luma_code(context_index, int'(luma_x.second), int'(luma_y.second)),
                  int'(luma_x.fraction), int'(luma_y.fraction));

    chroma_x = chroma_axis(u, entry.width,  entry.origin_x, entry.siting_x);
    chroma_y = chroma_axis(v, entry.height, entry.origin_y, entry.siting_y);

    top_left     = chroma_codes(context_index, int'(chroma_x.first),  int'(chroma_y.first));
    top_right    = chroma_codes(context_index, int'(chroma_x.second), int'(chroma_y.first));
    bottom_left  = chroma_codes(context_index, int'(chroma_x.first),  int'(chroma_y.second));
    bottom_right = chroma_codes(context_index, int'(chroma_x.second), int'(chroma_y.second));

    blue = filter(int'(top_left[9:0]), int'(top_right[9:0]), int'(bottom_left[9:0]),
                  int'(bottom_right[9:0]), int'(chroma_x.fraction), int'(chroma_y.fraction));
    red  = filter(int'(top_left[19:10]), int'(top_right[19:10]), int'(bottom_left[19:10]),
                  int'(bottom_right[19:10]), int'(chroma_x.fraction), int'(chroma_y.fraction));

    return {10'(red), 10'(blue), 10'(luma)};
  endfunction

  function automatic logic [47:0] sample_pixel(int context_index, int view, logic [15:0] u,
                                               logic [15:0] v);
    logic [29:0] codes;

    codes = pixel_codes(context_index, view, u, v);
    return convert(matrices[context_index], int'(codes[9:0]), int'(codes[19:10]), int'(codes[29:20]));
  endfunction

  function automatic int quad_view(request_t request, int quad);
    /* verilator no_inline_task */
    return int'(request[148*quad + 128 +: 3]);
  endfunction

  function automatic int quad_context(request_t request, int quad);
    /* verilator no_inline_task */
    return int'(request[148*quad + 131 +: 2]);
  endfunction

  function automatic bit uses_undefined_view(request_t request);
    for (int quad = 0; quad < 3; quad++) begin
      if (!view_defined[quad_context(request, quad)][quad_view(request, quad)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic result_t expected_result(request_t request);
    result_t     result;
    quad_t       slot;
    logic [15:0] u;
    logic [15:0] v;

    result = '0;
    for (int quad = 0; quad < 3; quad++) begin
      slot = request[148*quad +: 148];
      for (int pixel = 0; pixel < 4; pixel++) begin
        u = slot[32*pixel +: 16];
        v = slot[32*pixel + 16 +: 16];
        result[48*(4*quad + pixel) +: 48] = sample_pixel(int'(slot[132:131]), int'(slot[130:128]), u, v);
      end
      result[576 + 8*quad +: 8] = slot[140:133];
    end
    return result;
  endfunction

  // ==========================================================================
  // Token footprints
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  bank;
    logic [5:0]  slot;
    logic        row_half;
    logic [10:0] tile_x;
    logic [10:0] tile_y;
  } texel_place_t;

  typedef texel_place_t place_list_t [$];

  // Where the four texels of each pixel of a pipe's token lie, in one plane
  function automatic place_list_t token_places(request_t request, int pipe, int plane);
    place_list_t places;
    quad_t       slot;
    int          context_index;
    int          view;
    view_t       entry;
    axis_t       axis_x;
    axis_t       axis_y;
    int          columns [2];
    int          rows [2];
    texel_place_t place;

    slot          = request[148*(pipe / 2) +: 148];
    context_index = int'(slot[132:131]);
    view          = int'(slot[130:128]);
    entry         = views[context_index][view];

    for (int pixel = 2*(pipe % 2); pixel < 2*(pipe % 2) + 2; pixel++) begin
      if (plane == LUMA) begin
        axis_x = luma_axis(slot[32*pixel +: 16],      entry.width,  entry.origin_x);
        axis_y = luma_axis(slot[32*pixel + 16 +: 16], entry.height, entry.origin_y);
      end else begin
        axis_x = chroma_axis(slot[32*pixel +: 16],      entry.width,  entry.origin_x, entry.siting_x);
        axis_y = chroma_axis(slot[32*pixel + 16 +: 16], entry.height, entry.origin_y, entry.siting_y);
      end
      columns[0] = int'(axis_x.first);
      columns[1] = int'(axis_x.second);
      rows[0]    = int'(axis_y.first);
      rows[1]    = int'(axis_y.second);

      for (int corner = 0; corner < 4; corner++) begin
        int x;
        int y;

        x              = columns[corner % 2];
        y              = rows[corner / 2];
        place.bank     = 2'(2 * (y % 2) + (x % 2));
        place.row_half = 1'((y >> 1) % 2);
        place.tile_x   = 11'(tile_x_of(plane, x));
        place.tile_y   = 11'(tile_y_of(y));
        place.slot     = 6'(slot_of(view, context_index, tile_x_of(plane, x), tile_y_of(y)));
        places.push_back(place);
      end
    end
    return places;
  endfunction

  // Lines of the tiles that a pipe's token reads, once for each tile. Two
  // tiles name one line when the pitch is smaller than the view, and each
  // is a line of its own to the line store.
  function automatic line_list_t token_lines(request_t request, int pipe);
    line_list_t  lines;
    place_list_t places;
    place_list_t tiles;
    line_key_t   key;
    int          context_index;
    bit          known;

    context_index = quad_context(request, pipe / 2);
    for (int plane = LUMA; plane <= CHROMA; plane++) begin
      places = token_places(request, pipe, plane);
      tiles.delete();
      foreach (places[index]) begin
        logic [46:0] base;

        known = 1'b0;
        foreach (tiles[seen]) begin
          if (tiles[seen].tile_x == places[index].tile_x && tiles[seen].tile_y == places[index].tile_y) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          tiles.push_back(places[index]);
          base = (plane == LUMA) ? bases[context_index].luma_base : bases[context_index].chroma_base;
          key  = {1'(plane), tile_line(base, bases[context_index].pitch_log2,
                                       int'(places[index].tile_x), int'(places[index].tile_y))};
          lines.push_back(key);
        end
      end
    end
    return lines;
  endfunction

  // No bank gives two words and no two lines share the two low slot bits,
  // in either plane, so the token needs one pass of one cycle
  function automatic bit token_conflict_free(request_t request, int pipe);
    place_list_t places;

    for (int plane = LUMA; plane <= CHROMA; plane++) begin
      places = token_places(request, pipe, plane);
      for (int first = 0; first < places.size(); first++) begin
        for (int second = first + 1; second < places.size(); second++) begin
          if (places[first].slot[1:0] == places[second].slot[1:0] &&
              (places[first].tile_x != places[second].tile_x ||
               places[first].tile_y != places[second].tile_y)) begin
            return 1'b0;
          end
          if (places[first].bank == places[second].bank &&
              (places[first].slot != places[second].slot ||
               places[first].row_half != places[second].row_half)) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic request_t configuration_packet(int op, int context_index, int view,
                                                    logic [191:0] payload);
    /* verilator no_inline_task */
    request_t word;

    word          = '0;
    word[443]     = 1'b1;
    word[441:440] = 2'(op);
    word[439:438] = 2'(context_index);
    word[437:435] = 3'(view);
    word[191:0]   = payload;
    return word;
  endfunction

  function automatic request_t view_packet(int context_index, int view, view_t entry);
    /* verilator no_inline_task */
    return configuration_packet(OP_VIEW_ENTRY, context_index, view, {138'd0, entry});
  endfunction

  function automatic request_t matrix_packet(int context_index, matrix_t matrix);
    /* verilator no_inline_task */
    return configuration_packet(OP_MATRIX, context_index, 0, matrix);
  endfunction

  function automatic request_t base_packet(int context_index, base_t base);
    /* verilator no_inline_task */
    return configuration_packet(OP_IMAGE_BASE, context_index, 0, {93'd0, base});
  endfunction

  function automatic view_t make_view(int origin_x, int origin_y, int width, int height,
                                      int siting_x, int siting_y);
    /* verilator no_inline_task */
    view_t entry;

    entry.origin_x = 13'(origin_x);
    entry.origin_y = 13'(origin_y);
    entry.width    = 13'(width);
    entry.height   = 13'(height);
    entry.siting_x = 1'(siting_x);
    entry.siting_y = 1'(siting_y);
    return entry;
  endfunction

  function automatic base_t make_base(logic [46:0] luma_base, logic [46:0] chroma_base, int pitch_log2);
    /* verilator no_inline_task */
    base_t base;

    base.luma_base   = luma_base;
    base.chroma_base = chroma_base;
    base.pitch_log2  = 5'(pitch_log2);
    return base;
  endfunction

  // Coefficients row by row in units of 1/4096, offsets in units of 1/16 code
  function automatic matrix_t make_matrix(int m00, int m01, int m02, int m10, int m11, int m12,
                                          int m20, int m21, int m22, int o0, int o1, int o2);
    /* verilator no_inline_task */
    matrix_t matrix;

    matrix.coefficient[0] = 16'(m00);
    matrix.coefficient[1] = 16'(m01);
    matrix.coefficient[2] = 16'(m02);
    matrix.coefficient[3] = 16'(m10);
    matrix.coefficient[4] = 16'(m11);
    matrix.coefficient[5] = 16'(m12);
    matrix.coefficient[6] = 16'(m20);
    matrix.coefficient[7] = 16'(m21);
    matrix.coefficient[8] = 16'(m22);
    matrix.offset[0]      = 16'(o0);
    matrix.offset[1]      = 16'(o1);
    matrix.offset[2]      = 16'(o2);
    return matrix;
  endfunction

  // BT.709 narrow range to full-range RGB
  function automatic matrix_t bt709_matrix();
    /* verilator no_inline_task */
    return make_matrix(4783, 0, 7365, 4783, -876, -2189, 4783, 8678, 0, -15925, 4936, -18552);
  endfunction

  function automatic matrix_t identity_matrix();
    /* verilator no_inline_task */
    return make_matrix(4096, 0, 0, 0, 4096, 0, 0, 0, 4096, 0, 0, 0);
  endfunction

  // Quad slot, with filler in the ignored bits
  function automatic quad_t make_quad(int context_index, int view, int tag, logic [15:0] u [4],
                                      logic [15:0] v [4], logic [6:0] filler);
    /* verilator no_inline_task */
    quad_t slot;

    slot          = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      slot[32*pixel +: 16]      = u[pixel];
      slot[32*pixel + 16 +: 16] = v[pixel];
    end
    slot[130:128] = 3'(view);
    slot[132:131] = 2'(context_index);
    slot[140:133] = 8'(tag);
    slot[147:141] = filler;
    return slot;
  endfunction

  function automatic request_t make_request(quad_t slot0, quad_t slot1, quad_t slot2);
    /* verilator no_inline_task */
    request_t word;

    word      = {slot2, slot1, slot0};
    word[443] = 1'b0;
    return word;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    /* verilator no_inline_task */
    logic [63:0] mixed;

    state = state + 64'h6a09_e667_f3bc_c909;
    mixed = mix64(state);
    return mixed[63:32];
  endfunction

  function automatic int random_below(inout logic [63:0] state, input int limit);
    /* verilator no_inline_task */
    logic [31:0] value;

    value = next_random(state);
    return (limit <= 1) ? 0 : int'(value % 32'(limit));
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    /* verilator no_inline_task */
    return low + random_below(state, high - low + 1);
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int percent);
    /* verilator no_inline_task */
    return random_below(state, 100) < percent;
  endfunction

endpackage
