// ============================================================================
// ktex_top.sv : sampler top level with six pipes
// ============================================================================

module ktex_top
  import ktex_pkg::*;
#(
  parameter int RESULT_CREDITS = 18
) (
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_WIDTH-1:0]   req_data,

  output logic                   res_valid,
  output logic [RES_WIDTH-1:0]   res_data,
  input  logic                   res_credit,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [FILL_WIDTH-1:0]  fill_data,

  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [MISS_WIDTH-1:0]  miss_data,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Result entries per pipe. Full rate needs 18 for the window from accept
  // to the freed entry reaching req_ready. Two more let one pipe run two
  // cycles behind the others without stopping requests.
  localparam int RESULT_DEPTH = 20;

  // Room for every miss that the pipes hold at once, 16 in each
  localparam int ORDER_DEPTH  = PIPES * 16;

  logic                              core_reset_n;
  logic                              fabric_reset_n;
  logic [PIPES-1:0]                  pipe_core_reset_n;
  logic [PIPES-1:0]                  pipe_fabric_reset_n;

  logic [PIPES-1:0]                  preq_valid;
  logic [PIPES-1:0][TOKEN_WIDTH-1:0] preq_data;
  logic [PIPES-1:0]                  preq_credit;
  logic [PIPES-1:0]                  preq_running;
  logic [PIPES-1:0]                  pres_valid;
  logic [PIPES-1:0][PRES_WIDTH-1:0]  pres_data;
  logic [PIPES-1:0]                  pfill_valid;
  logic [FILL_WIDTH-1:0]             pfill_data;
  logic [PIPES-1:0]                  pmiss_valid;
  logic [PIPES-1:0]                  pmiss_ready;
  logic [PIPES-1:0][MISS_WIDTH-1:0]  pmiss_data;

  logic                              tag_push;
  logic [3*QUAD_TAG_WIDTH-1:0]       tag_data;
  logic                              result_sent;
  logic                              order_room;
  logic                              order_push;
  logic [$clog2(PIPES)-1:0]          order_pipe;

  logic [PIPES-1:0][PIPE_SCAN_CHAINS-1:0] pipe_scan_in;
  logic [PIPES-1:0][PIPE_SCAN_CHAINS-1:0] pipe_scan_out;

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Core chain i enters pipe i and runs through its three core chains, and
  // fabric chains 6 and 7 run through the fabric chains of pipes 0 to 2 and
  // 3 to 5. Layout stitches the top's own flip-flops behind the last pipe
  // of each chain, and scan_out stays low until then.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_scan
    localparam int FABRIC_CHAIN = 6 + pipe / 3;

    assign pipe_scan_in[pipe][0] = scan_in[pipe];
    assign pipe_scan_in[pipe][1] = pipe_scan_out[pipe][0];
    assign pipe_scan_in[pipe][2] = pipe_scan_out[pipe][1];

    if (pipe % 3 == 0) begin : g_fabric_head
      assign pipe_scan_in[pipe][3] = scan_in[FABRIC_CHAIN];
    end else begin : g_fabric_link
      assign pipe_scan_in[pipe][3] = pipe_scan_out[pipe-1][3];
    end
  end

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  ktex_reset_distribution u_reset (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_mode           (scan_mode),
    .core_reset_n        (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .pipe_core_reset_n   (pipe_core_reset_n),
    .pipe_fabric_reset_n (pipe_fabric_reset_n)
  );

  // ==========================================================================
  // Request path
  // ==========================================================================

  ktex_request_distributor #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_request (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .result_sent  (result_sent),
    .tag_push     (tag_push),
    .tag_data     (tag_data),
    .preq_valid   (preq_valid),
    .preq_data    (preq_data),
    .preq_credit  (preq_credit),
    .preq_running (preq_running)
  );

  // ==========================================================================
  // Result path
  // ==========================================================================

  ktex_result_gather #(
    .RESULT_CREDITS (RESULT_CREDITS),
    .RESULT_DEPTH   (RESULT_DEPTH)
  ) u_gather (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .pres_valid   (pres_valid),
    .pres_data    (pres_data),
    .tag_push     (tag_push),
    .tag_data     (tag_data),
    .result_sent  (result_sent),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit)
  );

  // ==========================================================================
  // Miss and fill path
  // ==========================================================================

  ktex_miss_arbiter u_miss (
    .clk_fabric     (clk_fabric),
    .fabric_reset_n (fabric_reset_n),
    .pmiss_valid    (pmiss_valid),
    .pmiss_ready    (pmiss_ready),
    .pmiss_data     (pmiss_data),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_data      (miss_data),
    .order_room     (order_room),
    .order_push     (order_push),
    .order_pipe     (order_pipe)
  );

  ktex_fill_distributor #(
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_fill (
    .clk_fabric     (clk_fabric),
    .fabric_reset_n (fabric_reset_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .order_push     (order_push),
    .order_pipe     (order_pipe),
    .order_room     (order_room),
    .pfill_valid    (pfill_valid),
    .pfill_data     (pfill_data)
  );

  // ==========================================================================
  // Pipes
  // ==========================================================================

  ktex_pipe u_pipe0 (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (pipe_core_reset_n[0]),
    .rst_fabric_n (pipe_fabric_reset_n[0]),
    .preq_valid   (preq_valid[0]),
    .preq_data    (preq_data[0]),
    .preq_credit  (preq_credit[0]),
    .preq_running (preq_running[0]),
    .pres_valid   (pres_valid[0]),
    .pres_data    (pres_data[0]),
    .pfill_valid  (pfill_valid[0]),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid[0]),
    .pmiss_ready  (pmiss_ready[0]),
    .pmiss_data   (pmiss_data[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (pipe_scan_in[0]),
    .scan_out     (pipe_scan_out[0])
  );

  ktex_pipe u_pipe1 (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (pipe_core_reset_n[1]),
    .rst_fabric_n (pipe_fabric_reset_n[1]),
    .preq_valid   (preq_valid[1]),
    .preq_data    (preq_data[1]),
    .preq_credit  (preq_credit[1]),
    .preq_running (preq_running[1]),
    .pres_valid   (pres_valid[1]),
    .pres_data    (pres_data[1]),
    .pfill_valid  (pfill_valid[1]),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid[1]),
    .pmiss_ready  (pmiss_ready[1]),
    .pmiss_data   (pmiss_data[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (pipe_scan_in[1]),
    .scan_out     (pipe_scan_out[1])
  );

  ktex_pipe u_pipe2 (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (pipe_core_reset_n[2]),
    .rst_fabric_n (pipe_fabric_reset_n[2]),
    .preq_valid   (preq_valid[2]),
    .preq_data    (preq_data[2]),
    .preq_credit  (preq_credit[2]),
    .preq_running (preq_running[2]),
    .pres_valid   (pres_valid[2]),
    .pres_data    (pres_data[2]),
    .pfill_valid  (pfill_valid[2]),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid[2]),
    .pmiss_ready  (pmiss_ready[2]),
    .pmiss_data   (pmiss_data[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (pipe_scan_in[2]),
    .scan_out     (pipe_scan_out[2])
  );

  ktex_pipe u_pipe3 (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (pipe_core_reset_n[3]),
    .rst_fabric_n (pipe_fabric_reset_n[3]),
    .preq_valid   (preq_valid[3]),
    .preq_data    (preq_data[3]),
    .preq_credit  (preq_credit[3]),
    .preq_running (preq_running[3]),
    .pres_valid   (pres_valid[3]),
    .pres_data    (pres_data[3]),
    .pfill_valid  (pfill_valid[3]),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid[3]),
    .pmiss_ready  (pmiss_ready[3]),
    .pmiss_data   (pmiss_data[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (pipe_scan_in[3]),
    .scan_out     (pipe_scan_out[3])
  );

  ktex_pipe u_pipe4 (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (pipe_core_reset_n[4]),
    .rst_fabric_n (pipe_fabric_reset_n[4]),
    .preq_valid   (preq_valid[4]),
    .preq_data    (preq_data[4]),
    .preq_credit  (preq_credit[4]),
    .preq_running (preq_running[4]),
    .pres_valid   (pres_valid[4]),
    .pres_data    (pres_data[4]),
    .pfill_valid  (pfill_valid[4]),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid[4]),
    .pmiss_ready  (pmiss_ready[4]),
    .pmiss_data   (pmiss_data[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (pipe_scan_in[4]),
    .scan_out     (pipe_scan_out[4])
  );

  ktex_pipe u_pipe5 (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (pipe_core_reset_n[5]),
    .rst_fabric_n (pipe_fabric_reset_n[5]),
    .preq_valid   (preq_valid[5]),
    .preq_data    (preq_data[5]),
    .preq_credit  (preq_credit[5]),
    .preq_running (preq_running[5]),
    .pres_valid   (pres_valid[5]),
    .pres_data    (pres_data[5]),
    .pfill_valid  (pfill_valid[5]),
    .pfill_data   (pfill_data),
    .pmiss_valid  (pmiss_valid[5]),
    .pmiss_ready  (pmiss_ready[5]),
    .pmiss_data   (pmiss_data[5]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (pipe_scan_in[5]),
    .scan_out     (pipe_scan_out[5])
  );

endmodule
