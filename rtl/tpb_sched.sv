// Release scheduler

module tpb_sched
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] cfg_tick_shift,
  input  logic ports_open,

  // Time base, with a registered copy for each consumer
  output logic [TIME_BITS-1:0] now,
  output logic [TIME_BITS-1:0] now_ingress,
  output logic [TIME_BITS-1:0] now_enqueue,
  output logic [TIME_BITS-1:0] now_stage_out,
  output logic [TIME_BITS-1:0] now_registers,
  output logic [TIME_BITS-1:0] current_tick,
  output logic [TIME_BITS-1:0] service_tick,
  output logic [EPOCH_BITS-1:0] service_epoch,

  // Calendar
  output logic [SLOT_BITS-1:0] service_slot,
  output logic [SLOT_BITS-1:0] ahead_slot,
  output logic [SLOT_BITS-1:0] jump_slot,
  output logic service_move,
  output logic service_jump,
  input  logic service_nonempty,
  input  desc_ptr_t service_tail,
  input  logic next_nonempty,
  output logic [SLOT_BITS-1:0] calendar_read_slot,
  input  desc_ptr_t calendar_read_head,
  input  logic head_write_valid,
  input  logic [SLOT_BITS-1:0] head_write_slot,
  input  desc_ptr_t head_write_head,
  output logic close_valid,
  output logic [SLOT_BITS-1:0] close_slot,

  // Enqueue unit
  input  logic append_to_service,
  input  logic append_valid,
  input  logic [SLOT_BITS-1:0] append_slot,
  input  logic issue_ahead,
  input  logic [SLOT_BITS-1:0] issue_slot,
  output logic [SLOT_BITS-4:0] lookahead_index,
  input  logic [7:0] lookahead_group,
  output logic walk_free_valid,
  output desc_ptr_t walk_free_ptr,
  output logic close_free_valid,
  output desc_ptr_t close_free_ptr,

  // Descriptor read port 1
  output logic read1_valid,
  output desc_ptr_t read1_ptr,
  input  logic [DESC_WORD_BITS-1:0] read1_data,

  // Due copies to the egress
  output logic due_valid,
  input  logic due_ready,
  output cell_t due_head,
  output logic [3:0] due_copies,
  output logic due_discard,

  // Epoch requests
  output logic stg_rq_valid,
  input  logic stg_rq_ready,
  output logic [EPOCH_BITS-1:0] stg_rq_epoch,
  input  logic [1:0] burst_open,
  input  logic [1:0][EPOCH_BITS-1:0] burst_epoch
);

  localparam int DUE_DEPTH = 4;

  localparam int HALF_BITS = TIME_BITS / 2;

  logic [HALF_BITS-1:0] now_low_q;
  logic [HALF_BITS-1:0] now_high_q;
  logic [TIME_BITS-1:0] now_q;
  logic [TIME_BITS-1:0] now_ingress_q;
  logic [TIME_BITS-1:0] now_enqueue_q;
  logic [TIME_BITS-1:0] now_stage_out_q;
  logic [TIME_BITS-1:0] now_registers_q;
  logic [TIME_BITS-1:0] service_tick_copy_q;
  logic [HALF_BITS-1:0] tick_low_q;
  logic [HALF_BITS-1:0] tick_high_q;
  logic [TIME_BITS-1:0] tick_q;
  logic [TIME_BITS-1:0] service_tick_q;
  logic [TIME_BITS-1:0] service_tick_next;
  logic [TIME_BITS-1:0] service_tick_ahead_q;
  logic [1:0] tick_shift_q;
  logic [2:0] tick_mask;
  logic tick_step;
  logic realign;
  logic realign_ready;
  logic [1:0] realign_shift_q;
  logic [1:0] realign_shift_early_q;
  logic [TIME_BITS-1:0] realign_base_q;
  logic [TIME_BITS-1:0] realign_tick_q;
  logic [TIME_BITS-1:0] realign_ahead_q;
  logic [EPOCH_BITS-1:0] realign_request_q;
  logic tick_ended;

  desc_ptr_t cur_q;
  logic cur_valid_q;
  logic flight_q;
  desc_ptr_t flight_ptr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  near_desc_t flight_desc;
  /* verilator lint_on UNUSEDSIGNAL */

  logic previous_write_valid_q;
  logic [SLOT_BITS-1:0] previous_write_slot_q;
  desc_ptr_t previous_write_head_q;
  desc_ptr_t next_head;
  desc_ptr_t ahead_head;
  desc_ptr_t jump_head;

  desc_ptr_t walk_ptr;
  logic walk_valid;
  logic at_tail;
  logic close;
  logic credit;
  logic read_continue;
  logic read_next_slot;

  logic [TIME_BITS-1:0] lookahead_q;
  logic [TIME_BITS-1:0] lookahead_read_q;
  logic lookahead_read_valid_q;
  logic lookahead_back_q;
  logic read_lookahead;
  logic read_lookahead_closing;
  logic [SLOT_BITS:0] jump_distance;
  logic [SLOT_BITS:0] lookahead_read_gap_q;
  logic [SLOT_BITS-1:0] issue_distance;
  logic issue_blocks;
  logic jump;
  logic [TIME_BITS-1:0] target_tick;
  logic [2:0] lookahead_offset;
  logic [3:0] lookahead_run;
  logic lookahead_stop;
  logic [TIME_BITS-1:0] service_lag_q;
  logic [TIME_BITS-1:0] service_lag_next;
  logic [TIME_BITS-1:0] lag_to_ahead;
  logic [TIME_BITS-1:0] lag_to_jump;
  logic lag_small;
  logic [SLOT_BITS+1:0] tick_room;
  logic [SLOT_BITS-1:0] lookahead_distance_q;
  logic [SLOT_BITS-1:0] lookahead_distance_next;
  logic [SLOT_BITS-1:0] kept_distance;
  logic [3:0] lookahead_step;
  logic [TIME_BITS-1:0] lookahead_advanced;
  logic [SLOT_BITS:0] advanced_low;
  logic [TIME_BITS-1:SLOT_BITS] lookahead_high_next;
  logic [TIME_BITS-1:SLOT_BITS] service_high_next;
  logic [TIME_BITS-1:0] lookahead_appended;
  logic [SLOT_BITS:0] advanced_gap;
  logic [SLOT_BITS-1:0] append_distance;
  logic lookahead_clamp;
  logic [TIME_BITS-1:0] lookahead_kept;
  logic [TIME_BITS-1:0] lookahead_next;

  cell_t due_head_q [DUE_DEPTH];
  logic [3:0] due_copies_q [DUE_DEPTH];
  logic [DUE_DEPTH-1:0] due_discard_q;
  logic [1:0] due_read_q;
  logic [1:0] due_write_q;
  logic [2:0] due_count_q;
  logic due_push;
  logic due_pop;

  logic [EPOCH_BITS-1:0] request_q;
  logic [EPOCH_BITS-1:0] request_ahead_q;
  logic request_valid_q;
  logic [EPOCH_BITS-1:0] request_limit;
  logic [EPOCH_BITS-1:0] request_gap;
  logic request_due;
  logic request_due_q;
  logic request_raise;
  logic request_accept;
  logic request_blocked;

  // Count cycles in two halves
  // Each half adds one on its own, and the upper half steps when the lower one
  // is full, so no carry runs through all 32 bits. The counter keeps its own
  // registers apart from the copies below.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_low_q <= '0;
      now_high_q <= '0;
    end else begin
      now_low_q <= now_low_q + 16'd1;
      if (&now_low_q) begin
        now_high_q <= now_high_q + 16'd1;
      end
    end
  end

  assign now_q = {now_high_q, now_low_q};

  // Give each consumer its own copy of the time base
  // The copies are loaded with the next count, so they equal now in every cycle.
  // Their block carries keep, because synthesis would merge identical registers again.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_ingress_q <= '0;
      now_enqueue_q <= '0;
      now_stage_out_q <= '0;
      now_registers_q <= '0;
    end else begin
      now_ingress_q <= {(&now_low_q) ? now_high_q + 16'd1 : now_high_q, now_low_q + 16'd1};
      now_enqueue_q <= {(&now_low_q) ? now_high_q + 16'd1 : now_high_q, now_low_q + 16'd1};
      now_stage_out_q <= {(&now_low_q) ? now_high_q + 16'd1 : now_high_q, now_low_q + 16'd1};
      now_registers_q <= {(&now_low_q) ? now_high_q + 16'd1 : now_high_q, now_low_q + 16'd1};
    end
  end

  // Step the tick at each boundary of the count
  always_comb begin
    case (tick_shift_q)
      2'd0: tick_mask = 3'h0;
      2'd1: tick_mask = 3'h1;
      2'd2: tick_mask = 3'h3;
      default: tick_mask = 3'h7;
    endcase
  end

  assign tick_step = &(now_low_q[2:0] | ~tick_mask);

  // Count ticks in two halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_low_q <= '0;
      tick_high_q <= '0;
    end else if (realign) begin
      tick_low_q <= realign_tick_q[HALF_BITS-1:0];
      tick_high_q <= realign_tick_q[TIME_BITS-1:HALF_BITS];
    end else if (tick_step) begin
      tick_low_q <= tick_low_q + 16'd1;
      if (&tick_low_q) begin
        tick_high_q <= tick_high_q + 16'd1;
      end
    end
  end

  assign tick_q = {tick_high_q, tick_low_q};

  // Prepare a realignment two cycles ahead
  // Ticks are numbered from now, so the tick, the slot in service and the
  // next epoch request all move to the new numbering at once. The block is
  // idle, so only an empty slot or a placeholder can stand in service. The
  // new numbers are computed from the count two cycles early, and the
  // decision a cycle early, from a state that no append, read or request
  // could change in between. A close is allowed only onto an empty slot,
  // because at TICK_SHIFT 0 an idle scheduler closes a slot in every cycle.
  always_ff @(posedge clk) begin
    realign_shift_early_q <= cfg_tick_shift;
    realign_base_q <= (now_q + 32'd3) >> cfg_tick_shift;
    realign_shift_q <= realign_shift_early_q;
    realign_tick_q <= realign_base_q;
    realign_ahead_q <= realign_base_q + 32'd1;
    realign_request_q <= realign_base_q[TIME_BITS-1:EPOCH_TICKS_BITS] + 26'd2;
  end

  assign realign_ready = (cfg_tick_shift != tick_shift_q) && (cfg_tick_shift == realign_shift_early_q)
                         && !realign && !service_nonempty && !flight_q && !read1_valid && !(close && next_nonempty)
                         && !append_valid && !request_valid_q && !request_raise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign <= 1'b0;
      tick_shift_q <= TICK_SHIFT_RESET;
    end else begin
      realign <= realign_ready;
      if (realign) begin
        tick_shift_q <= realign_shift_q;
      end
    end
  end

  assign now = now_q;
  assign now_ingress = now_ingress_q;
  assign now_enqueue = now_enqueue_q;
  assign now_stage_out = now_stage_out_q;
  assign now_registers = now_registers_q;
  assign current_tick = tick_q;
  assign service_tick = service_tick_copy_q;
  assign service_epoch = service_tick_q[TIME_BITS-1:EPOCH_TICKS_BITS];
  assign service_slot = service_tick_q[SLOT_BITS-1:0];
  assign tick_ended = tick_q != service_tick_q;

  // Jump over the empty slots that the lookahead has passed
  // The head of the lookahead slot was read in the previous cycle. A copy about
  // to be appended to a skipped slot holds the jump, because that slot would
  // then fill behind the slot in service.
  assign jump_distance = lookahead_read_gap_q;
  assign issue_distance = issue_slot - service_slot;
  assign issue_blocks = issue_ahead && (jump_distance[SLOT_BITS] || (issue_distance < jump_distance[SLOT_BITS-1:0]));
  assign jump = lookahead_read_valid_q && !lookahead_back_q && !issue_blocks;
  assign target_tick = jump ? lookahead_read_q : service_tick_ahead_q;

  // Tell the calendar where the slot in service moves
  // A realignment moves it to the slot held in the lookahead read register.
  assign service_move = close || realign;
  assign service_jump = jump || realign;
  assign ahead_slot = service_tick_ahead_q[SLOT_BITS-1:0];
  assign jump_slot = lookahead_read_q[SLOT_BITS-1:0];

  // Find the head of either slot the walk can move to
  // Each candidate is matched against the head writes on its own, so the late
  // jump decision only selects between the two results.
  always_comb begin
    if (head_write_valid && (head_write_slot == ahead_slot)) begin
      ahead_head = head_write_head;
    end else if (previous_write_valid_q && (previous_write_slot_q == ahead_slot)) begin
      ahead_head = previous_write_head_q;
    end else begin
      ahead_head = calendar_read_head;
    end
  end

  always_comb begin
    if (head_write_valid && (head_write_slot == jump_slot)) begin
      jump_head = head_write_head;
    end else if (previous_write_valid_q && (previous_write_slot_q == jump_slot)) begin
      jump_head = previous_write_head_q;
    end else begin
      jump_head = calendar_read_head;
    end
  end

  assign next_head = jump ? jump_head : ahead_head;

  // Keep the head write the calendar read missed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_write_valid_q <= 1'b0;
    end else begin
      previous_write_valid_q <= head_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_write_slot_q <= head_write_slot;
    previous_write_head_q <= head_write_head;
  end

  // Locate the walk
  assign flight_desc = near_desc_t'(read1_data);

  always_comb begin
    if (flight_q) begin
      walk_ptr = flight_desc.next;
      walk_valid = 1'b1;
    end else if (cur_valid_q) begin
      walk_ptr = cur_q;
      walk_valid = 1'b1;
    end else begin
      // A slot taken empty turns non-empty in the cycle its head is written
      walk_ptr = head_write_head;
      walk_valid = service_nonempty;
    end
  end

  // Decide the walk step
  assign credit = (due_count_q + 3'(flight_q)) < 3'(DUE_DEPTH);
  assign at_tail = !walk_valid || (walk_ptr == service_tail);
  assign close = tick_ended && at_tail && !append_to_service;
  assign read_continue = walk_valid && !at_tail && credit;
  assign read_next_slot = close && next_nonempty && credit;

  // Select the read address by the tail match alone
  // A read at the tail is always the next slot's head, so the late append and
  // tick terms of the close stay off the descriptor walk loop.
  assign read1_valid = read_continue || read_next_slot;
  assign read1_ptr = at_tail ? next_head : walk_ptr;

  // Read the head of the lookahead slot, else of the slot after the target
  // A lookahead that does not reach past the target already names the slot
  // after it, so the late distance compares stay off the read address.
  assign read_lookahead = !realign && (advanced_gap > 9'd1);
  assign read_lookahead_closing = !jump && (advanced_gap > 9'd2);

  always_comb begin
    if (close && jump) begin
      calendar_read_slot = jump_slot + 8'd1;
    end else if (close && (lookahead_distance_q == 8'd1) && (lookahead_step == 4'd0)) begin
      calendar_read_slot = ahead_slot + 8'd1;
    end else if (!close && realign) begin
      calendar_read_slot = ahead_slot;
    end else begin
      calendar_read_slot = lookahead_advanced[SLOT_BITS-1:0];
    end
  end

  // Close the slot in service
  assign close_valid = close;
  assign close_slot = service_slot;
  assign close_free_valid = close && service_nonempty;
  assign close_free_ptr = service_tail;

  // Return each walked descriptor
  assign walk_free_valid = flight_q;
  assign walk_free_ptr = flight_ptr_q;

  // Advance the walk
  always_comb begin
    if (realign) begin
      service_tick_next = realign_tick_q;
    end else if (close) begin
      service_tick_next = target_tick;
    end else begin
      service_tick_next = service_tick_q;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_tick_q <= '0;
      cur_valid_q <= 1'b0;
      flight_q <= 1'b0;
    end else begin
      flight_q <= read1_valid;
      service_tick_q <= service_tick_next;
      if (realign) begin
        cur_valid_q <= 1'b0;
      end else if (close) begin
        cur_valid_q <= next_nonempty && !read_next_slot;
      end else begin
        cur_valid_q <= walk_valid && !read_continue;
      end
    end
  end

  // Keep the lag of the slot in service behind the tick
  // Each candidate is formed from registers, and the close and jump only select.
  assign lag_to_ahead = service_lag_q - 32'd1;
  assign lag_to_jump = tick_q - lookahead_read_q;

  always_comb begin
    if (realign) begin
      service_lag_next = '0;
    end else if (close && jump) begin
      service_lag_next = lag_to_jump + 32'(tick_step);
    end else if (close) begin
      service_lag_next = lag_to_ahead + 32'(tick_step);
    end else begin
      service_lag_next = service_lag_q + 32'(tick_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_lag_q <= '0;
    end else begin
      service_lag_q <= service_lag_next;
    end
  end

  // Keep the tick after the slot in service
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_tick_ahead_q <= 32'd1;
    end else if (realign) begin
      service_tick_ahead_q <= realign_ahead_q;
    end else if (close) begin
      service_tick_ahead_q <= jump ? lookahead_read_q + 32'd1 : service_tick_ahead_q + 32'd1;
    end
  end

  // Keep a copy of the slot in service for the enqueue unit
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_tick_copy_q <= '0;
    end else begin
      service_tick_copy_q <= service_tick_next;
    end
  end

  always_ff @(posedge clk) begin
    flight_ptr_q <= read1_ptr;
    if (close) begin
      cur_q <= next_head;
    end else begin
      cur_q <= walk_ptr;
    end
  end

  // Advance the lookahead over empty slots
  // The lookahead stays within 255 slots of the slot in service, so that no slot
  // number it passes is reused, and never passes the tick of the next cycle.
  // Its distance from the slot in service is kept in its own register.
  assign lookahead_index = lookahead_q[SLOT_BITS-1:3];
  assign lookahead_offset = lookahead_q[2:0];

  // Measure the room to the tick of the next cycle
  // The lag of the slot in service behind the tick is kept in a register, so
  // only a ten-bit subtract of the lookahead distance limits the step.
  assign lag_small = service_lag_q[TIME_BITS-1:SLOT_BITS+1] == '0;
  assign tick_room = 10'(service_lag_q[SLOT_BITS:0]) + 10'(tick_step) - 10'(lookahead_distance_q);

  always_comb begin
    lookahead_run = 4'd0;
    lookahead_stop = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (i >= int'(lookahead_offset)) begin
        if (lookahead_group[i] || lookahead_stop) begin
          lookahead_stop = 1'b1;
        end else begin
          lookahead_run = lookahead_run + 4'd1;
        end
      end
    end
  end

  always_comb begin
    lookahead_step = lookahead_run;
    if (lag_small && tick_room[SLOT_BITS+1]) begin
      lookahead_step = 4'd0;
    end else if (lag_small && (tick_room[SLOT_BITS:3] == '0) && (4'(tick_room[2:0]) < lookahead_step)) begin
      lookahead_step = 4'(tick_room[2:0]);
    end
    if ((8'd255 - lookahead_distance_q) < 8'(lookahead_step)) begin
      lookahead_step = 4'(8'd255 - lookahead_distance_q);
    end
  end

  // Measure the advanced lookahead from the slot in service
  assign lookahead_high_next = lookahead_q[TIME_BITS-1:SLOT_BITS] + 24'd1;
  assign advanced_low = 9'(lookahead_q[SLOT_BITS-1:0]) + 9'(lookahead_step);
  assign lookahead_advanced = {advanced_low[SLOT_BITS] ? lookahead_high_next : lookahead_q[TIME_BITS-1:SLOT_BITS], advanced_low[SLOT_BITS-1:0]};
  assign advanced_gap = 9'(lookahead_distance_q) + 9'(lookahead_step);

  // Pull the lookahead back to a slot that an append fills
  assign append_distance = append_slot - service_slot;
  assign lookahead_clamp = append_valid && (append_distance != 8'd0)
                       && (9'(append_distance) < advanced_gap);
  assign service_high_next = service_tick_q[TIME_BITS-1:SLOT_BITS] + 24'd1;
  assign lookahead_appended = {(append_slot < service_slot) ? service_high_next : service_tick_q[TIME_BITS-1:SLOT_BITS], append_slot};
  assign lookahead_kept = lookahead_clamp ? lookahead_appended : lookahead_advanced;

  always_comb begin
    if (realign) begin
      lookahead_next = realign_ahead_q;
    end else if (close && jump) begin
      lookahead_next = lookahead_read_q + 32'd1;
    end else if (close && (lookahead_clamp ? (append_distance == 8'd1) : (advanced_gap == 9'd1))) begin
      lookahead_next = service_tick_ahead_q + 32'd1;
    end else begin
      lookahead_next = lookahead_kept;
    end
  end

  // Track the distance of the next lookahead from the next slot in service
  assign kept_distance = lookahead_clamp ? append_distance : advanced_gap[SLOT_BITS-1:0];

  always_comb begin
    if (realign) begin
      lookahead_distance_next = 8'd1;
    end else if (close && jump) begin
      lookahead_distance_next = 8'd1;
    end else if (close && (lookahead_clamp ? (append_distance == 8'd1) : (advanced_gap == 9'd1))) begin
      lookahead_distance_next = 8'd1;
    end else if (close) begin
      lookahead_distance_next = kept_distance - 8'd1;
    end else begin
      lookahead_distance_next = kept_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookahead_q <= 32'd1;
      lookahead_distance_q <= 8'd1;
      lookahead_read_valid_q <= 1'b0;
      lookahead_back_q <= 1'b0;
    end else begin
      lookahead_q <= lookahead_next;
      lookahead_distance_q <= lookahead_distance_next;
      lookahead_read_valid_q <= !realign && !realign_ready && (close ? read_lookahead_closing : read_lookahead);
      lookahead_back_q <= lookahead_clamp;
    end
  end

  // Keep the distance of the read slot from the next slot in service
  // A close without a jump moves the slot in service on by one. Ahead of a
  // realignment the register takes the new slot instead, for the calendar.
  always_ff @(posedge clk) begin
    lookahead_read_q <= realign_ready ? realign_base_q : lookahead_advanced;
    lookahead_read_gap_q <= (close && !advanced_gap[SLOT_BITS]) ? advanced_gap - 9'd1 : advanced_gap;
  end

  // Queue the due copies
  assign due_push = flight_q;
  assign due_pop = due_valid && due_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_read_q <= '0;
      due_write_q <= '0;
      due_count_q <= '0;
    end else begin
      if (due_push) begin
        due_write_q <= due_write_q + 2'd1;
      end
      if (due_pop) begin
        due_read_q <= due_read_q + 2'd1;
      end
      due_count_q <= due_count_q + 3'(due_push) - 3'(due_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (due_push) begin
      due_head_q[due_write_q] <= flight_desc.head;
      due_copies_q[due_write_q] <= flight_desc.copies;
      due_discard_q[due_write_q] <= flight_desc.discard;
    end
  end

  assign due_valid = due_count_q != 3'd0;
  assign due_head = due_head_q[due_read_q];
  assign due_copies = due_copies_q[due_read_q];
  assign due_discard = due_discard_q[due_read_q];

  // Request each epoch two ahead of service, in order
  // The comparison is registered, so a request rises a cycle after the service
  // epoch reaches it. The stage-out engine diverts by the same registered epoch,
  // so a burst it opens in that cycle is seen here before the request rises.
  // The comparison is void in the cycle after a request is taken or realigned.
  assign request_limit = service_epoch + 26'd2;
  assign request_gap = request_limit - request_q;
  assign request_due = !request_gap[EPOCH_BITS-1];
  assign request_accept = request_valid_q && stg_rq_ready;
  assign request_blocked = (burst_open[0] && (burst_epoch[0] == request_q))
                           || (burst_open[1] && (burst_epoch[1] == request_q));
  assign request_raise = !realign && !request_valid_q && request_due_q && ports_open && !request_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_due_q <= 1'b0;
    end else begin
      request_due_q <= request_due && !request_accept && !realign;
    end
  end

  // Step the requested epoch from a precomputed successor
  // The port's ready arrives late, so it only selects the next epoch. The
  // successor is a cycle behind a change of the request, which is safe because
  // no request is raised in the cycle after an accept or a realignment.
  always_ff @(posedge clk) begin
    request_ahead_q <= request_q + 26'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 26'd2;
    end else if (realign) begin
      request_q <= realign_request_q;
    end else if (request_accept) begin
      request_q <= request_ahead_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (request_valid_q) begin
      request_valid_q <= !stg_rq_ready;
    end else begin
      request_valid_q <= request_raise;
    end
  end

  assign stg_rq_valid = request_valid_q;
  assign stg_rq_epoch = request_q;

endmodule
