// ============================================================================
// ktex_domain_handshake.sv : reset status and acknowledgements of both domains
// ============================================================================

module ktex_domain_handshake (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fabric,
  input  logic rst_fabric_n,

  // Core side
  output logic core_running,
  output logic pointer_hold,
  output logic pointer_clear,
  output logic completed_track,

  // Fabric side
  output logic fabric_active,
  output logic issue_enable,
  output logic core_reset_seen,
  output logic restart_load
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
    FABRIC_RUN    = 2'd2
  } fabric_state_t;

  // Crossing flags
  logic core_status;
  logic core_ack;
  logic fabric_status;
  logic fabric_ack;

  logic core_status_sync;
  logic core_ack_sync;
  logic fabric_status_sync;
  logic fabric_ack_sync;

  ktex_sync #(.WIDTH(2)) u_to_fabric (
    .clk (clk_fabric),
    .d   ({core_status, core_ack}),
    .q   ({core_status_sync, core_ack_sync})
  );

  ktex_sync #(.WIDTH(2)) u_to_core (
    .clk (clk_core),
    .d   ({fabric_status, fabric_ack}),
    .q   ({fabric_status_sync, fabric_ack_sync})
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  core_state_t core_state;
  core_state_t core_next;
  logic        fabric_ack_low_seen;
  logic [1:0]  ack_delay;

  // Only an acknowledgement raised after this reset began may clear the pointers.
  assign pointer_clear   = (core_state == CORE_FREEZE) && fabric_ack_low_seen && fabric_ack_sync;
  assign pointer_hold    = core_state == CORE_FREEZE;
  assign completed_track = (core_state == CORE_RUNNING) && !fabric_status_sync;

  always_comb begin
    core_next = core_state;
    if (!rst_core_n) begin
      if (core_state == CORE_CLEARED) begin
        core_next = CORE_CLEARED;
      end else if (pointer_clear) begin
        core_next = CORE_CLEARED;
      end else begin
        core_next = CORE_FREEZE;
      end
    end else begin
      case (core_state)
        CORE_FREEZE:  if (pointer_clear)    core_next = CORE_CLEARED;
        CORE_CLEARED:                       core_next = CORE_RELEASE;
        CORE_RELEASE: if (!fabric_ack_sync) core_next = CORE_RUNNING;
        default:                            core_next = core_state;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    core_state   <= core_next;
    core_status  <= (core_next == CORE_FREEZE) || (core_next == CORE_CLEARED);
    core_running <= core_next == CORE_RUNNING;

    if (core_state == CORE_FREEZE) begin
      fabric_ack_low_seen <= fabric_ack_low_seen || !fabric_ack_sync;
    end else if (core_state == CORE_RELEASE) begin
      fabric_ack_low_seen <= !fabric_ack_sync;
    end else begin
      fabric_ack_low_seen <= 1'b1;
    end

    // A fabric reset is acknowledged once the completed pointer has stood still for
    // three cycles, so that the restart value has settled at the fabric synchronizer.
    if ((core_state == CORE_CLEARED) || (core_state == CORE_RELEASE) || (core_state == CORE_RUNNING)) begin
      if (!fabric_status_sync) begin
        ack_delay <= '0;
      end else if (ack_delay != 2'd3) begin
        ack_delay <= ack_delay + 1'b1;
      end
      core_ack <= fabric_status_sync && (ack_delay == 2'd3);
    end else begin
      ack_delay <= '0;
      core_ack  <= 1'b0;
    end
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  fabric_state_t fabric_state;
  fabric_state_t fabric_next;
  logic          core_ack_low_seen;

  assign restart_load = (fabric_state == FABRIC_FREEZE) && core_ack_low_seen && core_ack_sync;

  always_comb begin
    fabric_next = fabric_state;
    if (!rst_fabric_n) begin
      if (fabric_state == FABRIC_LOADED) begin
        fabric_next = FABRIC_LOADED;
      end else if (restart_load) begin
        fabric_next = FABRIC_LOADED;
      end else begin
        fabric_next = FABRIC_FREEZE;
      end
    end else begin
      case (fabric_state)
        FABRIC_FREEZE: if (restart_load) fabric_next = FABRIC_LOADED;
        FABRIC_LOADED:                   fabric_next = FABRIC_RUN;
        default:                         fabric_next = fabric_state;
      endcase
    end
  end

  always_ff @(posedge clk_fabric) begin
    fabric_state  <= fabric_next;
    fabric_status <= fabric_next != FABRIC_RUN;
    fabric_active <= fabric_next == FABRIC_RUN;

    // The acknowledgement follows the core status in every fabric state.
    fabric_ack <= core_status_sync;

    if (fabric_state == FABRIC_FREEZE) begin
      core_ack_low_seen <= core_ack_low_seen || !core_ack_sync;
    end else if (fabric_state == FABRIC_RUN) begin
      core_ack_low_seen <= !core_ack_sync;
    end else begin
      core_ack_low_seen <= 1'b1;
    end
  end

  assign core_reset_seen = core_status_sync && !fabric_ack;
  assign issue_enable    = fabric_active && !fabric_ack && !core_status_sync;

endmodule
