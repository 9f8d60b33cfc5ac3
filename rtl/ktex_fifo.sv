// ============================================================================
// ktex_fifo.sv : register-based first-in first-out queue
// ============================================================================

module ktex_fifo #(
  parameter int WIDTH        = 8,
  parameter int DEPTH        = 4,
  parameter int ROOM         = 1,
  parameter bit ONE_HOT_READ = 1'b0,
  parameter int LANE_WIDTH   = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             not_empty_next,
  output logic             room
);

  // The head entry is a register of its own, so the array holds one less.
  localparam int STORE_DEPTH   = DEPTH - 1;
  localparam int POINTER_WIDTH = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int LANES         = (WIDTH + LANE_WIDTH - 1) / LANE_WIDTH;

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(STORE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   ROOM_LIMIT = COUNT_WIDTH'(DEPTH - ROOM);

  logic [WIDTH-1:0]         entries [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_up;
  logic [COUNT_WIDTH-1:0]   count_down;
  logic                     stored;
  logic                     stored_next;
  logic                     head_free;
  logic                     store;
  logic                     load_head;

  // ==========================================================================
  // Head control
  // ==========================================================================

  // stored means the array holds an entry behind the head. A push goes
  // straight to the head when the head is free and the array is empty.
  assign head_free = pop | ~not_empty;
  assign store     = push & (stored | ~head_free);
  assign load_head = head_free & (stored | push);

  assign not_empty_next = stored | push | (not_empty & ~pop);

  // ==========================================================================
  // Storage
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (store && write_pointer == POINTER_WIDTH'(entry)) begin
        entries[entry] <= push_data;
      end
    end
  end

  // A wide queue reads each lane of the head through the lane's own one-hot
  // read pointer and its own copy of stored, so that the read starts at
  // flops and no select net is much wider than a lane. A narrow queue
  // decodes one binary pointer. Either read has the whole cycle, and the
  // late pop only enables the load.
  if (ONE_HOT_READ) begin : g_one_hot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int LSB  = lane * LANE_WIDTH;
      localparam int BITS = (WIDTH - LSB < LANE_WIDTH) ? WIDTH - LSB : LANE_WIDTH;

      logic [STORE_DEPTH-1:0] lane_select;
      logic                   lane_stored;
      logic [BITS-1:0]        lane_head;
      logic [BITS-1:0]        lane_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_select <= STORE_DEPTH'(1);
          lane_stored <= 1'b0;
        end else begin
          if (pop && lane_stored) begin
            lane_select <= (lane_select << 1) | (lane_select >> (STORE_DEPTH - 1));
          end
          lane_stored <= stored_next;
        end
      end

      always_comb begin
        lane_head = '0;
        for (int entry = 0; entry < STORE_DEPTH; entry++) begin
          lane_head = lane_head | (entries[entry][LSB +: BITS] & {BITS{lane_select[entry]}});
        end
      end

      always_ff @(posedge clk) begin
        if (load_head) begin
          lane_data <= lane_stored ? lane_head : push_data[LSB +: BITS];
        end
      end

      assign head_data[LSB +: BITS] = lane_data;
    end
  end else begin : g_binary
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [WIDTH-1:0]         stored_head;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
      end else if (pop && stored) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
    end

    always_comb begin
      stored_head = '0;
      for (int entry = 0; entry < STORE_DEPTH; entry++) begin
        if (read_pointer == POINTER_WIDTH'(entry)) begin
          stored_head = stored_head | entries[entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_head) begin
        head_data <= stored ? stored_head : push_data;
      end
    end
  end

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================

  assign count_up           = count + 1'b1;
  assign count_down         = count - 1'b1;
  assign write_pointer_next = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;

  always_comb begin
    case ({push, pop})
      2'b10:   stored_next = not_empty;
      2'b01:   stored_next = (count > COUNT_WIDTH'(2));
      default: stored_next = stored;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
      stored        <= 1'b0;
      room          <= 1'b1;
    end else begin
      if (store) begin
        write_pointer <= write_pointer_next;
      end
      not_empty <= not_empty_next;
      stored    <= stored_next;
      case ({push, pop})
        2'b10: begin
          count <= count_up;
          room  <= (count < ROOM_LIMIT);
        end
        2'b01: begin
          count <= count_down;
          room  <= (count_down <= ROOM_LIMIT);
        end
        default: begin
          count <= count;
          room  <= room;
        end
      endcase
    end
  end

endmodule
