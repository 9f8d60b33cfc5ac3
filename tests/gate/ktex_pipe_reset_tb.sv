// ============================================================================
// ktex_pipe_reset_tb.sv : four-state reset of the pipe partition
// ============================================================================

`timescale 1ns/1ps

module ktex_pipe_reset_tb;

  localparam realtime CORE_PERIOD   = 0.6896;
  localparam realtime FABRIC_PERIOD = 1.0;
  localparam realtime FABRIC_PHASE  = 0.217;
  localparam int      SETTLE_CYCLES = 400;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         preq_valid;
  logic [71:0]  preq_data;
  wire          preq_credit;
  wire          preq_running;
  wire          pres_valid;
  wire  [95:0]  pres_data;
  logic         pfill_valid;
  logic [255:0] pfill_data;
  wire          pmiss_valid;
  logic         pmiss_ready;
  wire  [47:0]  pmiss_data;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  ktex_pipe dut (.*);

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // Idle inputs, functional mode
  initial begin
    preq_valid  = 1'b0;
    preq_data   = '0;
    pfill_valid = 1'b0;
    pfill_data  = '0;
    pmiss_ready = 1'b1;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
  end

  // The pipe's resets come from the top level's registers, so they change
  // just after a rising edge of their own clock. The shortest pin reset of
  // 32 ns (or +reset_ns) keeps each low for 46 core or 32 fabric cycles.
  realtime reset_length = 32.0;
  int core_cycles;
  int fabric_cycles;

  initial begin
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each domain's outputs must be known from the first release of its
  // reset on.
  bit core_released;
  bit fabric_released;
  int unknown [4];
  realtime first_known [4];
  string names [4] = '{"preq_credit ", "preq_running", "pres_valid  ", "pmiss_valid "};

  initial begin
    for (int index = 0; index < 4; index++) begin
      first_known[index] = -1.0;
    end
  end

  function automatic void judge(int index, logic value, bit released);
    if (!$isunknown(value) && first_known[index] < 0.0) begin
      first_known[index] = $realtime;
    end
    if (released && $isunknown(value)) begin
      if (unknown[index] < 5) begin
        $display("%t: %s is %b", $realtime, names[index], value);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    judge(0, preq_credit, core_released);
    judge(1, preq_running, core_released);
    judge(2, pres_valid, core_released);
  end

  always @(negedge clk_fabric) begin
    judge(3, pmiss_valid, fabric_released);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_core(int cycles);
    @(posedge clk_core);
    #0.05 rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #0.05 rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("%t: core reset released", $realtime);
  endtask

  task automatic reset_fabric(int cycles);
    @(posedge clk_fabric);
    #0.05 rst_fabric_n = 1'b0;
    repeat (cycles) @(posedge clk_fabric);
    #0.05 rst_fabric_n = 1'b1;
    fabric_released = 1'b1;
    $display("%t: fabric reset released", $realtime);
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge clk_core);
  endtask

  string order;
  int failed;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    void'($value$plusargs("reset_ns=%f", reset_length));
    core_cycles = int'($floor(reset_length / CORE_PERIOD));
    fabric_cycles = int'($floor(reset_length / FABRIC_PERIOD));
    $display("reset order: %s, %0d core and %0d fabric cycles low", order, core_cycles, fabric_cycles);

    // Both resets low from the start, released together or one after the other
    case (order)
      "together": begin
        fork
          reset_core(core_cycles);
          reset_fabric(fabric_cycles);
        join
      end
      "core_first": begin
        fork
          reset_core(core_cycles);
          reset_fabric(2 * fabric_cycles);
        join
      end
      "fabric_first": begin
        fork
          reset_core(2 * core_cycles);
          reset_fabric(fabric_cycles);
        join
      end
      default: $fatal(1, "unknown +order=%s", order);
    endcase
    settle();

    // Each domain alone, with the other running
    reset_core(core_cycles);
    settle();
    reset_fabric(fabric_cycles);
    settle();

    failed = 0;
    $display("output          first known  unknown  result");
    for (int index = 0; index < 4; index++) begin
      $display("%s  %t  %7d  %s", names[index], first_known[index], unknown[index],
               unknown[index] == 0 ? "PASS" : "FAIL");
      failed += unknown[index] != 0;
    end
    if (failed != 0) begin
      $fatal(1, "reset: %0d of 4 outputs fail", failed);
    end
    $display("reset: 4 of 4 outputs pass");
    $finish;
  end

endmodule
