// ============================================================================
// ktex_miss_arbiter.sv : round-robin arbiter of pipe miss requests
// ============================================================================

module ktex_miss_arbiter
  import ktex_pkg::*;
(
  input  logic                             clk_fabric,
  input  logic                             fabric_reset_n,

  input  logic [PIPES-1:0]                 pmiss_valid,
  output logic [PIPES-1:0]                 pmiss_ready,
  input  logic [PIPES-1:0][MISS_WIDTH-1:0] pmiss_data,

  output logic                             miss_valid,
  input  logic                             miss_ready,
  output logic [MISS_WIDTH-1:0]            miss_data,

  input  logic                             order_room,
  output logic                             order_push,
  output logic [$clog2(PIPES)-1:0]         order_pipe
);

  localparam int INDEX_WIDTH = $clog2(PIPES);

  logic [PIPES-1:0]             taken;
  logic                         take;
  logic [MISS_WIDTH-1:0]        taken_data;
  logic [INDEX_WIDTH-1:0]       taken_pipe;
  logic [INDEX_WIDTH-1:0]       last_pipe;
  logic                         output_free;
  logic [PIPES-1:0]             after_last;
  logic [PIPES-1:0]             upper_requests;
  logic [PIPES-1:0]             first_requests;
  logic [PIPES-1:0]             grant;

  // ==========================================================================
  // Pipe transfer
  // ==========================================================================

  // One-hot select
  assign taken = pmiss_valid & pmiss_ready;
  assign take  = |taken;

  always_comb begin
    taken_data = '0;
    taken_pipe = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (taken[pipe]) begin
        taken_data = taken_data | pmiss_data[pipe];
        taken_pipe = taken_pipe | INDEX_WIDTH'(pipe);
      end
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  // A grant needs an output register that is certain to be empty at the
  // transfer edge, which saves a holding stage for the pipe's miss.
  assign output_free = ~take & (~miss_valid | miss_ready);

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      after_last[pipe] = (INDEX_WIDTH'(pipe) > last_pipe);
    end
  end

  assign upper_requests = pmiss_valid & after_last;
  assign first_requests = (|upper_requests) ? upper_requests : pmiss_valid;
  assign grant          = first_requests & (~first_requests + 1'b1);

  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      pmiss_ready <= '0;
      last_pipe   <= INDEX_WIDTH'(PIPES - 1);
    end else begin
      pmiss_ready <= (output_free & order_room) ? grant : '0;
      if (take) begin
        last_pipe <= taken_pipe;
      end
    end
  end

  // ==========================================================================
  // Miss output register and fill order
  // ==========================================================================

  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      miss_valid <= 1'b0;
    end else if (take) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (take) begin
      miss_data <= taken_data;
    end
  end

  // The pipe number enters the fill order a cycle after the transfer, which
  // keeps the pipe's late pmiss_valid off the queue's write enables.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      order_push <= 1'b0;
    end else begin
      order_push <= take;
    end
  end

  always_ff @(posedge clk_fabric) begin
    order_pipe <= taken_pipe;
  end

endmodule
