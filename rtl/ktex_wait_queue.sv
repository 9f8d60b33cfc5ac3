// ============================================================================
// ktex_wait_queue.sv : in-order queue of passes waiting for fills
// ============================================================================

module ktex_wait_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  // Entries carry their miss mark in bits [5:0].
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_item,
  input  logic [5:0]               completed,

  output logic [WIDTH-1:0]         head_item,
  output logic                     head_ready,
  output logic [$clog2(DEPTH)-1:0] head,
  output logic [$clog2(DEPTH)-1:0] tail,
  output logic                     empty,
  output logic                     full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [POINTER_WIDTH:0] count;
  logic [DEPTH-1:0]       reached;

  assign head_item = entry[head];

  // Completions run in miss order. An entry is ready once the count reaches
  // its mark. Every entry compares its own mark, so the head pointer picks one
  // bit rather than a whole entry ahead of the compare.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [5:0] behind;

      behind         = completed - entry[index][5:0];
      reached[index] = !behind[5];
    end
  end

  assign head_ready = !empty && reached[head];

  // Push and head_ready settle late, so they only pick among values formed
  // from the count.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      empty <= 1'b1;
      full  <= 1'b0;
    end else begin
      if (push && !head_ready) begin
        count <= count + 1'b1;
        empty <= 1'b0;
        full  <= count == (POINTER_WIDTH + 1)'(DEPTH - 1);
      end
      if (!push && head_ready) begin
        count <= count - 1'b1;
        empty <= count == (POINTER_WIDTH + 1)'(1);
        full  <= 1'b0;
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (head_ready) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[tail] <= push_item;
    end
  end

endmodule
