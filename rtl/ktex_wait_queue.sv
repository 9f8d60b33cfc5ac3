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
  logic [5:0]             behind;

  assign head_item = entry[head];

  // Completions run in miss order. The head is ready once the count reaches its mark.
  assign behind     = completed - head_item[5:0];
  assign head_ready = !empty && !behind[5];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
      empty <= 1'b1;
      full  <= 1'b0;
    end else begin
      logic [POINTER_WIDTH:0] count_next;

      count_next = count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(head_ready);
      count <= count_next;
      empty <= count_next == '0;
      full  <= count_next == (POINTER_WIDTH + 1)'(DEPTH);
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
