// ============================================================================
// ktex_fill_writer.sv : miss issue and fill beats on the fabric side
// ============================================================================

module ktex_fill_writer
  import ktex_pkg::*;
(
  input  logic                         clk_fabric,
  input  logic                         rst_fabric_n,

  // Reset handshake
  input  logic                         active,
  input  logic                         issue_enable,
  input  logic                         core_reset_seen,
  input  logic                         restart_load,

  // Crossing to and from the core side
  input  logic [5:0]                   write_gray,
  input  logic [5:0]                   restart_gray,
  output logic [5:0]                   completed_gray,

  // Miss entries held on the core side
  output logic [3:0]                   issue_index,
  input  logic [MISS_WIDTH-1:0]        issue_entry,
  output logic [3:0]                   fill_index,
  input  logic                         fill_plane,
  input  logic [SLOT_WIDTH-1:0]        fill_slot,

  // Pipe ports
  input  logic                         pfill_valid,
  output logic                         pmiss_valid,
  input  logic                         pmiss_ready,
  output logic [MISS_WIDTH-1:0]        pmiss_data,

  // Texel RAM writes
  output logic [1:0]                   write_enable,
  output logic [BANK_ADDR_WIDTH-1:0]   write_address
);

  logic [5:0] issue_pointer;
  logic [5:0] fill_pointer;
  logic [5:0] drop_count;
  logic       beat;
  logic       orphan;

  // ==========================================================================
  // Pointers from the core side
  // ==========================================================================

  logic [5:0] write_sync;
  logic [5:0] restart_sync;
  logic [5:0] write_pointer;
  logic [5:0] restart_pointer;

  ktex_sync #(.WIDTH(6)) u_write_sync (
    .clk (clk_fabric),
    .d   (write_gray),
    .q   (write_sync)
  );

  ktex_sync #(.WIDTH(6)) u_restart_sync (
    .clk (clk_fabric),
    .d   (restart_gray),
    .q   (restart_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_pointer[bit_index]   = ^(write_sync >> bit_index);
      restart_pointer[bit_index] = ^(restart_sync >> bit_index);
    end
  end

  // ==========================================================================
  // Fill beats
  // ==========================================================================

  logic outstanding;
  logic dropping;
  logic beat_taken;
  logic line_done;

  assign issue_index = issue_pointer[3:0];
  assign fill_index  = fill_pointer[3:0];

  assign outstanding = fill_pointer != issue_pointer;
  assign dropping    = drop_count != '0;

  // A beat with no miss outstanding is taken and dropped, and is not counted.
  assign beat_taken = active && pfill_valid && (dropping || outstanding);
  assign line_done  = beat_taken && beat;

  assign write_enable[0] = active && pfill_valid && !dropping && outstanding && !fill_plane;
  assign write_enable[1] = active && pfill_valid && !dropping && outstanding &&  fill_plane;
  assign write_address   = {fill_slot, beat};

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [5:0] issue_next;
  logic [5:0] fill_next;
  logic [5:0] drop_next;
  logic       orphan_next;
  logic       miss_valid_next;
  logic       miss_load;

  assign miss_load = issue_enable && !pmiss_valid && (issue_pointer != write_pointer);

  always_comb begin
    issue_next      = issue_pointer;
    fill_next       = fill_pointer;
    drop_next       = drop_count;
    orphan_next     = orphan;
    miss_valid_next = pmiss_valid;

    if (line_done) begin
      if (dropping) begin
        drop_next = drop_count - 1'b1;
      end else begin
        fill_next = fill_pointer + 1'b1;
      end
    end

    // A miss taken after a core reset belongs to the old pointers.
    if (pmiss_valid && pmiss_ready) begin
      miss_valid_next = 1'b0;
      if (orphan) begin
        orphan_next = 1'b0;
      end else begin
        issue_next = issue_pointer + 1'b1;
      end
    end

    if (miss_load) begin
      miss_valid_next = 1'b1;
    end

    // Core reset: fills of every issued miss, and of the one on the port, are dropped.
    // A miss on the port counts once, whether or not it is taken this cycle. Before the
    // fabric side has loaded its pointers it has nothing in flight.
    if (core_reset_seen) begin
      if (active) begin
        drop_next = drop_count + (issue_pointer - fill_pointer) + 6'(pmiss_valid && !orphan) - 6'(line_done);
      end
      orphan_next = miss_valid_next;
      issue_next  = '0;
      fill_next   = '0;
    end

    if (restart_load) begin
      issue_next = restart_pointer;
      fill_next  = restart_pointer;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Pointers hold through a fabric reset until the core side has let go of them.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      if (restart_load) begin
        issue_pointer  <= restart_pointer;
        fill_pointer   <= restart_pointer;
        completed_gray <= restart_pointer ^ (restart_pointer >> 1);
      end else if (core_reset_seen) begin
        issue_pointer  <= '0;
        fill_pointer   <= '0;
        completed_gray <= '0;
      end
    end else begin
      issue_pointer  <= issue_next;
      fill_pointer   <= fill_next;
      completed_gray <= fill_next ^ (fill_next >> 1);
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      drop_count  <= '0;
      beat        <= 1'b0;
      orphan      <= 1'b0;
      pmiss_valid <= 1'b0;
    end else begin
      drop_count  <= drop_next;
      orphan      <= orphan_next;
      pmiss_valid <= miss_valid_next;
      if (beat_taken) begin
        beat <= !beat;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (miss_load) begin
      pmiss_data <= issue_entry;
    end
  end

endmodule
