// ============================================================================
// ktex_input_fifo.sv : pipe input FIFO with bypass and credit return
// ============================================================================

module ktex_input_fifo
  import ktex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [TOKEN_WIDTH-1:0] in_token,
  output logic                   credit,

  input  logic                   advance,
  input  logic                   head_last,
  output logic                   head_valid,
  output logic [TOKEN_WIDTH-1:0] head_token
);

  localparam int DEPTH = PIPE_FIFO_DEPTH;

  logic [TOKEN_WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH-1:0]       read_select_next;
  logic                   write_phase;
  logic                   read_phase;
  logic                   read_phase_next;
  logic [TOKEN_WIDTH-1:0] stored_head;
  logic                   empty;
  logic                   pop;
  logic                   pop_toggle;
  logic                   pop_seen;

  // ==========================================================================
  // Storage and write side
  // ==========================================================================

  // Every arriving token is written, also when it bypasses, so that a stall
  // in its first cycle leaves it at the head. Each entry has its own clock
  // gate in place of a hold multiplexer at every flop.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry

    logic                   entry_clk;
    logic [TOKEN_WIDTH-1:0] stored;

    ktex_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_token;
    end

    assign entry[index] = stored;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      write_phase  <= 1'b0;
    end else if (in_valid) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      write_phase  <= write_phase ^ write_select[DEPTH-1];
    end
  end

  // ==========================================================================
  // Head and bypass
  // ==========================================================================

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_head = stored_head | (entry[i] & {TOKEN_WIDTH{read_select[i]}});
    end
  end

  assign empty      = (read_select == write_select) && (read_phase == write_phase);
  assign head_valid = !empty || in_valid;
  assign head_token = empty ? in_token : stored_head;

  // ==========================================================================
  // Pop
  // ==========================================================================

  assign pop              = head_valid && head_last;
  assign read_select_next = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
  assign read_phase_next  = read_phase ^ (pop && read_select[DEPTH-1]);

  // Advance only enables these registers, because it is the latest control
  // signal of the pipe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      read_phase  <= 1'b0;
      pop_toggle  <= 1'b0;
    end else if (advance) begin
      read_select <= read_select_next;
      read_phase  <= read_phase_next;
      pop_toggle  <= pop_toggle ^ pop;
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The credit follows its pop by two cycles, since it is taken from the pop
  // toggle rather than from advance itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seen <= 1'b0;
      credit   <= 1'b0;
    end else begin
      pop_seen <= pop_toggle;
      credit   <= pop_toggle ^ pop_seen;
    end
  end

endmodule
