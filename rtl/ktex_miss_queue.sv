// ============================================================================
// ktex_miss_queue.sv : image bases, miss formatting and miss entries
// ============================================================================

module ktex_miss_queue
  import ktex_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,

  // Configuration tokens leaving the tag stage
  input  logic                        config_valid,
  input  logic [2:0]                  config_op,
  input  logic [1:0]                  config_context,
  input  logic [63:0]                 config_payload,

  // One allocation per cycle
  input  logic                        alloc_valid,
  input  logic                        alloc_plane,
  input  logic [SLOT_WIDTH-1:0]       alloc_slot,
  input  logic [1:0]                  alloc_context,
  input  logic [9:0]                  alloc_x,
  input  logic [10:0]                 alloc_y,
  output logic [5:0]                  alloc_pointer,
  output logic                        full,
  output logic [5:0]                  completed,

  // Pointer control from the reset handshake
  input  logic                        pointer_hold,
  input  logic                        pointer_zero,
  input  logic                        completed_track,
  output logic                        completed_zero,
  output logic                        completed_settled,

  // Crossing to and from the fabric side
  output logic [5:0]                  write_gray,
  output logic [5:0]                  restart_gray,
  input  logic [5:0]                  completed_gray,

  // Entries read by the fabric side
  input  logic [3:0]                  issue_index,
  output logic [MISS_WIDTH-1:0]       issue_entry,
  input  logic [3:0]                  fill_index,
  output logic                        fill_plane,
  output logic [SLOT_WIDTH-1:0]       fill_slot
);

  localparam int ENTRIES = 16;

  // ==========================================================================
  // Image bases
  // ==========================================================================

  logic [LINE_ADDR_WIDTH-1:0]  luma_base   [4];
  logic [LINE_ADDR_WIDTH-1:0]  chroma_base [4];
  logic [PITCH_LOG2_WIDTH-1:0] pitch_log2  [4];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int index = 0; index < 4; index++) begin
        luma_base[index]   <= '0;
        chroma_base[index] <= '0;
        pitch_log2[index]  <= '0;
      end
    end else if (config_valid) begin
      if (config_op == TOKEN_LUMA_BASE) begin
        luma_base[config_context]  <= config_payload[46:0];
        pitch_log2[config_context] <= config_payload[51:47];
      end
      if (config_op == TOKEN_CHROMA_BASE) begin
        chroma_base[config_context] <= config_payload[46:0];
      end
    end
  end

  // ==========================================================================
  // Formatter
  // ==========================================================================

  // Allocation, base plus column and shifted row, their sum, then the entry
  logic                       format_valid;
  logic                       format_plane;
  logic [SLOT_WIDTH-1:0]      format_slot;
  logic [3:0]                 format_index;
  logic [1:0]                 format_context;
  logic [9:0]                 format_x;
  logic [10:0]                format_y;
  logic                       sum_valid;
  logic                       sum_plane;
  logic [SLOT_WIDTH-1:0]      sum_slot;
  logic [3:0]                 sum_index;
  logic [LINE_ADDR_WIDTH-1:0] sum_base;
  logic [LINE_ADDR_WIDTH-1:0] sum_row;
  logic                       line_valid;
  logic                       line_plane;
  logic [SLOT_WIDTH-1:0]      line_slot;
  logic [3:0]                 line_index;
  logic [LINE_ADDR_WIDTH-1:0] line_address;
  logic [5:0]                 write_pointer;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      format_valid <= 1'b0;
      sum_valid    <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      format_valid <= alloc_valid;
      sum_valid    <= format_valid;
      line_valid   <= sum_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    format_plane   <= alloc_plane;
    format_slot    <= alloc_slot;
    format_index   <= alloc_pointer[3:0];
    format_context <= alloc_context;
    format_x       <= alloc_x;
    format_y       <= alloc_y;
  end

  // The base is read the cycle after allocation, before any later base token commits.
  always_ff @(posedge clk_core) begin
    sum_plane <= format_plane;
    sum_slot  <= format_slot;
    sum_index <= format_index;
    sum_base  <= (format_plane ? chroma_base[format_context] : luma_base[format_context]) +
                 LINE_ADDR_WIDTH'(format_x);
    sum_row   <= LINE_ADDR_WIDTH'(format_y) << pitch_log2[format_context];
  end

  always_ff @(posedge clk_core) begin
    line_plane   <= sum_plane;
    line_slot    <= sum_slot;
    line_index   <= sum_index;
    line_address <= sum_base + sum_row;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic                       entry_plane [ENTRIES];
  logic [SLOT_WIDTH-1:0]      entry_slot  [ENTRIES];
  logic [LINE_ADDR_WIDTH-1:0] entry_line  [ENTRIES];

  always_ff @(posedge clk_core) begin
    if (line_valid) begin
      entry_plane[line_index] <= line_plane;
      entry_slot[line_index]  <= line_slot;
      entry_line[line_index]  <= line_address;
    end
  end

  // Read by the fabric side only after the write pointer shows the entry.
  assign issue_entry = {entry_plane[issue_index], entry_line[issue_index]};
  assign fill_plane  = entry_plane[fill_index];
  assign fill_slot   = entry_slot[fill_index];

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [5:0] completed_sync;
  logic [5:0] completed_binary;
  logic [5:0] alloc_next;
  logic [5:0] completed_next;
  logic [5:0] distance;

  ktex_sync #(.WIDTH(6)) u_completed_sync (
    .clk (clk_core),
    .d   (completed_gray),
    .q   (completed_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      completed_binary[bit_index] = ^(completed_sync >> bit_index);
    end
  end

  // Zero and match checks of the reset handshake. The restart value is the Gray
  // code of the count copy.
  assign completed_zero    = completed_sync == '0;
  assign completed_settled = completed_sync == restart_gray;

  assign alloc_next = alloc_pointer + 6'(alloc_valid);

  always_comb begin
    completed_next = completed;
    if (pointer_zero) begin
      completed_next = '0;
    end else if (completed_track) begin
      completed_next = completed_binary;
    end
  end

  // This cycle's allocation arrives late and picks between two precomputed flags.
  // Completions count a cycle late here, which only delays a freed entry.
  assign distance = alloc_pointer - completed;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      alloc_pointer <= '0;
      write_pointer <= '0;
      full          <= 1'b0;
    end else begin
      alloc_pointer <= alloc_next;
      write_pointer <= write_pointer + 6'(line_valid);
      full          <= alloc_valid ? (distance == 6'(ENTRIES - 1)) : (distance == 6'(ENTRIES));
    end
  end

  // Outgoing values hold from the first edge of a core reset until the fabric
  // side acknowledges it.
  always_ff @(posedge clk_core) begin
    completed    <= completed_next;
    restart_gray <= completed_next ^ (completed_next >> 1);
    if (pointer_zero) begin
      write_gray <= '0;
    end else if (!pointer_hold) begin
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

endmodule
