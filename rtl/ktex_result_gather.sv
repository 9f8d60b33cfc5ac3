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

  localparam int CREDIT_WIDTH = $clog2(RESULT_CREDITS + 1);

  localparam logic [CREDIT_WIDTH-1:0] CREDITS_AT_RESET = CREDIT_WIDTH'(RESULT_CREDITS);

  logic [PIPES-1:0]                 return_valid;
  logic [PIPES-1:0][PRES_WIDTH-1:0] return_data;

  logic [PIPES-1:0]                 queue_ready;
  logic [PIPES-1:0][PRES_WIDTH-1:0] queue_head;
  logic [3*QUAD_TAG_WIDTH-1:0]      tag_head;

  logic                             credit_return;
  logic [CREDIT_WIDTH-1:0]          credit_count;
  logic [CREDIT_WIDTH-1:0]          credit_kept;
  logic [CREDIT_WIDTH-1:0]          credit_spent;
  logic                             credit_held;
  logic                             send;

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
      .WIDTH (PRES_WIDTH),
      .DEPTH (RESULT_DEPTH)
    ) u_queue (
      .clk       (clk_core),
      .rst_n     (core_reset_n),
      .push      (return_valid[pipe]),
      .push_data (return_data[pipe]),
      .pop       (send),
      .head_data (queue_head[pipe]),
      .not_empty (queue_ready[pipe]),
      .room      ()
    );
  end

  // Tags, pushed a cycle after decode
  ktex_fifo #(
    .WIDTH (3 * QUAD_TAG_WIDTH),
    .DEPTH (RESULT_DEPTH)
  ) u_tag_queue (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .push      (tag_push),
    .push_data (tag_data),
    .pop       (send),
    .head_data (tag_head),
    .not_empty (),
    .room      ()
  );

  // ==========================================================================
  // Result credits
  // ==========================================================================

  assign credit_kept  = credit_count + CREDIT_WIDTH'(credit_return);
  assign credit_spent = credit_kept - 1'b1;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      credit_return <= 1'b0;
      credit_count  <= CREDITS_AT_RESET;
      credit_held   <= (CREDITS_AT_RESET != '0);
    end else begin
      credit_return <= res_credit;
      if (send) begin
        credit_count <= credit_spent;
        credit_held  <= (credit_spent != '0);
      end else begin
        credit_count <= credit_kept;
        credit_held  <= (credit_kept != '0);
      end
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  assign send = (&queue_ready) & credit_held;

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
    if (send) begin
      res_data[0 +: RES_TAG_LSB]                     <= queue_head;
      res_data[RES_TAG_LSB +: 3 * QUAD_TAG_WIDTH] <= tag_head;
    end
  end

endmodule
