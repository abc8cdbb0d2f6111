// Rate switch control

module tpb_rate_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic rate_peer,
  input  logic running_hi,
  input  logic running_lo,
  input  logic egress_busy,
  input  logic stage_busy,
  input  logic sweep_busy,
  input  logic config_loaded,
  input  logic tick_shift_taken,
  input  logic intake_hold,
  output logic core_select,
  output logic rate_ack,
  output logic ports_open,
  output logic ports_open_ingress,
  output logic ports_open_stage_in,
  output logic switching
);

  typedef enum logic [2:0] {
    STATE_SETTLE,
    STATE_CONFIRM,
    STATE_OPEN,
    STATE_DRAIN,
    STATE_GRANT
  } state_t;

  state_t state;
  state_t state_next;
  logic rate_sel_sync;
  logic rate_peer_sync;
  logic granted_running;
  logic peer_match;
  logic ports_quiet;
  logic [1:0] quiet_count;
  logic schedule_loaded;
  logic schedule_loaded_next;
  logic ports_ready;
  logic intake_ready;

  // Synchronize the rate pins
  tpb_sync u_rate_sel_sync (
    .clk(clk),
    .data_in(rate_sel),
    .data_out(rate_sel_sync)
  );

  tpb_sync u_rate_peer_sync (
    .clk(clk),
    .data_in(rate_peer),
    .data_out(rate_peer_sync)
  );

  assign granted_running = core_select ? running_hi & ~running_lo : running_lo & ~running_hi;
  assign peer_match = rate_peer_sync == rate_ack;
  assign ports_quiet = ~egress_busy & ~stage_busy;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_SETTLE: begin
        if (granted_running) begin
          state_next = STATE_CONFIRM;
        end
      end
      // Finish the handshake before another switch
      // A partner that has not yet confirmed the last rate_ack may still
      // change its clock, so its rate_peer would not show the rate it runs at.
      STATE_CONFIRM: begin
        if (peer_match && rate_sel_sync != core_select) begin
          state_next = STATE_DRAIN;
        end else if (peer_match) begin
          state_next = STATE_OPEN;
        end
      end
      STATE_OPEN: begin
        if (rate_sel_sync != core_select) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (ports_quiet && quiet_count == 2'd2) begin
          state_next = STATE_GRANT;
        end
      end
      STATE_GRANT: begin
        if (granted_running) begin
          state_next = STATE_CONFIRM;
        end
      end
      default: begin
        state_next = STATE_SETTLE;
      end
    endcase
  end

  // Step the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_SETTLE;
    end else begin
      state <= state_next;
    end
  end

  // Count quiet cycles once the ports are closed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 2'd0;
    end else if (state != STATE_DRAIN || !ports_quiet) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != 2'd2) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // Grant the new select with the ports quiet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_select <= rate_sel_sync;
    end else if (state == STATE_DRAIN && state_next == STATE_GRANT) begin
      core_select <= rate_sel_sync;
    end
  end

  // Report the rate once the core runs on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_ack <= running_hi;
    end else if (state == STATE_SETTLE) begin
      rate_ack <= running_hi;
    end else if (state == STATE_GRANT && granted_running) begin
      rate_ack <= core_select;
    end
  end

  // Hold the ports after a reset until the scheduler runs on the reload
  // The scheduler takes a reloaded TICK_SHIFT only through a realignment,
  // which waits while a request is raised. Opening on config_loaded alone let
  // the first request go out in the old numbering. Later TICK_SHIFT writes
  // find the flag set, and only the intake and the staging read close for them.
  assign schedule_loaded_next = schedule_loaded || (config_loaded && tick_shift_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_loaded <= 1'b0;
    end else begin
      schedule_loaded <= schedule_loaded_next;
    end
  end

  // Open the ports only at the partners' rate
  // Every copy carries keep. With keep on one alone, synthesis merged the
  // other into it, and the stage-in copy drove every port.
  assign ports_ready = state_next == STATE_OPEN && peer_match && !sweep_busy && schedule_loaded_next;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= ports_ready;
    end
  end

  // Close the intake and the staging read around a TIMING write
  // They close while the write waits for the idle test and stay closed until
  // the scheduler runs on the written TICK_SHIFT, so that a packet is never
  // placed on the old tick count and then renumbered. The egress, the staging
  // writes and the requests go on.
  assign intake_ready = ports_ready && tick_shift_taken && !intake_hold;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open_ingress <= 1'b0;
    end else begin
      ports_open_ingress <= intake_ready;
    end
  end

  // Keep a copy for the stage-in engine
  // The copy drives stg_rd_ready through one gate, away from the fan-out of the
  // other units.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open_stage_in <= 1'b0;
    end else begin
      ports_open_stage_in <= intake_ready;
    end
  end

  assign switching = state == STATE_DRAIN || state == STATE_GRANT || state == STATE_CONFIRM;

endmodule
