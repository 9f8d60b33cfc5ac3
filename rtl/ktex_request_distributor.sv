// ============================================================================
// ktex_request_distributor.sv : request input, credits and token spine
// ============================================================================

module ktex_request_distributor
  import ktex_pkg::*;
#(
  parameter int RESULT_DEPTH = 20
) (
  input  logic                              clk_core,
  input  logic                              core_reset_n,

  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic [REQ_WIDTH-1:0]              req_data,

  input  logic                              result_sent,
  output logic                              tag_push,
  output logic [3*QUAD_TAG_WIDTH-1:0]       tag_data,

  output logic [PIPES-1:0]                  preq_valid,
  output logic [PIPES-1:0][TOKEN_WIDTH-1:0] preq_data,
  input  logic [PIPES-1:0]                  preq_credit,
  input  logic [PIPES-1:0]                  preq_running
);

  localparam int CREDIT_WIDTH  = $clog2(PIPE_FIFO_DEPTH + 1);
  localparam int RESERVE_WIDTH = $clog2(RESULT_DEPTH + 1);

  localparam logic [CREDIT_WIDTH-1:0]  CREDITS_AT_RESET = CREDIT_WIDTH'(PIPE_FIFO_DEPTH);
  localparam logic [RESERVE_WIDTH-1:0] ENTRIES          = RESERVE_WIDTH'(RESULT_DEPTH);
  localparam logic [RESERVE_WIDTH-1:0] ENTRIES_BUT_ONE  = RESERVE_WIDTH'(RESULT_DEPTH - 1);
  localparam logic [RESERVE_WIDTH-1:0] ENTRIES_BUT_TWO  = RESERVE_WIDTH'(RESULT_DEPTH - 2);

  logic                                    accept;
  logic                                    word_valid;
  logic [REQ_WIDTH-1:0]                    word;
  logic [1:0]                              token_index;
  logic [1:0]                              token_index_next;

  logic [PIPES-1:0][TOKEN_WIDTH-1:0]       tokens;
  logic                                    emit;
  logic [1:0]                              final_index;
  logic [3*QUAD_TAG_WIDTH-1:0]             quad_tags;
  logic                                    step;
  logic                                    done;
  logic                                    issue;

  logic [PIPES-1:0]                        credit_return;
  logic [PIPES-1:0]                        pipe_running;
  logic [PIPES-1:0][CREDIT_WIDTH-1:0]      credit_count;
  logic [PIPES-1:0][CREDIT_WIDTH-1:0]      credit_kept;
  logic [PIPES-1:0][CREDIT_WIDTH-1:0]      credit_spent;
  logic [PIPES-1:0][CREDIT_WIDTH-1:0]      credit_count_next;
  logic [PIPES-1:0]                        credit_held;
  logic [PIPES-1:0]                        credit_one;
  logic [PIPES-1:0]                        credit_two;

  logic                                    reserve_pending;
  logic [RESERVE_WIDTH-1:0]                reserved;
  logic                                    free_one;
  logic                                    free_two;
  logic                                    room_kept;
  logic                                    room_taken;

  logic                                    holding;
  logic                                    hold_slow;
  logic                                    slow_op;
  logic                                    ready_idle;
  logic                                    ready_sample;
  logic                                    ready_config;
  logic                                    ready_next;

  logic [PIPES-1:0]                        first_valid;
  logic [PIPES-1:0][TOKEN_WIDTH-1:0]       first_token;

  // ==========================================================================
  // Input register
  // ==========================================================================

  assign accept = req_valid & req_ready;

  // Loaded on req_ready alone, which keeps req_valid off the data enables.
  // The word held here always finishes at an edge where req_ready is high.
  always_ff @(posedge clk_core) begin
    if (req_ready) begin
      word <= req_data;
    end
  end

  // ==========================================================================
  // Packet decoder
  // ==========================================================================

  ktex_packet_decoder u_decoder (
    .word        (word),
    .token_index (token_index),
    .tokens      (tokens),
    .emit        (emit),
    .final_index (final_index),
    .quad_tags   (quad_tags)
  );

  // One token slot per cycle, taken only while every pipe holds a credit
  assign step  = word_valid & (&credit_held);
  assign done  = step & (token_index == final_index);
  assign issue = step & emit;

  // Tag register toward the gather
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      tag_push <= 1'b0;
    end else begin
      tag_push <= step & ~word[REQ_KIND_BIT];
    end
  end

  always_ff @(posedge clk_core) begin
    tag_data <= quad_tags;
  end

  always_comb begin
    token_index_next = token_index;
    if (done) begin
      token_index_next = 2'd0;
    end else if (step) begin
      token_index_next = token_index + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      word_valid  <= 1'b0;
      token_index <= 2'd0;
    end else begin
      word_valid  <= accept | (word_valid & ~done);
      token_index <= token_index_next;
    end
  end

  // ==========================================================================
  // Pipe input credits
  // ==========================================================================

  // Taken when a token enters the spine, which covers both spine stages
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      credit_kept[pipe]  = credit_count[pipe] + CREDIT_WIDTH'(credit_return[pipe]);
      credit_spent[pipe] = credit_kept[pipe] - 1'b1;
      if (issue) begin
        credit_count_next[pipe] = credit_spent[pipe];
        credit_one[pipe]        = (credit_spent[pipe] != '0);
        credit_two[pipe]        = (credit_spent[pipe] > CREDIT_WIDTH'(1));
      end else begin
        credit_count_next[pipe] = credit_kept[pipe];
        credit_one[pipe]        = (credit_kept[pipe] != '0);
        credit_two[pipe]        = (credit_kept[pipe] > CREDIT_WIDTH'(1));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      credit_return <= '0;
      pipe_running  <= '0;
      credit_count  <= {PIPES{CREDITS_AT_RESET}};
      credit_held   <= '1;
    end else begin
      credit_return <= preq_credit;
      pipe_running  <= preq_running;
      credit_count  <= credit_count_next;
      credit_held   <= credit_one;
    end
  end

  // ==========================================================================
  // Result entry reservation
  // ==========================================================================

  // An accepted sample is counted a cycle later, from a register, to keep
  // req_valid off the counter. The ready logic adds it back.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      reserve_pending <= 1'b0;
    end else begin
      reserve_pending <= accept & ~req_data[REQ_KIND_BIT];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      reserved <= '0;
    end else begin
      case ({reserve_pending, result_sent})
        2'b10:   reserved <= reserved + 1'b1;
        2'b01:   reserved <= reserved - 1'b1;
        default: reserved <= reserved;
      endcase
    end
  end

  // Room after this edge, without and with a sample accepted at it
  assign free_one   = reserve_pending ? (reserved < ENTRIES_BUT_ONE) : (reserved < ENTRIES);
  assign free_two   = reserve_pending ? (reserved < ENTRIES_BUT_TWO) : (reserved < ENTRIES_BUT_ONE);
  assign room_kept  = result_sent | free_one;
  assign room_taken = result_sent ? free_one : free_two;

  // ==========================================================================
  // Request ready
  // ==========================================================================

  // A word still held after the next edge must block the next accept, and a
  // pending word needs its own credit ahead of the next word's. req_valid and
  // the kind bits arrive late and only select among prepared outcomes.
  assign holding   = word_valid & ~done;
  assign hold_slow = holding & (token_index_next != final_index);
  assign slow_op   = (req_data[CFG_OP_LSB +: 2] == CFG_MATRIX)
                   | (req_data[CFG_OP_LSB +: 2] == CFG_IMAGE_BASE);

  assign ready_idle   = (&pipe_running)
                      & ~hold_slow
                      & (holding ? (&credit_two) : (&credit_one))
                      & room_kept;
  assign ready_sample = (&pipe_running) & (&credit_two) & room_taken;
  assign ready_config = (&pipe_running) & (&credit_two) & room_kept;

  always_comb begin
    if (!accept) begin
      ready_next = ready_idle;
    end else if (!req_data[REQ_KIND_BIT]) begin
      ready_next = ready_sample;
    end else begin
      ready_next = ready_config & ~slow_op;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Spine registers
  // ==========================================================================

  // Token data loads every cycle, qualified by the valid bits
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      first_valid <= '0;
      preq_valid  <= '0;
    end else begin
      first_valid <= {PIPES{issue}};
      preq_valid  <= first_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    first_token <= tokens;
    preq_data   <= first_token;
  end

endmodule
