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
  input  logic                         count_hold,
  input  logic                         restart_load,
  input  logic                         count_clear,
  output logic                         write_zero,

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

  // Lines still to drop after core resets. The top level's order queue holds
  // 16 lines for each of the six pipes and one pipe may fill all of it, with
  // one more miss waiting on the port.
  localparam int DROP_WIDTH = $clog2(PIPES * 16 + 2);

  logic [5:0]            read_pointer;
  logic [5:0]            issue_pointer;
  logic [5:0]            fill_pointer;
  logic [DROP_WIDTH-1:0] drop_count;
  logic                  beat;
  logic                  orphan;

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

  assign write_zero = write_sync == '0;

  // ==========================================================================
  // Fill beats
  // ==========================================================================

  logic outstanding;
  logic dropping;
  logic beat_taken;
  logic line_done;
  logic fill_done;

  assign issue_index = read_pointer[3:0];
  assign fill_index  = fill_pointer[3:0];

  assign outstanding = fill_pointer != issue_pointer;
  assign dropping    = drop_count != '0;

  // A beat with no miss outstanding is taken and dropped, and is not counted.
  assign beat_taken = active && pfill_valid && (dropping || outstanding);
  assign line_done  = beat_taken && beat;
  assign fill_done  = line_done && !dropping;

  assign write_enable[0] = active && pfill_valid && !dropping && outstanding && !fill_plane;
  assign write_enable[1] = active && pfill_valid && !dropping && outstanding &&  fill_plane;
  assign write_address   = {fill_slot, beat};

  // ==========================================================================
  // Miss output
  // ==========================================================================

  // The port register loads when it is empty or taken. pmiss_ready meets one
  // gate before the load enable, and the entry comes from registers.
  logic entry_ready;
  logic empty_load;
  logic miss_take;
  logic miss_load;

  assign entry_ready = issue_enable && (read_pointer != write_pointer);
  assign empty_load  = entry_ready && !pmiss_valid;
  assign miss_take   = pmiss_valid && pmiss_ready;
  assign miss_load   = empty_load || (entry_ready && pmiss_ready);

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Late inputs only enable registers or pick between values formed from
  // registers.
  logic                  core_drop;
  logic [5:0]            in_flight;
  logic [5:0]            read_step;
  logic [5:0]            issue_step;
  logic [5:0]            fill_step;
  logic [DROP_WIDTH-1:0] drop_less;
  logic [DROP_WIDTH-1:0] drop_reset;
  logic [DROP_WIDTH-1:0] drop_reset_less;

  assign read_step  = read_pointer + 1'b1;
  assign issue_step = issue_pointer + 1'b1;
  assign fill_step  = fill_pointer + 1'b1;

  // Core reset: fills of every miss loaded since the last one, taken or still
  // on the port, are dropped. Before the fabric side runs it has none in flight.
  assign core_drop       = core_reset_seen && active;
  assign in_flight       = read_pointer - fill_pointer;
  assign drop_less       = drop_count - 1'b1;
  assign drop_reset      = drop_count + DROP_WIDTH'(in_flight);
  assign drop_reset_less = drop_reset - 1'b1;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Pointers hold through a fabric reset until the core side acknowledges it,
  // and then take the core's count as the restart point. A core reset clears
  // them, and a miss left on the port is sent but not counted. No step can
  // coincide with a restart, so each step comes first and alone meets the
  // late inputs.
  logic clear;
  logic take_counted;
  logic fill_counted;

  assign clear        = count_clear;
  assign take_counted = miss_take && !orphan && !core_reset_seen && !count_hold;
  assign fill_counted = fill_done && !core_reset_seen && !count_hold;

  always_ff @(posedge clk_fabric) begin
    if (miss_load && !count_hold) begin
      read_pointer <= read_step;
    end else if (restart_load) begin
      read_pointer <= restart_pointer;
    end else if (clear) begin
      read_pointer <= '0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (take_counted) begin
      issue_pointer <= issue_step;
    end else if (restart_load) begin
      issue_pointer <= restart_pointer;
    end else if (clear) begin
      issue_pointer <= '0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fill_counted) begin
      fill_pointer   <= fill_step;
      completed_gray <= fill_step ^ (fill_step >> 1);
    end else if (restart_load) begin
      fill_pointer   <= restart_pointer;
      completed_gray <= restart_sync;
    end else if (clear) begin
      fill_pointer   <= '0;
      completed_gray <= '0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      drop_count <= '0;
    end else if (core_drop) begin
      drop_count <= line_done ? drop_reset_less : drop_reset;
    end else if (line_done && dropping) begin
      drop_count <= drop_less;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      beat        <= 1'b0;
      orphan      <= 1'b0;
      pmiss_valid <= 1'b0;
    end else begin
      if (beat_taken) begin
        beat <= !beat;
      end
      if (core_reset_seen) begin
        orphan <= pmiss_valid && !pmiss_ready;
      end else if (miss_take) begin
        orphan <= 1'b0;
      end
      pmiss_valid <= miss_load || (pmiss_valid && !pmiss_ready);
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (miss_load) begin
      pmiss_data <= issue_entry;
    end
  end

endmodule
