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

  logic                                    word_ready;
  logic                                    accept;
  logic                                    incoming_config;
  logic                                    incoming_matrix;
  logic                                    incoming_base;
  logic                                    incoming_reserved;

  logic [REQ_WIDTH-1:0]                    word;
  logic [PIPES-1:0]                        word_config;
  logic                                    word_valid;
  logic                                    word_sample;
  logic                                    word_emits;
  logic [2:0]                              tokens_left;
  logic [1:0]                              token_index;

  logic [PIPES-1:0][TOKEN_WIDTH-1:0]       tokens;
  logic [3*QUAD_TAG_WIDTH-1:0]             quad_tags;
  logic                                    step;
  logic                                    done;
  logic                                    issue;
  logic [PIPES-1:0]                        pipe_issue;

  logic [PIPES-1:0]                        credit_return;
  logic [PIPES-1:0]                        pipe_running;
  logic [PIPES-1:0][PIPE_FIFO_DEPTH-1:0]   credit_level;
  logic                                    credit_all;
  logic [PIPES-1:0]                        pipe_credit_all;
  logic                                    credit_all_kept;
  logic                                    credit_all_spent;
  logic [PIPES-1:0]                        credit_one;
  logic [PIPES-1:0]                        credit_two;
  logic [PIPES-1:0]                        credit_three;
  logic                                    all_one;
  logic                                    all_two;
  logic                                    all_three;
  logic                                    word_credit_one;
  logic                                    word_credit_two;

  logic                                    reserve_pending;
  logic [RESULT_DEPTH-1:0]                 free_level;
  logic                                    room_kept;
  logic                                    room_taken;

  logic                                    ready_idle;
  logic                                    ready_sample;
  logic                                    ready_config;
  logic                                    ready_next;

  logic [PIPES-1:0]                        first_valid;
  logic [PIPES-1:0][TOKEN_WIDTH-1:0]       first_token;

  // ==========================================================================
  // Input register
  // ==========================================================================

  assign accept = req_valid & word_ready;

  assign incoming_config   = req_data[REQ_KIND_BIT];
  assign incoming_matrix   = incoming_config & (req_data[CFG_OP_LSB +: 2] == CFG_MATRIX);
  assign incoming_base     = incoming_config & (req_data[CFG_OP_LSB +: 2] == CFG_IMAGE_BASE);
  assign incoming_reserved = incoming_config & (req_data[CFG_OP_LSB +: 2] == CFG_RESERVED);

  // Loaded on word_ready alone, which keeps req_valid off the data enables.
  // The word held here always finishes at an edge where word_ready is high.
  // The word's shape is decoded on the way in, so the control below reads
  // flags rather than the word's header. The kind bit has one copy per
  // pipe's token select.
  always_ff @(posedge clk_core) begin
    if (word_ready) begin
      word        <= req_data;
      word_config <= {PIPES{incoming_config}};
      word_sample <= ~incoming_config;
      word_emits  <= ~incoming_reserved;
    end
  end

  // ==========================================================================
  // Packet decoder
  // ==========================================================================

  ktex_packet_decoder u_decoder (
    .word        (word),
    .word_config (word_config),
    .token_index (token_index),
    .tokens      (tokens),
    .quad_tags   (quad_tags)
  );

  // One token slot per cycle, taken only while every pipe holds a credit
  assign step  = word_valid & credit_all;
  assign done  = step & tokens_left[0];
  assign issue = step & word_emits;

  // The same issue from a copy of credit_all per pipe, which spreads the load
  // of the credit counts and the spine valid bits
  assign pipe_issue = {PIPES{word_valid & word_emits}} & pipe_credit_all;

  // Tag register toward the gather
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      tag_push <= 1'b0;
    end else begin
      tag_push <= step & word_sample;
    end
  end

  always_ff @(posedge clk_core) begin
    tag_data <= quad_tags;
  end

  // Token sequence of the held word. tokens_left is one-hot in the number of
  // tokens after the current one.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      word_valid  <= 1'b0;
      token_index <= 2'd0;
      tokens_left <= 3'b001;
    end else begin
      word_valid <= accept | (word_valid & ~done);
      if (done) begin
        token_index <= 2'd0;
      end else if (step) begin
        token_index <= token_index + 2'd1;
      end
      if (word_ready) begin
        tokens_left <= {incoming_matrix, incoming_base, ~(incoming_matrix | incoming_base)};
      end else if (step) begin
        tokens_left <= {1'b0, tokens_left[2:1]};
      end
    end
  end

  // ==========================================================================
  // Pipe input credits
  // ==========================================================================

  // One bit per credit held, filled from the bottom. Taken when a token
  // enters the spine, which covers both spine stages.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      credit_return <= '0;
      pipe_running  <= '0;
      credit_level  <= '1;
    end else begin
      credit_return <= preq_credit;
      pipe_running  <= preq_running;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        case ({credit_return[pipe], pipe_issue[pipe]})
          2'b10:   credit_level[pipe] <= {credit_level[pipe][PIPE_FIFO_DEPTH-2:0], 1'b1};
          2'b01:   credit_level[pipe] <= {1'b0, credit_level[pipe][PIPE_FIFO_DEPTH-1:1]};
          default: credit_level[pipe] <= credit_level[pipe];
        endcase
      end
    end
  end

  // Every pipe holds a credit after this edge, prepared for both outcomes of
  // the issue, so that the next issue is an AND of registers
  always_comb begin
    credit_all_kept  = 1'b1;
    credit_all_spent = 1'b1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      credit_all_kept  = credit_all_kept & (credit_return[pipe] | credit_level[pipe][0]);
      credit_all_spent = credit_all_spent & (credit_return[pipe] ? credit_level[pipe][0]
                                                                 : credit_level[pipe][1]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      credit_all      <= 1'b1;
      pipe_credit_all <= '1;
    end else begin
      credit_all      <= issue ? credit_all_spent : credit_all_kept;
      pipe_credit_all <= {PIPES{issue ? credit_all_spent : credit_all_kept}};
    end
  end

  // At least one, two and three credits once the returns now arriving are
  // counted, in running pipes only
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (credit_return[pipe]) begin
        credit_one[pipe]   = pipe_running[pipe];
        credit_two[pipe]   = pipe_running[pipe] & credit_level[pipe][0];
        credit_three[pipe] = pipe_running[pipe] & credit_level[pipe][1];
      end else begin
        credit_one[pipe]   = pipe_running[pipe] & credit_level[pipe][0];
        credit_two[pipe]   = pipe_running[pipe] & credit_level[pipe][1];
        credit_three[pipe] = pipe_running[pipe] & credit_level[pipe][2];
      end
    end
  end

  assign all_one   = &credit_one;
  assign all_two   = &credit_two;
  assign all_three = &credit_three;

  // Credits left after this edge, at least one and at least two. A held word
  // is counted as sending a token at this edge, which keeps the late issue
  // out of req_ready. It costs a credit only when the word is stopped, or
  // is a packet with op 3.
  assign word_credit_one = word_valid ? all_two : all_one;
  assign word_credit_two = word_valid ? all_three : all_two;

  // ==========================================================================
  // Result entry reservation
  // ==========================================================================

  // An accepted sample is counted a cycle later, from a register, to keep
  // req_valid off the count. The ready logic adds it back.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      reserve_pending <= 1'b0;
    end else begin
      reserve_pending <= accept & ~incoming_config;
    end
  end

  // One bit per free entry, filled from the bottom
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      free_level <= '1;
    end else begin
      case ({reserve_pending, result_sent})
        2'b10:   free_level <= {1'b0, free_level[RESULT_DEPTH-1:1]};
        2'b01:   free_level <= {free_level[RESULT_DEPTH-2:0], 1'b1};
        default: free_level <= free_level;
      endcase
    end
  end

  // Room after this edge, without and with a sample accepted at it
  always_comb begin
    case ({reserve_pending, result_sent})
      2'b10: begin
        room_kept  = free_level[1];
        room_taken = free_level[2];
      end
      2'b01: begin
        room_kept  = 1'b1;
        room_taken = free_level[0];
      end
      default: begin
        room_kept  = free_level[0];
        room_taken = free_level[1];
      end
    endcase
  end

  // ==========================================================================
  // Request ready
  // ==========================================================================

  // A word held after the next edge must finish at the edge after it, and
  // the word accepted then needs its own credit behind it. req_valid and the
  // header bits arrive late and only select among prepared outcomes.
  assign ready_idle   = room_kept
                      & ((~word_valid | tokens_left[0]) ? word_credit_one
                                                        : word_credit_two & tokens_left[1]);
  assign ready_sample = word_credit_two & room_taken;
  assign ready_config = word_credit_two & room_kept;

  always_comb begin
    if (!accept) begin
      ready_next = ready_idle;
    end else if (!incoming_config) begin
      ready_next = ready_sample;
    end else begin
      ready_next = ready_config & ~incoming_matrix & ~incoming_base;
    end
  end

  // req_ready drives only the port. word_ready is its copy for the input
  // register and the control.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      req_ready  <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      req_ready  <= ready_next;
      word_ready <= ready_next;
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
      first_valid <= pipe_issue;
      preq_valid  <= first_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    first_token <= tokens;
    preq_data   <= first_token;
  end

endmodule
