// ============================================================================
// ktex_top_reset_tb.sv : four-state reset of the top level
// ============================================================================

`timescale 1ns/1ps

module ktex_top_reset_tb;

  localparam realtime CORE_PERIOD   = 0.6896;
  localparam realtime FABRIC_PERIOD = 1.0;
  localparam realtime FABRIC_PHASE  = 0.217;
  localparam int      RESET_ACTED   = 12;
  localparam int      SETTLE_CYCLES = 400;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         req_valid;
  wire          req_ready;
  logic [443:0] req_data;
  wire          res_valid;
  wire  [599:0] res_data;
  logic         res_credit;
  logic         fill_valid;
  wire          fill_ready;
  logic [255:0] fill_data;
  wire          miss_valid;
  logic         miss_ready;
  wire  [47:0]  miss_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  ktex_top dut (.*);

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // Idle inputs, functional mode
  initial begin
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    req_valid    = 1'b0;
    req_data     = '0;
    res_credit   = 1'b0;
    fill_valid   = 1'b0;
    fill_data    = '0;
    miss_ready   = 1'b1;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each domain's outputs must be known from the first release of its pin
  // on, and low once its pin has been low for RESET_ACTED of its cycles.
  bit core_released;
  bit fabric_released;
  int core_low_cycles;
  int fabric_low_cycles;
  int unknown [4];
  int high_in_reset [4];
  realtime first_known [4];
  string names [4] = '{"req_ready   ", "res_valid   ", "fill_ready  ", "miss_valid  "};

  initial begin
    for (int index = 0; index < 4; index++) begin
      first_known[index] = -1.0;
    end
  end

  function automatic void judge(int index, logic value, bit released, bit in_reset);
    if (!$isunknown(value) && first_known[index] < 0.0) begin
      first_known[index] = $realtime;
    end
    if (released && $isunknown(value)) begin
      if (unknown[index] < 5) begin
        $display("%t: %s is %b", $realtime, names[index], value);
      end
      unknown[index]++;
    end
    if (in_reset && value !== 1'b0) begin
      if (high_in_reset[index] < 5) begin
        $display("%t: %s is %b in reset", $realtime, names[index], value);
      end
      high_in_reset[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    core_low_cycles = rst_core_n === 1'b0 ? core_low_cycles + 1 : 0;
    judge(0, req_ready, core_released, core_low_cycles >= RESET_ACTED);
    judge(1, res_valid, core_released, core_low_cycles >= RESET_ACTED);
  end

  always @(negedge clk_fabric) begin
    fabric_low_cycles = rst_fabric_n === 1'b0 ? fabric_low_cycles + 1 : 0;
    judge(2, fill_ready, fabric_released, fabric_low_cycles >= RESET_ACTED);
    judge(3, miss_valid, fabric_released, fabric_low_cycles >= RESET_ACTED);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Pins low for the shortest reset of the specification unless +reset_ns
  realtime reset_length = 32.0;

  task automatic release_core();
    rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("%t: core reset released", $realtime);
  endtask

  task automatic release_fabric();
    rst_fabric_n = 1'b1;
    fabric_released = 1'b1;
    $display("%t: fabric reset released", $realtime);
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #0.1;
  endtask

  string order;
  int failed;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    void'($value$plusargs("reset_ns=%f", reset_length));
    $display("reset order: %s, each pin low for %0.3f ns", order, reset_length);

    // Both pins low from the start, released together or one after the other
    #(reset_length + 0.05);
    case (order)
      "together": begin
        release_core();
        release_fabric();
      end
      "core_first": begin
        release_core();
        #(reset_length);
        release_fabric();
      end
      "fabric_first": begin
        release_fabric();
        #(reset_length);
        release_core();
      end
      default: $fatal(1, "unknown +order=%s", order);
    endcase
    settle();

    // Each domain alone, with the other running
    rst_core_n = 1'b0;
    #(reset_length);
    release_core();
    settle();

    rst_fabric_n = 1'b0;
    #(reset_length);
    release_fabric();
    settle();

    failed = 0;
    $display("output          first known  unknown  high in reset  result");
    for (int index = 0; index < 4; index++) begin
      $display("%s  %t  %7d  %13d  %s", names[index], first_known[index], unknown[index],
               high_in_reset[index], unknown[index] == 0 && high_in_reset[index] == 0 ? "PASS" : "FAIL");
      failed += unknown[index] != 0 || high_in_reset[index] != 0;
    end
    if (failed != 0) begin
      $fatal(1, "reset: %0d of 4 outputs fail", failed);
    end
    $display("reset: 4 of 4 outputs pass");
    $finish;
  end

endmodule
