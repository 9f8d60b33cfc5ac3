// ============================================================================
// ktex_tag_array.sv : tags, valid bits and readers of one plane
// ============================================================================

module ktex_tag_array
  import ktex_pkg::*;
#(
  parameter int TAG_WIDTH   = 20,
  parameter int ENTRY_WIDTH = 3
) (
  input  logic                                                  clk_core,
  input  logic                                                  rst_core_n,

  // Lookups, indexed by tag bank then pixel
  input  logic [3:0][PIXELS_PER_PIPE-1:0][3:0]                  look_index,
  output logic [3:0][PIXELS_PER_PIPE-1:0]                       look_valid,
  output logic [3:0][PIXELS_PER_PIPE-1:0][TAG_WIDTH-1:0]        look_tag,

  // Free slots among those that the held pass wants
  input  logic [3:0][3:0]                                       idle_index,
  output logic [3:0]                                            idle,

  // Allocation of one slot, in the tag bank of alloc_bank, from registers but
  // for the enable and the bank
  input  logic                                                  alloc_enable,
  input  logic [3:0]                                            alloc_bank,
  input  logic [3:0][3:0]                                       alloc_index,
  input  logic [3:0][TAG_WIDTH-1:0]                             alloc_tag,

  // Stale marking of one context
  input  logic                                                  invalidate,
  input  logic [1:0]                                            invalidate_context,

  // Slots read by a pass entering the wait queue
  input  logic                                                  take_enable,
  input  logic [3:0]                                            take_used,
  input  logic [3:0][3:0]                                       take_index,
  input  logic [ENTRY_WIDTH-1:0]                                take_entry,

  // Queue entry that has read its words
  input  logic                                                  release_enable,
  input  logic [ENTRY_WIDTH-1:0]                                release_entry
);

  logic [SLOTS-1:0]       valid;
  logic [TAG_WIDTH-1:0]   tag    [SLOTS];
  logic [SLOTS-1:0]       busy;
  logic [ENTRY_WIDTH-1:0] reader [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int TAG_BANK = slot % 4;
    localparam int INDEX    = slot / 4;

    logic take;
    logic write;
    logic stale;

    assign take  = take_enable && take_used[TAG_BANK] && (take_index[TAG_BANK] == 4'(INDEX));
    assign write = alloc_enable && alloc_bank[TAG_BANK] && (alloc_index[TAG_BANK] == 4'(INDEX));
    assign stale = invalidate && (tag[slot][TAG_WIDTH-1 -: 2] == invalidate_context);

    // Passes leave the queue in order. A slot is free once its last reader has read.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        busy[slot] <= 1'b0;
      end else if (take) begin
        busy[slot] <= 1'b1;
      end else if (release_enable && (reader[slot] == release_entry)) begin
        busy[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (take) begin
        reader[slot] <= take_entry;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        valid[slot] <= 1'b0;
      end else if (write) begin
        valid[slot] <= 1'b1;
      end else if (stale) begin
        valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (write) begin
        tag[slot] <= alloc_tag[TAG_BANK];
      end
    end
  end

  // Lookup ports
  for (genvar tag_bank = 0; tag_bank < 4; tag_bank++) begin : g_look
    for (genvar pixel = 0; pixel < PIXELS_PER_PIPE; pixel++) begin : g_pixel
      logic [SLOT_WIDTH-1:0] slot;

      assign slot                        = {look_index[tag_bank][pixel], 2'(tag_bank)};
      assign look_valid[tag_bank][pixel] = valid[slot];
      assign look_tag[tag_bank][pixel]   = tag[slot];
    end

    assign idle[tag_bank] = !busy[{idle_index[tag_bank], 2'(tag_bank)}];
  end

endmodule
