// ============================================================================
// ktex_matrix_regs.sv : colour matrix rows of every context
// ============================================================================

module ktex_matrix_regs
  import ktex_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [1:0]  write_context,
  input  logic [1:0]  write_row,
  input  logic [63:0] write_data,

  input  logic [1:0]  read_context,
  output logic [63:0] read_rows [3]
);

  localparam int CONTEXTS = 1 << CONTEXT_WIDTH;

  logic [63:0] rows [CONTEXTS][3];

  // Rows are written rarely, so each has its own clock gate, open also for
  // the reset.
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    for (genvar row = 0; row < 3; row++) begin : g_row

      logic        row_clk;
      logic        row_enable;
      logic [63:0] stored;

      assign row_enable = !rst_n || (write_valid && (write_context == context_index) && (write_row == row));

      ktex_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_data;
        end
      end

      assign rows[context_index][row] = stored;

    end
  end

  assign read_rows = rows[read_context];

endmodule
