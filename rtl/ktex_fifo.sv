// ============================================================================
// ktex_fifo.sv : register-based first-in first-out queue
// ============================================================================

module ktex_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int ROOM  = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             room
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   ROOM_LIMIT = COUNT_WIDTH'(DEPTH - ROOM);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_up;
  logic [COUNT_WIDTH-1:0]   count_down;

  // ==========================================================================
  // Storage
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_pointer == POINTER_WIDTH'(entry)) begin
        entries[entry] <= push_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        head_data = head_data | entries[entry];
      end
    end
  end

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================

  // Outcomes are prepared from registered state, and the late pop only
  // selects among them.
  assign count_up           = count + 1'b1;
  assign count_down         = count - 1'b1;
  assign write_pointer_next = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next  = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
      room          <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      case ({push, pop})
        2'b10: begin
          count     <= count_up;
          not_empty <= 1'b1;
          room      <= (count < ROOM_LIMIT);
        end
        2'b01: begin
          count     <= count_down;
          not_empty <= (count_down != '0);
          room      <= (count_down <= ROOM_LIMIT);
        end
        default: begin
          count     <= count;
          not_empty <= not_empty;
          room      <= room;
        end
      endcase
    end
  end

endmodule
