// ============================================================================
// ktex_view_table.sv : view entries per context and view
// ============================================================================

module ktex_view_table
  import ktex_pkg::*;
(
  input  logic                   clk,
  input  logic                   stage_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,

  input  logic                   head_valid,
  input  logic [TOKEN_WIDTH-1:0] head_token,
  output logic                   head_last,

  output logic                   stage_valid,
  output logic [2:0]             stage_op,
  output logic [1:0]             stage_context,
  output logic [2:0]             stage_view,
  output logic [63:0]            stage_payload,
  output view_entry_t            stage_entry
);

  localparam int ENTRY_WIDTH = 4 * POS_WIDTH + 2;
  localparam int HIGH_WIDTH  = ENTRY_WIDTH - VIEW_RAM_WIDTH;

  logic [2:0]                head_op;
  logic [1:0]                head_context;
  logic [2:0]                head_view;
  logic [63:0]               head_payload;
  logic [63:0]               lane_payload;
  logic [VIEW_RAM_ADDR-1:0]  address;
  logic                      write;
  logic [VIEW_RAM_WIDTH-1:0] low_write_data;
  logic [VIEW_RAM_WIDTH-1:0] high_write_data;
  logic [VIEW_RAM_WIDTH-1:0] low_read_data;
  // The high memory leaves its top 38 bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [VIEW_RAM_WIDTH-1:0] high_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_op      = head_token[TOKEN_OP_LSB +: 3];
  assign head_context = head_token[TOKEN_CONTEXT_LSB +: CONTEXT_WIDTH];
  assign head_view    = head_token[TOKEN_VIEW_LSB +: VIEW_WIDTH];
  assign head_payload = head_token[63:0];

  // ==========================================================================
  // Entry memories
  // ==========================================================================

  // The low memory holds the entry's bits 45:0, the high memory the top of
  // the height and the two siting bits.
  assign address         = {head_context, head_view};
  assign write           = head_valid && (head_op == TOKEN_VIEW_ENTRY);
  assign low_write_data  = head_payload[VIEW_RAM_WIDTH-1:0];
  assign high_write_data = {{(2 * VIEW_RAM_WIDTH - ENTRY_WIDTH){1'b0}}, head_payload[ENTRY_WIDTH-1:VIEW_RAM_WIDTH]};

  ktex_view_ram u_low_ram (
    .clk_core   (clk),
    .scan_en    (scan_en),
    .enable     (advance),
    .write      (write),
    .addr       (address),
    .write_data (low_write_data),
    .read_data  (low_read_data)
  );

  ktex_view_ram u_high_ram (
    .clk_core   (clk),
    .scan_en    (scan_en),
    .enable     (advance),
    .write      (write),
    .addr       (address),
    .write_data (high_write_data),
    .read_data  (high_read_data)
  );

  assign stage_entry = {high_read_data[HIGH_WIDTH-1:0], low_read_data};

  // ==========================================================================
  // Passes
  // ==========================================================================

  // A one-lane pipe sends a sample as two passes, pixel 1 moved into lane 0
  // on the second, and a configuration token as one.
  if (PIXELS_PER_PIPE == 1) begin : g_two_passes

    logic pass;
    logic head_sample;

    assign head_sample  = head_op == TOKEN_SAMPLE;
    assign head_last    = !head_sample || pass;
    assign lane_payload = pass ? {head_payload[31:0], head_payload[63:32]} : head_payload;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass <= 1'b0;
      end else if (advance) begin
        pass <= head_valid && !head_last;
      end
    end

  end else begin : g_one_pass

    assign head_last    = 1'b1;
    assign lane_payload = head_payload;

  end

  // ==========================================================================
  // Token stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= head_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_op      <= head_op;
    stage_context <= head_context;
    stage_view    <= head_view;
    stage_payload <= lane_payload;
  end

endmodule
