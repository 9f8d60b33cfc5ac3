// ============================================================================
// ktex_domain_handshake.sv : reset status and acknowledgements of both domains
// ============================================================================

module ktex_domain_handshake (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fabric,
  input  logic rst_fabric_n,

  // Core side
  input  logic completed_zero,
  input  logic completed_settled,
  output logic core_running,
  output logic core_status,
  output logic core_ack,
  output logic fabric_status_seen,
  output logic fabric_ack_seen,
  output logic pointer_hold,
  output logic pointer_zero,
  output logic completed_track,

  // Fabric side
  input  logic write_zero,
  output logic fabric_status,
  output logic fabric_active,
  output logic core_status_seen,
  output logic core_ack_seen,
  output logic issue_enable,
  output logic core_reset_seen,
  output logic count_hold,
  output logic restart_load,
  output logic count_clear
);

  typedef enum logic [1:0] {
    CORE_FREEZE  = 2'd0,
    CORE_CLEARED = 2'd1,
    CORE_RELEASE = 2'd2,
    CORE_RUNNING = 2'd3
  } core_state_t;

  typedef enum logic [1:0] {
    FABRIC_FREEZE = 2'd0,
    FABRIC_LOADED = 2'd1,
    FABRIC_RESUME = 2'd2,
    FABRIC_RUN    = 2'd3
  } fabric_state_t;

  logic fabric_ack;

  ktex_sync #(.WIDTH(2)) u_to_fabric (
    .clk (clk_fabric),
    .d   ({core_status, core_ack}),
    .q   ({core_status_seen, core_ack_seen})
  );

  ktex_sync #(.WIDTH(2)) u_to_core (
    .clk (clk_core),
    .d   ({fabric_status, fabric_ack}),
    .q   ({fabric_status_seen, fabric_ack_seen})
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  core_state_t core_state;
  core_state_t core_next;
  logic        pointer_clear;
  logic [2:0]  ack_delay;

  // A fabric side in its own reset restarts from the cleared count, so only a
  // running fabric side must show its count at zero first.
  assign pointer_clear = (core_state == CORE_FREEZE) && fabric_ack_seen &&
                         (completed_zero || fabric_status_seen);

  // Cleared pointers stay cleared through the reset only while the fabric side
  // acknowledges it. Without the acknowledge the state came from power-on and
  // the handshake starts again. The reset rule is pointer_clear or a held
  // CORE_CLEARED, written on the state bits so that a netlist which powers up
  // unknown settles in four-state simulation. A choice on the low bit alone
  // would stay unknown through the whole reset.
  always_comb begin
    core_next = core_state;
    if (!rst_core_n) begin
      if (fabric_ack_seen && !core_state[1] && (completed_zero || fabric_status_seen || core_state[0])) begin
        core_next = CORE_CLEARED;
      end else begin
        core_next = CORE_FREEZE;
      end
    end else begin
      case (core_state)
        CORE_FREEZE:  if (pointer_clear)    core_next = CORE_CLEARED;
        CORE_CLEARED:                       core_next = CORE_RELEASE;
        CORE_RELEASE: if (!fabric_ack_seen) core_next = CORE_RUNNING;
        CORE_RUNNING:                       core_next = CORE_RUNNING;
      endcase
    end
  end

  assign pointer_hold    = core_next == CORE_FREEZE;
  assign pointer_zero    = core_next == CORE_CLEARED;
  assign completed_track = (core_state == CORE_RUNNING) && rst_core_n && !fabric_status_seen && !core_ack;

  always_ff @(posedge clk_core) begin
    core_state   <= core_next;
    core_status  <= (core_next == CORE_FREEZE) || (core_next == CORE_CLEARED);
    core_running <= core_next == CORE_RUNNING;
  end

  // Acknowledge of a fabric reset. The count copy stops when the status
  // arrives, and the acknowledge rises four cycles after its last change, once
  // the restart value has settled in the fabric synchronizers. It falls once
  // the fabric count has come back equal to the copy. The delay is a shift
  // register of ones rather than a count, so that it also fills from an
  // unknown power-on value.
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_FREEZE) begin
      ack_delay <= '0;
      core_ack  <= 1'b0;
    end else if (fabric_status_seen) begin
      ack_delay <= {ack_delay[1:0], 1'b1};
      core_ack  <= core_ack || ack_delay[2];
    end else begin
      ack_delay <= '0;
      core_ack  <= core_ack && !completed_settled;
    end
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  fabric_state_t fabric_state;
  fabric_state_t fabric_next;

  // Loaded pointers likewise stay loaded through the reset only while the core
  // side acknowledges it.
  always_comb begin
    fabric_next = fabric_state;
    if (!rst_fabric_n) begin
      if (core_ack_seen && !fabric_state[1]) begin
        fabric_next = FABRIC_LOADED;
      end else begin
        fabric_next = FABRIC_FREEZE;
      end
    end else begin
      case (fabric_state)
        FABRIC_FREEZE: if (core_ack_seen)  fabric_next = FABRIC_LOADED;
        FABRIC_LOADED:                     fabric_next = FABRIC_RESUME;
        FABRIC_RESUME: if (!core_ack_seen) fabric_next = FABRIC_RUN;
        FABRIC_RUN:                        fabric_next = FABRIC_RUN;
      endcase
    end
  end

  assign count_hold   = fabric_next == FABRIC_FREEZE;
  assign restart_load = fabric_next == FABRIC_LOADED;

  always_ff @(posedge clk_fabric) begin
    fabric_state  <= fabric_next;
    fabric_status <= (fabric_next == FABRIC_FREEZE) || (fabric_next == FABRIC_LOADED);
    fabric_active <= fabric_next == FABRIC_RUN;
  end

  // Acknowledge of a core reset, kept through a fabric reset. It falls once the
  // core status is low and the cleared write pointer has arrived.
  always_ff @(posedge clk_fabric) begin
    fabric_ack <= core_status_seen || (fabric_ack && !write_zero);
  end

  assign core_reset_seen = core_status_seen && !fabric_ack;
  assign issue_enable    = fabric_active && !fabric_ack && !core_status_seen;

  // The fabric pointers clear in every cycle of a core reset, up to the fall
  // of the acknowledge, but never while the fabric status is shown. A fabric
  // side that leaves its own reset just as the core enters one still holds the
  // restart point from before the core reset, and is cleared once it resumes.
  assign count_clear = (core_status_seen || fabric_ack) && !fabric_status && !count_hold;

endmodule
