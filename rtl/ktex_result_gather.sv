// ============================================================================
// ktex_result_gather.sv : result queues, result credits and result register
// ============================================================================

module ktex_result_gather
  import ktex_pkg::*;
#(
  parameter int RESULT_CREDITS = 18,
  parameter int RESULT_DEPTH   = 20
) (
  input  logic                             clk_core,
  input  logic                             core_reset_n,

  input  logic [PIPES-1:0]                 pres_valid,
  input  logic [PIPES-1:0][PRES_WIDTH-1:0] pres_data,

  input  logic                             tag_push,
  input  logic [3*QUAD_TAG_WIDTH-1:0]      tag_data,
  output logic                             result_sent,

  output logic                             res_valid,
  output logic [RES_WIDTH-1:0]             res_data,
  input  logic                             res_credit
);

  localparam int TAG_WIDTH = 3 * QUAD_TAG_WIDTH;

  logic [PIPES-1:0]                 return_valid;
  logic [PIPES-1:0][PRES_WIDTH-1:0] return_data;

  logic [PIPES-1:0]                 queue_ready_next;
  logic [PIPES-1:0][PRES_WIDTH-1:0] queue_head;
  logic [TAG_WIDTH-1:0]             tag_head;

  logic                             credit_return;
  logic [RESULT_CREDITS-1:0]        credit_level;
  logic [RESULT_CREDITS-1:0]        credit_level_next;
  logic                             send_next;
  logic                             send;
  logic [PIPES-1:0]                 queue_pop;
  logic                             tag_pop;

  // ==========================================================================
  // Return spine register
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= pres_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    return_data <= pres_data;
  end

  // ==========================================================================
  // Result queues
  // ==========================================================================

  // Second return stage, with entries reserved at accept
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_queue
    ktex_fifo #(
      .WIDTH        (PRES_WIDTH),
      .DEPTH        (RESULT_DEPTH),
      .ONE_HOT_READ (1'b1)
    ) u_queue (
      .clk            (clk_core),
      .rst_n          (core_reset_n),
      .push           (return_valid[pipe]),
      .push_data      (return_data[pipe]),
      .pop            (queue_pop[pipe]),
      .head_data      (queue_head[pipe]),
      .not_empty      (),
      .not_empty_next (queue_ready_next[pipe]),
      .room           ()
    );
  end

  // Tags, pushed a cycle after decode and so never behind the results
  ktex_fifo #(
    .WIDTH        (TAG_WIDTH),
    .DEPTH        (RESULT_DEPTH),
    .ONE_HOT_READ (1'b1)
  ) u_tag_queue (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .push           (tag_push),
    .push_data      (tag_data),
    .pop            (tag_pop),
    .head_data      (tag_head),
    .not_empty      (),
    .not_empty_next (),
    .room           ()
  );

  // ==========================================================================
  // Result credits
  // ==========================================================================

  // One bit per credit held, filled from the bottom
  always_comb begin
    case ({credit_return, send})
      2'b10:   credit_level_next = {credit_level[RESULT_CREDITS-2:0], 1'b1};
      2'b01:   credit_level_next = {1'b0, credit_level[RESULT_CREDITS-1:1]};
      default: credit_level_next = credit_level;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      credit_return <= 1'b0;
      credit_level  <= '1;
    end else begin
      credit_return <= res_credit;
      credit_level  <= credit_level_next;
    end
  end

  // ==========================================================================
  // Send decision
  // ==========================================================================

  // Each cycle's send is registered at the edge that starts the cycle, from
  // the queue and credit states that this edge leaves. Each queue and its
  // slice of the result register have their own copy, which keeps every
  // enable's fanout small.
  assign send_next = (&queue_ready_next) & credit_level_next[0];

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      send      <= 1'b0;
      queue_pop <= '0;
      tag_pop   <= 1'b0;
    end else begin
      send      <= send_next;
      queue_pop <= {PIPES{send_next}};
      tag_pop   <= send_next;
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  // result_sent is a separate copy of res_valid for the spine crossing to
  // the request side, which frees the entry a cycle later.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      res_valid   <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      res_valid   <= send;
      result_sent <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (queue_pop[pipe]) begin
        res_data[pipe * PRES_WIDTH +: PRES_WIDTH] <= queue_head[pipe];
      end
    end
    if (tag_pop) begin
      res_data[RES_TAG_LSB +: TAG_WIDTH] <= tag_head;
    end
  end

endmodule
