// Release scheduler

module tpb_sched
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] cfg_tick_shift,
  output logic tick_shift_taken,
  output logic [1:0] tick_shift,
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
  output logic [15:0] ahead_group,
  output logic [15:0] ahead_index,
  output logic [15:0] jump_group,
  output logic [15:0] jump_index,
  output logic service_move,
  output logic service_jump,
  input  logic service_nonempty,
  input  desc_ptr_t service_tail,
  input  logic ahead_nonempty,
  input  logic jump_nonempty,
  output logic [SLOT_BITS-1:0] calendar_read_slot,
  input  desc_ptr_t calendar_read_head,
  input  logic head_write_valid,
  input  logic [SLOT_BITS-1:0] head_write_slot,
  input  desc_ptr_t head_write_head,
  output logic close_valid,
  output logic [SLOT_BITS-1:0] close_slot,

  // Enqueue unit
  input  logic append_to_service,
  output logic [TIME_BITS-1:0] write_tick,
  output logic [TIME_BITS-1:0] write_tick_next,
  output logic [SLOT_BITS-1:0] late_slot,
  input  logic append_valid,
  input  logic [SLOT_BITS-1:0] append_slot,
  input  logic issue_ahead,
  input  logic [SLOT_BITS-1:0] issue_slot,
  output logic [NUM_SLOTS/8-1:0] lookahead_select,
  input  logic [7:0] lookahead_group,
  input  logic [7:0] lookahead_next_group,
  input  logic [NUM_SLOTS/8-1:0] group_summary,
  input  logic [NUM_SLOTS/8-1:0][2:0] group_offset,
  output logic walk_free_valid,
  output desc_ptr_t walk_free_ptr,
  output logic close_free_valid,
  output desc_ptr_t close_free_ptr,

  // Descriptor read port 1
  output logic read1_head_select,
  output logic read1_head_jump,
  output logic read1_ahead_valid,
  output desc_ptr_t read1_ahead_ptr,
  output logic read1_jump_valid,
  output desc_ptr_t read1_jump_ptr,
  output logic read1_walk_valid,
  output desc_ptr_t read1_walk_ptr,
  output desc_ptr_t read1_tail,
  input  logic read1_tail_hit,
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

  localparam int GROUPS = NUM_SLOTS / 8;

  localparam int HALF_BITS = TIME_BITS / 2;

  localparam int PREFIX_LEVELS = 5;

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
  (* keep *) logic [TIME_BITS-1:0] service_tick_moved;
  (* keep *) logic [TIME_BITS-1:0] ahead_tick_moved;
  logic [TIME_BITS-1:0] service_tick_ahead_q;
  logic [15:0] ahead_group_q;
  logic [15:0] ahead_index_q;
  logic [15:0] ahead_group_moved;
  logic [15:0] ahead_index_moved;
  logic [1:0] tick_shift_q;
  logic [2:0] tick_mask_next;
  logic [1:0] tick_shift_next;
  logic tick_step;
  logic tick_step_q;
  logic realign;
  logic realign_ready;
  logic realign_idle;
  (* keep *) logic realign_if_empty;
  (* keep *) logic realign_if_nonempty;
  logic [1:0] realign_shift_q;
  logic [1:0] realign_shift_early_q;
  logic [TIME_BITS-1:0] realign_base_q;
  logic [TIME_BITS-1:0] realign_tick_q;
  logic [TIME_BITS-1:0] realign_ahead_q;
  logic [EPOCH_BITS-1:0] realign_request_q;
  logic tick_ended;
  logic tick_ended_q;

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
  logic next_nonempty;
  logic head_read_valid;
  desc_ptr_t ahead_head;
  desc_ptr_t jump_head;

  desc_ptr_t walk_ptr;
  desc_ptr_t idle_ptr;
  logic idle_valid;
  logic idle_at_tail;
  logic at_tail;
  logic close_ready;
  logic close;
  logic [SLOT_BITS-1:0] service_before_q;
  logic [SLOT_BITS-1:0] service_before_moved;
  logic [1:0][2:0] write_mask;
  logic [1:0][TIME_BITS-1:0] write_base;
  logic [1:0][2:0] write_ahead;
  logic [1:0][HALF_BITS:0] write_low;
  logic [1:0][TIME_BITS-1:0] write_sum;
  logic [2:0] write_ahead_check;
  logic [TIME_BITS-1:0] write_tick_q;
  logic write_step_one;
  logic write_step_two;
  logic write_step_three;
  logic write_steps_any;
  logic write_steps_two;
  logic write_steps_all;
  logic write_fits_open;
  logic write_fits_ahead;
  logic write_fits_jump;
  logic write_within_open;
  logic write_within_moved;
  logic [SLOT_BITS-1:0] late_slot_q;
  logic credit;
  logic read1_valid;

  logic [TIME_BITS-1:0] lookahead_q;
  logic [SLOT_BITS-4:0] lookahead_index_q;
  logic [SLOT_BITS-1:0] room_distance_q;
  logic [GROUPS-1:0] lookahead_select_q;
  logic [GROUPS-1:0] lookahead_select_next;
  logic [GROUPS-1:0] appended_select;
  logic [GROUPS-1:0] kept_select;
  logic [GROUPS-1:0] realigned_select;
  logic [TIME_BITS-1:0] lookahead_read_q;
  logic [15:0] jump_group_next;
  logic [15:0] jump_index_next;
  logic [15:0] lookahead_group16;
  logic [15:0] lookahead_index16;
  logic [15:0] index_candidate [9];
  logic [8:0] group16_cross;
  logic [8:0] group16_first;
  (* keep *) logic [15:0] group16_stay;
  (* keep *) logic [15:0] group16_moved;
  logic group16_crossed;
  logic [15:0] advanced_index;
  logic [15:0] jump_group_q;
  logic [15:0] jump_index_q;
  logic lookahead_read_valid_q;
  logic lookahead_back_q;
  logic read_lookahead;
  logic read_lookahead_closing;
  logic [SLOT_BITS:0] jump_distance;
  logic [SLOT_BITS:0] lookahead_read_gap_q;
  logic jump_wraps;
  logic issue_at_or_after_service;
  logic issue_before_jump;
  logic issue_blocks;
  logic jump;
  logic [TIME_BITS-1:0] target_tick;
  logic [2:0] lookahead_offset;
  logic [15:0] span_mask [1:8];
  logic [8:0] run_reach;
  logic [8:0] room_reach;
  logic [8:0] step_reach;
  logic [8:0] step_select;
  logic [15:0] chain_groups;
  logic [15:0] chain_bit [2:8];
  logic [15:0] chain_between [2:8];
  logic [8:2] chain_select;
  logic [SLOT_BITS-1:0] issue_before;
  logic [8:2] issue_passed;
  logic [8:2] chain_open;
  logic chain_ready;
  logic chain;
  logic chain_cross;
  logic chain_wrap;
  logic chain_cross16;
  logic [GROUPS-1:0] chain_group_select;
  logic [SLOT_BITS-1:0] chain_slot;
  logic [TIME_BITS-1:0] chain_tick;
  logic [SLOT_BITS-1:0] chain_distance;
  logic [15:0] chain_index;
  logic limit_within_q;
  logic within_open;
  logic within_moved;
  logic [GROUPS-1:0] limit_clear;
  logic [GROUPS-1:0] limit_begun;
  logic [GROUPS-1:0] limit_back;
  logic [GROUPS-1:0] limit_begun_back;
  logic far_found;
  logic [2:0] bound_first;
  logic bound_lead;
  logic bound_found;
  logic [2:0] limit_offset;
  logic [GROUPS-1:0] tick_group_q;
  logic [GROUPS-1:0] tick_group_next;
  logic [GROUPS-1:0] tick_group_after;
  logic [GROUPS-1:0] realign_group_after;
  logic [2:0] tick_offset_next;
  logic bound_within_open;
  logic bound_within_moved;
  logic [GROUPS-1:0] limit_end_q;
  logic [GROUPS-1:0] limit_end_open;
  logic [GROUPS-1:0] limit_end_moved;
  logic [GROUPS-1:0] before_service_select;
  logic [GROUPS-1:0] service_group_select;
  logic [GROUPS-1:0] read_group_select;
  logic [GROUPS-1:0] realign_group_select;
  logic [GROUPS-1:0] read_before_select;
  logic [GROUPS-1:0] before_moved_select;
  logic [GROUPS-1:0] limit_end;
  logic limit_here;
  logic reach_open;
  logic [GROUPS-1:0] group_stop;
  logic [GROUPS-1:0] scan_start;
  logic [GROUPS-1:0] scan_clear;
  logic [GROUPS-1:0] scan_begun;
  logic [GROUPS-1:0] clear_back;
  logic [GROUPS-1:0] begun_back;
  logic [GROUPS-1:0] groups_clear;
  logic [GROUPS-1:0] groups_reached;
  logic [GROUPS-1:0] first_stop;
  logic [GROUPS-1:0] group_wraps;
  logic [GROUPS-1:0] far_select;
  logic [GROUPS-1:0] issue_select;
  logic [SLOT_BITS-4:0] scan_start_index;
  logic [SLOT_BITS-4:0] issue_group;
  logic [GROUPS-1:0] from_scan_start;
  logic [GROUPS-1:0] from_issue_group;
  logic [GROUPS-1:0] before_issue_group;
  logic issue_reached;
  logic issue_window;
  logic issue_at_stop;
  logic [15:0] far_group16;
  logic window_empty;
  logic far_blocked;
  logic far;
  logic far_wrap;
  logic [SLOT_BITS-4:0] far_group;
  logic [2:0] far_first;
  logic [SLOT_BITS-1:0] far_slot;
  logic [SLOT_BITS-1:0] far_distance;
  logic [TIME_BITS-1:0] far_tick;
  logic lead;
  logic [SLOT_BITS-1:0] lead_slot;
  logic [TIME_BITS-1:0] lead_tick;
  logic [SLOT_BITS-1:0] lead_distance;
  logic [GROUPS-1:0] lead_select;
  logic [15:0] lead_group16;
  logic [15:0] lead_index16;
  logic [SLOT_BITS-4:0] long_group;
  logic long_wrap;
  logic long_open;
  logic long_step;
  logic [TIME_BITS-1:0] long_tick;
  logic [SLOT_BITS-1:0] long_distance;
  logic [SLOT_BITS-1:0] long_closing;
  logic [GROUPS-1:0] long_select;
  logic [SLOT_BITS:0] low_candidate [9];
  logic [SLOT_BITS:0] gap_candidate [9];
  logic [8:0] append_within;
  logic [SLOT_BITS:0] gap_less [9];
  logic [SLOT_BITS:0] gap_closing [9];
  logic [8:0] gap_one;
  logic [8:0] gap_past_one;
  logic [8:0] gap_past_two;
  logic [8:0] group_cross;
  logic [8:0] group_first;
  logic [TIME_BITS-1:0] service_lag_q;
  logic [TIME_BITS-1:0] service_lag_next;
  logic [TIME_BITS-1:SLOT_BITS+1] lag_high;
  (* keep *) logic [TIME_BITS-1:SLOT_BITS+1] lag_high_up;
  (* keep *) logic [TIME_BITS-1:SLOT_BITS+1] lag_high_down;
  logic [SLOT_BITS+2:0] open_low;
  logic [SLOT_BITS+2:0] ahead_low;
  logic [SLOT_BITS+2:0] jump_low;
  (* keep *) logic [TIME_BITS-1:0] lag_open;
  (* keep *) logic [TIME_BITS-1:0] lag_ahead;
  (* keep *) logic [TIME_BITS-1:0] lag_jump;
  (* keep *) logic open_ended;
  (* keep *) logic ahead_ended;
  (* keep *) logic jump_ended;
  (* keep *) logic [TIME_BITS-1:0] lag_moved;
  (* keep *) logic ended_moved;
  (* keep *) logic small_moved;
  logic small_open;
  (* keep *) logic [TIME_BITS-1:0] ahead_plus_one;
  (* keep *) logic [TIME_BITS-1:0] read_plus_one;
  (* keep *) logic [1:0][PREFIX_LEVELS:0][TIME_BITS-2:0] successor_carry;
  logic lag_small;
  logic lag_small_q;
  logic high_zero;
  logic high_one;
  logic high_full;
  logic [SLOT_BITS+1:0] tick_room;
  logic [8:0] room_fits;
  logic [SLOT_BITS-1:0] lookahead_distance_q;
  logic [SLOT_BITS-1:0] lookahead_distance_next;
  logic [SLOT_BITS-1:0] kept_distance;
  logic cross_append_within;
  logic [TIME_BITS-1:0] cross_tick;
  logic [SLOT_BITS-1:0] cross_distance;
  logic [SLOT_BITS-1:0] cross_closing;
  logic [GROUPS-1:0] cross_select;
  logic append_open;
  logic clamp_long;
  logic clamp_cross;
  logic clamp_stay;
  logic restart_cross;
  logic restart_stay;
  logic ahead_restart;
  logic pick_stay;
  logic pick_cross;
  logic pick_stay_ahead;
  logic pick_cross_ahead;
  logic pick_append_ahead;
  logic [TIME_BITS-1:0] stay_tick;
  logic [TIME_BITS-1:0] lookahead_ahead;
  logic [SLOT_BITS-1:0] closing_distance;
  logic [GROUPS-1:0] restart_select;
  logic [GROUPS-1:0] ahead_select;
  logic [TIME_BITS-1:0] lookahead_advanced;
  logic [SLOT_BITS:0] advanced_low;
  logic [SLOT_BITS:3] group_after;
  logic advanced_within;
  logic [TIME_BITS-1:SLOT_BITS] lookahead_high_next;
  logic [TIME_BITS-1:SLOT_BITS] service_high_next;
  logic [TIME_BITS-1:0] lookahead_appended;
  logic [SLOT_BITS:0] advanced_gap;
  logic [SLOT_BITS:0] advanced_gap_less;
  logic [SLOT_BITS:0] advanced_gap_closing;
  logic advanced_one;
  logic advanced_past_one;
  logic advanced_past_two;
  logic advanced_cross;
  logic [SLOT_BITS-1:0] append_distance;
  logic lookahead_clamp;
  logic [TIME_BITS-1:0] lookahead_kept;
  logic [TIME_BITS-1:0] lookahead_next;
  logic [SLOT_BITS-1:0] read_slot_closing;
  (* keep *) logic [TIME_BITS-1:0] lookahead_stay;
  (* keep *) logic [TIME_BITS-1:0] lookahead_moved_ahead;
  (* keep *) logic [TIME_BITS-1:0] lookahead_moved_jump;
  (* keep *) logic [TIME_BITS-1:0] lookahead_moved;
  (* keep *) logic [SLOT_BITS-1:0] distance_moved;
  (* keep *) logic [GROUPS-1:0] select_moved;
  (* keep *) logic [SLOT_BITS-1:0] distance_stay;
  (* keep *) logic [SLOT_BITS-1:0] distance_moved_ahead;
  (* keep *) logic [GROUPS-1:0] select_stay;
  (* keep *) logic [GROUPS-1:0] select_moved_ahead;
  (* keep *) logic [GROUPS-1:0] select_moved_jump;
  (* keep *) logic [SLOT_BITS-1:0] read_slot_open;
  (* keep *) logic [SLOT_BITS-1:0] read_slot_closed;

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
  logic requested_q;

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
  // The step is decided a cycle ahead from the next count and tick shift,
  // because the lookahead limit and the lag both start from it.
  assign tick_shift_next = realign ? realign_shift_q : tick_shift_q;

  always_comb begin
    case (tick_shift_next)
      2'd0: tick_mask_next = 3'h0;
      2'd1: tick_mask_next = 3'h1;
      2'd2: tick_mask_next = 3'h3;
      default: tick_mask_next = 3'h7;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_step_q <= (TICK_SHIFT_RESET == 0);
    end else begin
      tick_step_q <= &((now_low_q[2:0] + 3'd1) | ~tick_mask_next);
    end
  end

  assign tick_step = tick_step_q;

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

  assign realign_idle = (cfg_tick_shift != tick_shift_q) && (cfg_tick_shift == realign_shift_early_q)
                        && !realign && !service_nonempty && !flight_q
                        && !append_valid && !request_valid_q && !request_raise;
  assign realign_ready = next_nonempty ? realign_if_nonempty : realign_if_empty;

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

  // Report the tick shift in use for the reopening of the ports
  assign tick_shift_taken = tick_shift_q == cfg_tick_shift;

  // Give the enqueue unit the tick shift of the next cycle
  // Its register then changes in the same cycle as the tick count.
  assign tick_shift = tick_shift_next;

  assign now = now_q;
  assign now_ingress = now_ingress_q;
  assign now_enqueue = now_enqueue_q;
  assign now_stage_out = now_stage_out_q;
  assign now_registers = now_registers_q;
  assign current_tick = tick_q;
  assign service_tick = service_tick_copy_q;
  assign service_epoch = service_tick_q[TIME_BITS-1:EPOCH_TICKS_BITS];
  assign service_slot = service_tick_q[SLOT_BITS-1:0];
  assign tick_ended = tick_ended_q;

  // Jump over the empty slots that the lookahead has passed
  // The head of the lookahead slot was read in the previous cycle. A copy about
  // to be appended to a skipped slot holds the jump, because that slot would
  // then fill behind the slot in service.
  assign jump_distance = lookahead_read_gap_q;

  // Test the issued slot against the skipped range
  // A lookahead read that can jump lies 2 to 255 slots past the slot in
  // service, at the jump slot. The issued slot is compared with both ends of
  // that range, which are registers, instead of subtracting the slot in
  // service from it.
  assign jump_wraps = jump_slot < service_slot;
  assign issue_at_or_after_service = issue_slot >= service_slot;
  assign issue_before_jump = issue_slot < jump_slot;
  assign issue_blocks = issue_ahead && (jump_distance[SLOT_BITS]
                        || (jump_wraps ? (issue_at_or_after_service || issue_before_jump)
                                       : (issue_at_or_after_service && issue_before_jump)));
  assign jump = lookahead_read_valid_q && !lookahead_back_q && !issue_blocks;
  assign target_tick = jump ? lookahead_read_q : service_tick_ahead_q;

  // Tell the calendar where the slot in service moves
  // A realignment moves it to the slot held in the lookahead read register.
  assign service_move = close || realign;
  assign service_jump = jump || realign;
  assign ahead_slot = service_tick_ahead_q[SLOT_BITS-1:0];
  assign jump_slot = lookahead_read_q[SLOT_BITS-1:0];
  assign ahead_group = ahead_group_q;
  assign ahead_index = ahead_index_q;
  assign jump_group = jump_group_q;
  assign jump_index = jump_index_q;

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

  // The calendar moves to the jump slot also at a realignment
  assign next_nonempty = (jump || realign) ? jump_nonempty : ahead_nonempty;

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
    if (cur_valid_q) begin
      idle_ptr = cur_q;
      idle_valid = 1'b1;
    end else begin
      // A slot taken empty turns non-empty in the cycle its head is written
      idle_ptr = head_write_head;
      idle_valid = service_nonempty;
    end
  end

  assign walk_ptr = flight_q ? flight_desc.next : idle_ptr;

  // Decide the walk step
  // Only the tail match depends on the read data, and it arrives from the
  // descriptor store matched per macro. Every other term is taken from
  // registers, so the match only selects between ready results.
  assign credit = (due_count_q + 3'(flight_q)) < 3'(DUE_DEPTH);
  assign idle_at_tail = !idle_valid || (idle_ptr == service_tail);
  assign at_tail = flight_q ? read1_tail_hit : idle_at_tail;
  assign close_ready = tick_ended && !append_to_service;
  assign close = close_ready && at_tail;

  // Keep the slot before the slot in service
  // Each move forms its own value from registers, so the close only selects.
  assign service_before_moved = realign ? realign_tick_q[SLOT_BITS-1:0] - 8'd1
                                        : (jump ? jump_slot - 8'd1 : service_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_before_q <= 8'd255;
    end else if (close || realign) begin
      service_before_q <= service_before_moved;
    end
  end

  // Find the tick steps at the end of each of the next three cycles
  assign write_step_one = &((now_low_q[2:0] + 3'd1) | ~tick_mask_next);
  assign write_step_two = &((now_low_q[2:0] + 3'd2) | ~tick_mask_next);
  assign write_step_three = &((now_low_q[2:0] + 3'd3) | ~tick_mask_next);

  // Keep the tick of the cycle four cycles on
  // A copy that issues in a cycle is written two cycles later when nothing
  // stalls, or three behind a far packet's second word. Its write tick is the
  // tick three cycles after the issue, so a late copy is written within the
  // tick of its slot even behind a far packet, and it never holds the close
  // of a slot whose tick has ended. The enqueue unit compares each copy that
  // can issue next with this tick a cycle ahead. It is the tick of the next
  // cycle plus the steps that follow, added in two halves like the tick count.
  // The sums without and with a realignment each come from registers, so
  // that the realignment only picks one. The enqueue unit's compares start
  // from this pick.
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      case ((o == 1) ? realign_shift_q : tick_shift_q)
        2'd0: write_mask[o] = 3'h0;
        2'd1: write_mask[o] = 3'h1;
        2'd2: write_mask[o] = 3'h3;
        default: write_mask[o] = 3'h7;
      endcase
      write_base[o] = (o == 1) ? realign_tick_q : tick_q;
      write_ahead[o] = 3'(tick_step && (o == 0));
      for (int k = 1; k <= 4; k++) begin
        write_ahead[o] = write_ahead[o] + 3'(&((now_low_q[2:0] + 3'(k)) | ~write_mask[o]));
      end
      write_low[o] = {1'b0, write_base[o][HALF_BITS-1:0]} + (HALF_BITS+1)'(write_ahead[o]);
      write_sum[o] = {write_base[o][TIME_BITS-1:HALF_BITS] + HALF_BITS'(write_low[o][HALF_BITS]), write_low[o][HALF_BITS-1:0]};
    end
  end

  assign write_tick_next = realign ? write_sum[1] : write_sum[0];

  always_ff @(posedge clk) begin
    write_tick_q <= write_tick_next;
  end

  // The enqueue unit registers its compares with the next cycle's write tick
  assign write_tick = write_tick_q;

  // Test whether the write tick of the next cycle lies within 255 slots
  // It is the tick of the next cycle plus the steps at the end of that cycle
  // and the two after, so the lag of each candidate is tested against that sum.
  assign write_steps_any = write_step_one || write_step_two || write_step_three;
  assign write_steps_two = (write_step_one && write_step_two) || (write_step_one && write_step_three)
                           || (write_step_two && write_step_three);
  assign write_steps_all = write_step_one && write_step_two && write_step_three;
  assign write_fits_open = !((write_steps_any && (lag_open[SLOT_BITS-1:0] == 8'hff))
                             || (write_steps_two && (lag_open[SLOT_BITS-1:0] == 8'hfe))
                             || (write_steps_all && (lag_open[SLOT_BITS-1:0] == 8'hfd)));
  assign write_fits_ahead = !((write_steps_any && (lag_ahead[SLOT_BITS-1:0] == 8'hff))
                              || (write_steps_two && (lag_ahead[SLOT_BITS-1:0] == 8'hfe))
                              || (write_steps_all && (lag_ahead[SLOT_BITS-1:0] == 8'hfd)));
  assign write_fits_jump = !((write_steps_any && (lag_jump[SLOT_BITS-1:0] == 8'hff))
                             || (write_steps_two && (lag_jump[SLOT_BITS-1:0] == 8'hfe))
                             || (write_steps_all && (lag_jump[SLOT_BITS-1:0] == 8'hfd)));
  assign write_within_open = within_open && write_fits_open;
  assign write_within_moved = within_moved && (jump ? write_fits_jump : write_fits_ahead);

  // Offer the enqueue unit the slot for copies whose tick has begun by their write
  // It is the slot of the write tick, or the slot before the slot in service
  // when the write tick lies 256 slots or more ahead of it, so that the copy
  // lands at most 255 slots ahead of the slot in service. The slot is kept in
  // a register, because it reaches the jump, chain and lead through issue_slot.
  always_ff @(posedge clk) begin
    if (realign) begin
      late_slot_q <= realign_tick_q[SLOT_BITS-1:0];
    end else if (close) begin
      late_slot_q <= write_within_moved ? write_tick_q[SLOT_BITS-1:0] : service_before_moved;
    end else begin
      late_slot_q <= write_within_open ? write_tick_q[SLOT_BITS-1:0] : service_before_q;
    end
  end

  assign late_slot = late_slot_q;

  // Offer every read to the descriptor store
  // A read at the tail is always the head of the next slot, the slot after
  // the slot in service or the jump slot. The tail match and the jump arrive
  // last, so both heads are offered and they only select.
  assign read1_head_select = at_tail;
  assign read1_head_jump = jump;
  assign read1_ahead_valid = close_ready && credit && (realign ? jump_nonempty : ahead_nonempty);
  assign read1_ahead_ptr = ahead_head;
  assign read1_jump_valid = close_ready && credit && jump_nonempty;
  assign read1_jump_ptr = jump_head;
  assign head_read_valid = close_ready && next_nonempty && credit;

  // Request no walk read while the walk rests at the tail
  // Port 1 takes the head read there, so a raised walk read would only keep
  // the stage-out read off its macro. A slot held open by an append waiting
  // on a descriptor write would then never let that write drain.
  assign read1_walk_valid = (flight_q || !idle_at_tail) && credit;
  assign read1_walk_ptr = walk_ptr;
  assign read1_tail = service_tail;
  assign read1_valid = at_tail ? head_read_valid : read1_walk_valid;

  // Test the walk at rest for a realignment
  // A realignment waits for the read in flight, so the walk stands at its
  // idle pointer and the late tail match of the read data is left out. The
  // non-empty bit of the next slot arrives last, so the test is formed for
  // both of its values and the bit only selects.
  assign realign_if_empty = realign_idle && (idle_at_tail || !(idle_valid && credit));
  assign realign_if_nonempty = realign_idle && (idle_at_tail ? !close_ready : !(idle_valid && credit));

  // Read the head of the lookahead slot, else of the slot after the target
  // A lookahead that does not reach past the target already names the slot
  // after it, so the late distance compares stay off the read address.
  assign read_lookahead = !realign && advanced_past_one;
  assign read_lookahead_closing = lead || (!jump && advanced_past_two);

  // Read the advanced lookahead unless the close or a realignment names a slot
  // The slot is formed for a close and for an open slot apart, because the
  // close follows the tail match on the read data and selects last.
  assign read_slot_closing = lead ? lead_slot : (jump ? jump_slot + 8'd1 : ahead_slot + 8'd1);
  assign read_slot_open = realign ? ahead_slot : advanced_low[SLOT_BITS-1:0];
  assign read_slot_closed = (jump || ((lookahead_distance_q == 8'd1) && (!step_reach[1] || lead))) ? read_slot_closing
                                                                                                  : advanced_low[SLOT_BITS-1:0];
  assign calendar_read_slot = close ? read_slot_closed : read_slot_open;

  // Close the slot in service
  assign close_valid = close;
  assign close_slot = service_slot;
  assign close_free_valid = close && service_nonempty;
  assign close_free_ptr = service_tail;

  // Return each walked descriptor
  assign walk_free_valid = flight_q;
  assign walk_free_ptr = flight_ptr_q;

  // Advance the walk
  // The moved tick is kept apart, so that the close, which follows the tail
  // match on the read data, only selects it.
  assign service_tick_moved = realign ? realign_tick_q : target_tick;
  assign service_tick_next = (close || realign) ? service_tick_moved : service_tick_q;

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
        cur_valid_q <= next_nonempty && !head_read_valid;
      end else if (at_tail) begin
        cur_valid_q <= flight_q || idle_valid;
      end else begin
        cur_valid_q <= !credit;
      end
    end
  end

  // Keep the lag of the slot in service behind the tick
  // Each candidate is formed from registers, and the close and jump only
  // select. The jump slot lies the jump distance past the slot in service, so
  // its lag is the lag less that distance. Only the low nine bits take the
  // step and the distance, and the high part moves by at most one either way,
  // so both of its neighbours are formed ahead.
  assign lag_high = service_lag_q[TIME_BITS-1:SLOT_BITS+1];
  assign lag_high_up = lag_high + 23'd1;
  assign lag_high_down = lag_high - 23'd1;
  assign open_low = 11'(service_lag_q[SLOT_BITS:0]) + 11'(tick_step);
  assign ahead_low = 11'(service_lag_q[SLOT_BITS:0]) + 11'(tick_step) - 11'd1;
  assign jump_low = 11'(service_lag_q[SLOT_BITS:0]) + 11'(tick_step) - 11'(jump_distance[SLOT_BITS-1:0]);

  always_comb begin
    lag_open = {open_low[SLOT_BITS+1] ? lag_high_up : lag_high, open_low[SLOT_BITS:0]};
    lag_ahead = {ahead_low[SLOT_BITS+2] ? lag_high_down : lag_high, ahead_low[SLOT_BITS:0]};
    if (jump_low[SLOT_BITS+2]) begin
      lag_jump = {lag_high_down, jump_low[SLOT_BITS:0]};
    end else if (jump_low[SLOT_BITS+1]) begin
      lag_jump = {lag_high_up, jump_low[SLOT_BITS:0]};
    end else begin
      lag_jump = {lag_high, jump_low[SLOT_BITS:0]};
    end
  end

  // Choose the lag of a move ahead of the close, which selects last
  assign lag_moved = jump ? lag_jump : lag_ahead;

  always_comb begin
    if (realign) begin
      service_lag_next = '0;
    end else if (close) begin
      service_lag_next = lag_moved;
    end else begin
      service_lag_next = lag_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_lag_q <= '0;
    end else begin
      service_lag_q <= service_lag_next;
    end
  end

  // Keep the tick end and a small lag as flags
  // The tick has ended exactly when the lag is not zero, so the flags are
  // loaded with their tests of each candidate lag. The tests are kept, so
  // that synthesis does not move them behind the close onto the chosen lag.
  assign open_ended = lag_open != '0;
  assign ahead_ended = lag_ahead != '0;
  assign jump_ended = lag_jump != '0;

  // Test the high part of the lag before it moves
  assign high_zero = lag_high == '0;
  assign high_one = lag_high == 23'd1;
  assign high_full = &lag_high;

  assign small_open = open_low[SLOT_BITS+1] ? high_full : high_zero;
  assign ended_moved = jump ? jump_ended : ahead_ended;
  assign small_moved = jump ? (jump_low[SLOT_BITS+2] ? high_one : (jump_low[SLOT_BITS+1] ? high_full : high_zero))
                            : (ahead_low[SLOT_BITS+2] ? high_one : high_zero);

  // Flag a lag below 256 for the bound of the long step
  assign within_open = small_open && !lag_open[SLOT_BITS];
  assign within_moved = small_moved && !lag_moved[SLOT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_ended_q <= 1'b0;
      lag_small_q <= 1'b1;
    end else if (realign) begin
      tick_ended_q <= 1'b0;
      lag_small_q <= 1'b1;
    end else if (close) begin
      tick_ended_q <= ended_moved;
      lag_small_q <= small_moved;
    end else begin
      tick_ended_q <= open_ended;
      lag_small_q <= small_open;
    end
  end

  // Keep the tick after the slot in service
  // Both successors carry through kept AND prefixes, because synthesis
  // otherwise rebuilds a 32-bit increment as a ripple that misses the cycle
  // after placement.
  always_comb begin
    successor_carry[0][0] = service_tick_ahead_q[TIME_BITS-2:0];
    successor_carry[1][0] = lookahead_read_q[TIME_BITS-2:0];
    for (int n = 0; n < 2; n++) begin
      for (int level = 1; level <= PREFIX_LEVELS; level++) begin
        for (int i = 0; i < TIME_BITS - 1; i++) begin
          if (i >= (1 << (level - 1))) begin
            successor_carry[n][level][i] = successor_carry[n][level - 1][i] & successor_carry[n][level - 1][i - (1 << (level - 1))];
          end else begin
            successor_carry[n][level][i] = successor_carry[n][level - 1][i];
          end
        end
      end
    end
  end

  assign ahead_plus_one = service_tick_ahead_q ^ {successor_carry[0][PREFIX_LEVELS], 1'b1};
  assign read_plus_one = lookahead_read_q ^ {successor_carry[1][PREFIX_LEVELS], 1'b1};

  always_comb begin
    if (realign) begin
      ahead_tick_moved = realign_ahead_q;
    end else if (jump) begin
      ahead_tick_moved = read_plus_one;
    end else begin
      ahead_tick_moved = ahead_plus_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_tick_ahead_q <= 32'd1;
    end else if (close || realign) begin
      service_tick_ahead_q <= ahead_tick_moved;
    end
  end

  // Keep the slot after the slot in service decoded
  // The calendar looks up this slot through two one-hot halves, because the
  // binary slot would drive its 256-way select through a buffer tree. Each
  // candidate is decoded apart, so the late jump and close only select.
  always_comb begin
    if (realign) begin
      ahead_group_moved = 16'(1) << realign_ahead_q[SLOT_BITS-1:4];
      ahead_index_moved = 16'(1) << realign_ahead_q[3:0];
    end else if (jump) begin
      ahead_group_moved = 16'(1) << read_plus_one[SLOT_BITS-1:4];
      ahead_index_moved = 16'(1) << read_plus_one[3:0];
    end else begin
      ahead_group_moved = 16'(1) << ahead_plus_one[SLOT_BITS-1:4];
      ahead_index_moved = 16'(1) << ahead_plus_one[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_group_q <= 16'h0001;
      ahead_index_q <= 16'h0002;
    end else if (close || realign) begin
      ahead_group_q <= ahead_group_moved;
      ahead_index_q <= ahead_index_moved;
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
    flight_ptr_q <= at_tail ? next_head : walk_ptr;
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
  assign lookahead_select = lookahead_select_q;
  assign lookahead_offset = lookahead_q[2:0];

  // Measure the room to the tick of the next cycle
  // The lag of the slot in service behind the tick is kept in a register, so
  // only a ten-bit subtract of the lookahead distance limits the step. The
  // tick step stays out of the subtract and shifts the fitting steps by one.
  // The distance is never zero, so the room with the step cannot wrap.
  assign lag_small = lag_small_q;
  assign tick_room = 10'(service_lag_q[SLOT_BITS:0]) - 10'(room_distance_q);

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      room_fits[k] = !tick_room[SLOT_BITS+1] && ((tick_room[SLOT_BITS:3] != '0) || (4'(tick_room[2:0]) >= 4'(k)));
    end
  end

  // Limit the step as a thermometer code
  // Bit k of each code says that a step of k slots is allowed. The group bits
  // arrive late, so the step is their code ANDed with the limits from
  // registers, and its one-hot edge selects among sums formed ahead.
  // The run of k slots is masked out of the group and the next one by a mask
  // decoded from the offset, instead of shifting the groups, so the group
  // bits pass one AND-OR of at most eight bits, as in the chain's test.
  // A step that enters the next group therefore lands on its first non-empty
  // slot within the room, not on its first slot, so the head read and the
  // jump that follow never stop on an empty slot before a due one.
  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      span_mask[k] = ((16'(1) << k) - 16'd1) << lookahead_offset;
    end
  end

  always_comb begin
    run_reach[0] = 1'b1;
    room_reach[0] = 1'b1;
    for (int k = 1; k <= 8; k++) begin
      run_reach[k] = (chain_groups & span_mask[k]) == '0;
      room_reach[k] = (!lag_small || (tick_step ? room_fits[k-1] : room_fits[k]))
                      && ((8'd255 - lookahead_distance_q) >= 8'(k));
    end
  end

  assign step_reach = run_reach & room_reach;
  assign step_select = step_reach & ~(step_reach >> 1);

  // Find the next non-empty slot after the slot that a close moves to
  // The lookahead stops at the slot that the close takes, the jump target or
  // the slot after the slot in service, so on its own it would find the slot
  // after it only a cycle later, and a slot one to seven slots on would cost
  // a close onto an empty slot. A slot k past the lookahead, in its group or
  // the next, is taken when it is non-empty, the slots between are empty and
  // the room allows k. Then the close reads its head and the lookahead moves
  // there, so the next close can jump to it. A copy waiting to issue into one
  // of the slots between cancels this, since that slot could fill behind. A
  // copy bound for the lookahead's slot or the chain's slot does not, because
  // the close moves onto the one and reads the head of the other, and the
  // copy holds either slot open in service until it is written. The chain is
  // also taken from an empty slot after the slot in service that the
  // lookahead could step past, because the close moves onto that slot anyway
  // and the step would reach the slot after it only at the next close.
  assign chain_groups = {lookahead_next_group, lookahead_group};

  // Test the copy waiting to issue against the slots that each chain passes
  // The copy's distance past the lookahead, less one, comes from registers,
  // and each chain compares it with a constant, so the test joins the room in
  // front of the group bits.
  assign issue_before = issue_slot + ~lookahead_q[SLOT_BITS-1:0];

  always_comb begin
    for (int k = 2; k <= 8; k++) begin
      issue_passed[k] = issue_ahead && (issue_before < SLOT_BITS'(k - 1));
      chain_open[k] = room_reach[k] && !issue_passed[k];
      chain_bit[k] = (16'(1) << k) << lookahead_offset;
      chain_between[k] = (((16'(1) << k) - 16'd2) << lookahead_offset);
      chain_select[k] = chain_open[k] && ((chain_groups & chain_bit[k]) != '0)
                        && ((chain_groups & chain_between[k]) == '0);
    end
  end

  assign chain_ready = jump ? (lookahead_q[SLOT_BITS-1:0] == jump_slot) : (lookahead_distance_q == 8'd1);
  assign chain = (chain_select != '0) && chain_ready && !realign;

  always_comb begin
    chain_slot = '0;
    chain_distance = '0;
    chain_index = '0;
    chain_cross = 1'b0;
    chain_wrap = 1'b0;
    chain_cross16 = 1'b0;
    for (int k = 2; k <= 8; k++) begin
      chain_slot = chain_slot | (low_candidate[k][SLOT_BITS-1:0] & {SLOT_BITS{chain_select[k]}});
      chain_distance = chain_distance | (SLOT_BITS'(k) & {SLOT_BITS{chain_select[k]}});
      chain_index = chain_index | (index_candidate[k] & {16{chain_select[k]}});
      chain_cross = chain_cross | (group_cross[k] && chain_select[k]);
      chain_wrap = chain_wrap | (low_candidate[k][SLOT_BITS] && chain_select[k]);
      chain_cross16 = chain_cross16 | (group16_cross[k] && chain_select[k]);
    end
  end

  assign chain_tick = {chain_wrap ? lookahead_high_next : lookahead_q[TIME_BITS-1:SLOT_BITS], chain_slot};
  assign chain_group_select = chain_cross ? {lookahead_select_q[GROUPS-2:0], lookahead_select_q[GROUPS-1]} : lookahead_select_q;

  // Form the advanced lookahead and its distance for every step
  // Every result that the step feeds, down to the compares and the decrement
  // at a close, is formed for each step from registers, so the late step only
  // selects.
  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      low_candidate[k] = 9'(lookahead_q[SLOT_BITS-1:0]) + 9'(k);
      gap_candidate[k] = 9'(lookahead_distance_q) + 9'(k);
      gap_less[k] = 9'(lookahead_distance_q) + 9'(k) - 9'd1;
      gap_closing[k] = gap_candidate[k][SLOT_BITS] ? gap_candidate[k] : gap_less[k];
      gap_one[k] = gap_candidate[k] == 9'd1;
      gap_past_one[k] = gap_candidate[k] > 9'd1;
      gap_past_two[k] = gap_candidate[k] > 9'd2;
      group_cross[k] = low_candidate[k][3] != lookahead_q[3];
      append_within[k] = 9'(append_distance) < gap_candidate[k];
    end
  end

  // Mark the first step that enters the next group
  // The reach is a thermometer code, so the step crosses exactly when the
  // reach covers this first crossing step. This keeps the edge detection of
  // the step off the group rotation.
  assign group_first = group_cross & ~(group_cross << 1);
  assign group16_first = group16_cross & ~(group16_cross << 1);

  // Select the results of the step
  // The append test takes the reach instead of the step. append_within rises
  // with the step and the reach falls, so they meet exactly when the append
  // lies within the advanced lookahead.
  always_comb begin
    advanced_low = '0;
    advanced_gap = '0;
    advanced_gap_less = '0;
    advanced_gap_closing = '0;
    advanced_one = 1'b0;
    advanced_past_one = 1'b0;
    advanced_past_two = 1'b0;
    advanced_cross = 1'b0;
    advanced_within = 1'b0;
    for (int k = 0; k <= 8; k++) begin
      advanced_low[2:0] = advanced_low[2:0] | (low_candidate[k][2:0] & {3{step_select[k]}});
      advanced_gap = advanced_gap | (gap_candidate[k] & {(SLOT_BITS+1){step_select[k]}});
      advanced_gap_less = advanced_gap_less | (gap_less[k] & {(SLOT_BITS+1){step_select[k]}});
      advanced_gap_closing = advanced_gap_closing | (gap_closing[k] & {(SLOT_BITS+1){step_select[k]}});
      advanced_one = advanced_one | (gap_one[k] && step_select[k]);
      advanced_past_one = advanced_past_one | (gap_past_one[k] && step_select[k]);
      advanced_past_two = advanced_past_two | (gap_past_two[k] && step_select[k]);
      advanced_cross = advanced_cross | (group_first[k] && step_reach[k]);
      advanced_within = advanced_within | (append_within[k] && step_reach[k]);
    end
    advanced_low[SLOT_BITS:3] = advanced_cross ? group_after : {1'b0, lookahead_q[SLOT_BITS-1:3]};
  end

  // Step over whole empty groups when the step leaves its group
  // When the step enters the next group and that group is no stop, the
  // lookahead takes the first slot of the first group after it that is
  // non-empty in the calendar's group summary, or of the last group that
  // starts within the room and the 255 slots, whichever comes first. After a
  // backlog this crosses the empty slots in a cycle or two instead of one
  // group a cycle. Such a step reads no head, since the read address follows
  // the short step, so the lookahead offers no jump in the next cycle, unless
  // a close leads and reads the lead's head instead. The search runs on
  // absolute group numbers, so no rotation or sum of the lookahead enters it,
  // and the bound's group stops it like a non-empty group.

  // Find the bound without a sum
  // The slot in service plus its lag is always the tick, so a lag below 256
  // at the next cycle puts the bound at the slot of the tick of the next
  // cycle, as for the room, and else at the slot before the slot in service.
  // No copy issued from then on is bound to a slot before the tick of its
  // write, so the slots up to the bound can only fill from the enqueue
  // stages, which the group summary shows. The bound's group select is loaded
  // a cycle ahead from the tick group two cycles on and the lag flag, so the
  // scan starts from a flop instead of a 32-bit mux behind the flag's buffer
  // tree. The close selects last, as for the flag.
  assign service_group_select = GROUPS'(1) << service_slot[SLOT_BITS-1:3];
  assign read_group_select = GROUPS'(1) << jump_slot[SLOT_BITS-1:3];
  assign realign_group_select = GROUPS'(1) << realign_tick_q[SLOT_BITS-1:3];
  assign read_before_select = (jump_slot[2:0] == 3'd0) ? {read_group_select[0], read_group_select[GROUPS-1:1]} : read_group_select;
  assign before_service_select = (service_slot[2:0] == 3'd0) ? {service_group_select[0], service_group_select[GROUPS-1:1]} : service_group_select;
  assign before_moved_select = jump ? read_before_select : service_group_select;
  assign tick_group_next = (tick_step && (&tick_q[2:0])) ? {tick_group_q[GROUPS-2:0], tick_group_q[GROUPS-1]} : tick_group_q;
  assign tick_offset_next = tick_q[2:0] + 3'(tick_step);
  assign tick_group_after = (write_step_one && (&tick_offset_next)) ? {tick_group_next[GROUPS-2:0], tick_group_next[GROUPS-1]}
                                                                    : tick_group_next;
  assign realign_group_after = (write_step_one && (&realign_tick_q[2:0])) ? {realign_group_select[GROUPS-2:0], realign_group_select[GROUPS-1]}
                                                                          : realign_group_select;
  assign bound_within_open = within_open && !(write_step_one && (lag_open[SLOT_BITS-1:0] == 8'hff));
  assign bound_within_moved = within_moved && !(write_step_one && (lag_moved[SLOT_BITS-1:0] == 8'hff));
  assign limit_end_open = bound_within_open ? tick_group_after : before_service_select;
  assign limit_end_moved = bound_within_moved ? tick_group_after : before_moved_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_group_q <= GROUPS'(1);
      limit_end_q <= GROUPS'(1);
      limit_within_q <= 1'b1;
    end else if (realign) begin
      tick_group_q <= realign_group_select;
      limit_end_q <= realign_group_after;
      limit_within_q <= 1'b1;
    end else begin
      tick_group_q <= tick_group_next;
      limit_end_q <= close ? limit_end_moved : limit_end_open;
      limit_within_q <= close ? bound_within_moved : bound_within_open;
    end
  end

  assign limit_offset = limit_within_q ? tick_offset_next : service_slot[2:0] - 3'd1;
  assign limit_end = limit_end_q;
  assign group_stop = group_summary | limit_end;

  assign scan_start = {lookahead_select_q[GROUPS-2:0], lookahead_select_q[GROUPS-1]};

  // Mark the groups from the start up to each group that are all empty
  always_comb begin
    scan_clear = ~group_stop;
    scan_begun = scan_start;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      clear_back = GROUPS'({scan_clear, scan_clear} >> (GROUPS - (1 << level)));
      begun_back = GROUPS'({scan_begun, scan_begun} >> (GROUPS - (1 << level)));
      scan_clear = scan_clear & (scan_begun | clear_back);
      scan_begun = scan_begun | begun_back;
    end
  end

  assign groups_clear = scan_clear;
  assign groups_reached = scan_start | {groups_clear[GROUPS-2:0], groups_clear[GROUPS-1]};
  assign first_stop = group_stop & groups_reached;

  // Allow no step past the bound
  // A bound inside the lookahead's own group at or after the lookahead, or a
  // lookahead ahead of the tick, leaves no group start to step to. A bound
  // inside that group but behind the lookahead lies a lap on, so every other
  // group and that group's first slot are within reach.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_wraps[g] = 32'(lookahead_index_q) >= g;
    end
  end

  assign limit_here = (limit_end & lookahead_select_q) != '0;
  assign reach_open = (!lag_small || !tick_room[SLOT_BITS+1]) && !(limit_here && (limit_offset >= lookahead_offset));

  // Decide the long step and the lead apart from the scan
  // The first stop lies past the group after the lookahead exactly when that
  // group is no stop. It is a non-empty group before the bound exactly when
  // such a group lies between the lookahead and the bound, and that range
  // comes from registers alone.
  always_comb begin
    limit_clear = ~limit_end;
    limit_begun = scan_start;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      limit_back = GROUPS'({limit_clear, limit_clear} >> (GROUPS - (1 << level)));
      limit_begun_back = GROUPS'({limit_begun, limit_begun} >> (GROUPS - (1 << level)));
      limit_clear = limit_clear & (limit_begun | limit_back);
      limit_begun = limit_begun | limit_begun_back;
    end
  end

  assign far_found = (group_summary & limit_clear) != '0;
  assign long_select = first_stop & ~scan_start;
  assign long_open = ((group_stop & scan_start) == '0) && reach_open && !realign;
  assign long_step = advanced_cross && long_open;

  always_comb begin
    long_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (long_select[g]) begin
        long_group = long_group | (SLOT_BITS-3)'(g);
      end
    end
  end

  assign long_wrap = (long_select & group_wraps) != '0;
  assign long_tick = {long_wrap ? lookahead_high_next : lookahead_q[TIME_BITS-1:SLOT_BITS], long_group, 3'd0};
  assign long_distance = {long_group, 3'd0} - service_slot;
  assign long_closing = {long_group, 3'd0} - ahead_slot;

  // Find the next non-empty slot beyond the chain's reach
  // When the eight slots after the lookahead are empty, a close that could
  // chain instead leads to the first non-empty slot of the first stop of the
  // scan, when that is a non-empty group before the bound, or the bound's own
  // group with its first non-empty slot at or before the bound. As for the
  // chain, a copy waiting to issue into one of the slots between cancels the
  // lead, and a copy bound for the lookahead's slot, the lead's slot or a
  // later slot does not. Every input is a register or the calendar's flops,
  // so the close only selects the result, as for the chain.

  // Test the bound's own group apart from the scan
  // The bound group's first slot is picked by the register that marks the
  // group, so the test runs beside the scan and only masks its result.
  always_comb begin
    bound_first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      bound_first = bound_first | (group_offset[g] & {3{limit_end[g]}});
    end
  end

  assign bound_lead = (bound_first <= limit_offset) && !limit_here;
  assign bound_found = bound_lead && ((group_summary & limit_end) != '0);
  assign far_select = first_stop & group_summary & (~limit_end | {GROUPS{bound_lead}});

  always_comb begin
    far_group = '0;
    far_first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      far_group = far_group | ((SLOT_BITS-3)'(g) & {(SLOT_BITS-3){far_select[g]}});
      far_first = far_first | (group_offset[g] & {3{far_select[g]}});
    end
  end

  assign issue_select = GROUPS'(1) << issue_slot[SLOT_BITS-1:3];

  // Find whether the scan reaches the group of the copy waiting to issue
  // It does when that group is the scan's start or every group from the start
  // up to the one before it is clear. That range comes from registers, so
  // only the stops pass one AND-OR, beside the scan instead of behind it.
  assign scan_start_index = lookahead_index_q + 5'd1;
  assign issue_group = issue_slot[SLOT_BITS-1:3];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      from_scan_start[g] = 5'(g) >= scan_start_index;
      from_issue_group[g] = 5'(g) >= issue_group;
    end
  end

  assign before_issue_group = (issue_group >= scan_start_index) ? (from_scan_start & ~from_issue_group)
                                                                : (from_scan_start | ~from_issue_group);
  assign issue_reached = (issue_group == scan_start_index) || ((group_stop & before_issue_group) == '0);

  // Find whether the copy waiting to issue lies at or past the lead's slot
  // The lead is taken only when its group is the first stop, so a copy in
  // that group at or after the group's first non-empty slot lies at or past
  // the lead's slot. The test takes the stop and offset of the copy's group
  // from registers and flops, beside the scan. A copy in the eight slots
  // after the lookahead always lies between.
  always_comb begin
    issue_at_stop = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      issue_at_stop = issue_at_stop | (issue_select[g] && group_stop[g] && (issue_slot[2:0] >= group_offset[g]));
    end
  end

  assign issue_window = issue_before[SLOT_BITS-1:3] == '0;
  assign window_empty = room_reach[8] && ((chain_groups & (16'h01fe << lookahead_offset)) == '0);
  assign far_blocked = issue_ahead && (issue_window || (issue_reached && !issue_at_stop));
  assign far = (far_found || bound_found) && reach_open && window_empty && chain_ready && !far_blocked && !realign;
  assign far_slot = {far_group, far_first};
  assign far_wrap = (far_select & group_wraps) != '0;
  assign far_distance = far_slot - lookahead_q[SLOT_BITS-1:0];
  assign far_tick = {far_wrap ? lookahead_high_next : lookahead_q[TIME_BITS-1:SLOT_BITS], far_slot};

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      far_group16[m] = far_select[2 * m] || far_select[2 * m + 1];
    end
  end

  // Choose the slot that a close leads to, by the chain or beyond it
  assign lead = chain || far;
  assign lead_slot = chain ? chain_slot : far_slot;
  assign lead_tick = chain ? chain_tick : far_tick;
  assign lead_distance = chain ? chain_distance : far_distance;
  assign lead_select = chain ? chain_group_select : far_select;
  assign lead_group16 = chain ? (chain_cross16 ? group16_moved : group16_stay) : far_group16;
  assign lead_index16 = chain ? chain_index : 16'(1) << far_slot[3:0];

  // Form the next group number ahead
  // A step of at most eight slots enters at most the next group, so the
  // crossing only selects the group part of the advanced lookahead.
  assign group_after = {1'b0, lookahead_q[SLOT_BITS-1:3]} + 6'd1;

  // Measure the advanced lookahead from the slot in service
  assign lookahead_high_next = lookahead_q[TIME_BITS-1:SLOT_BITS] + 24'd1;
  assign lookahead_advanced = {advanced_low[SLOT_BITS] ? lookahead_high_next : lookahead_q[TIME_BITS-1:SLOT_BITS], advanced_low[SLOT_BITS-1:0]};

  // Pull the lookahead back to a slot that an append fills
  assign append_distance = append_slot - service_slot;
  assign append_open = append_valid && (append_distance != 8'd0);
  assign service_high_next = service_tick_q[TIME_BITS-1:SLOT_BITS] + 24'd1;
  assign lookahead_appended = {(append_slot < service_slot) ? service_high_next : service_tick_q[TIME_BITS-1:SLOT_BITS], append_slot};
  assign appended_select = GROUPS'(1) << append_slot[SLOT_BITS-1:3];

  // Form the results of a step that enters the next group
  // A long step ends on its target's first slot, so its tick, distance,
  // select and append test follow from registers alone, and advanced_cross,
  // which follows the calendar's group lookup, only picks them. The long step
  // covers the slots up to the next group's first slot and every slot of the
  // clear groups after it. A short step ends on its own slot in the next
  // group and takes the step's selected sums, as a step within the group
  // does, with the group part from group_after.
  always_comb begin
    cross_append_within = 1'b0;
    for (int k = 0; k <= 8; k++) begin
      cross_append_within = cross_append_within | (append_within[k] && group_first[k]);
    end
  end

  assign cross_tick = long_open ? long_tick : {group_after[SLOT_BITS] ? lookahead_high_next : lookahead_q[TIME_BITS-1:SLOT_BITS], group_after[SLOT_BITS-1:3], advanced_low[2:0]};
  assign cross_distance = long_open ? long_distance : advanced_gap[SLOT_BITS-1:0];
  assign cross_closing = long_open ? long_closing : advanced_gap_less[SLOT_BITS-1:0];
  assign cross_select = long_open ? long_select : {lookahead_select_q[GROUPS-2:0], lookahead_select_q[GROUPS-1]};

  // Join the append tests of the short and long steps
  // A short step into the next group shares the in-group step's test. Under a
  // long step the reach covers only the clear next group, so the in-group
  // test implies the long one, and the late test enters through one OR.
  assign clamp_long = append_open && (cross_append_within || ((appended_select & groups_clear) != '0));
  assign clamp_stay = append_open && advanced_within;
  assign clamp_cross = clamp_stay || (long_open && clamp_long);
  assign lookahead_clamp = clamp_stay || (long_step && clamp_long);

  // Restart from the slot after the target when the lookahead reaches no further
  assign restart_cross = clamp_cross ? (append_distance == 8'd1) : (advanced_one && !long_open);
  assign restart_stay = clamp_stay ? (append_distance == 8'd1) : advanced_one;
  assign ahead_restart = advanced_cross ? restart_cross : restart_stay;

  // Pick the result of the step
  // Exactly one pick is set for the open slot and one for a move to the next
  // slot. Each follows the late step bits through a gate or two, and every
  // result bit is an AND-OR of the picks with results formed ahead.
  assign pick_stay = !advanced_cross && !clamp_stay;
  assign pick_cross = advanced_cross && !clamp_cross;
  assign pick_stay_ahead = pick_stay && !restart_stay;
  assign pick_cross_ahead = pick_cross && !restart_cross;
  assign pick_append_ahead = lookahead_clamp && !ahead_restart;

  assign stay_tick = {lookahead_q[TIME_BITS-1:3], advanced_low[2:0]};
  assign lookahead_kept = (stay_tick & {TIME_BITS{pick_stay}})
                          | (cross_tick & {TIME_BITS{pick_cross}})
                          | (lookahead_appended & {TIME_BITS{lookahead_clamp}});
  assign lookahead_ahead = (stay_tick & {TIME_BITS{pick_stay_ahead}})
                           | (cross_tick & {TIME_BITS{pick_cross_ahead}})
                           | (lookahead_appended & {TIME_BITS{pick_append_ahead}})
                           | (ahead_plus_one & {TIME_BITS{ahead_restart}});

  // Move the lookahead
  // A realignment and a jump restart it as well, at the new tick after the
  // slot in service. The result is formed for an open slot, a move to the
  // next slot and a jump apart. The jump picks the move first, so the close,
  // which arrives last and drives every bit, passes a single mux.
  assign lookahead_stay = realign ? realign_ahead_q : lookahead_kept;
  assign lookahead_moved_ahead = realign ? realign_ahead_q : (lead ? lead_tick : lookahead_ahead);
  assign lookahead_moved_jump = realign ? realign_ahead_q : (lead ? lead_tick : read_plus_one);
  assign lookahead_moved = jump ? lookahead_moved_jump : lookahead_moved_ahead;
  assign lookahead_next = close ? lookahead_moved : lookahead_stay;

  // Track the distance of the next lookahead from the next slot in service
  assign kept_distance = (advanced_gap[SLOT_BITS-1:0] & {SLOT_BITS{pick_stay}})
                         | (cross_distance & {SLOT_BITS{pick_cross}})
                         | (append_distance & {SLOT_BITS{lookahead_clamp}});
  assign closing_distance = (advanced_gap_less[SLOT_BITS-1:0] & {SLOT_BITS{pick_stay_ahead}})
                            | (cross_closing & {SLOT_BITS{pick_cross_ahead}})
                            | ((append_distance - 8'd1) & {SLOT_BITS{pick_append_ahead}})
                            | SLOT_BITS'(ahead_restart);
  assign distance_stay = realign ? 8'd1 : kept_distance;
  assign distance_moved_ahead = lead ? lead_distance : closing_distance;
  assign distance_moved = realign ? 8'd1 : (jump ? (lead ? lead_distance : 8'd1) : distance_moved_ahead);
  assign lookahead_distance_next = close ? distance_moved : distance_stay;

  // Keep the lookahead group decoded
  // The group lookup in the calendar selects one of 32 groups by this one-hot
  // copy, because the binary index would drive every mux input through a
  // buffer tree at the start of the lookahead step. Each candidate is decoded
  // apart, so the step only picks the code.
  assign restart_select = GROUPS'(1) << ahead_plus_one[SLOT_BITS-1:3];
  assign kept_select = (lookahead_select_q & {GROUPS{pick_stay}})
                       | (cross_select & {GROUPS{pick_cross}})
                       | (appended_select & {GROUPS{lookahead_clamp}});
  assign ahead_select = (lookahead_select_q & {GROUPS{pick_stay_ahead}})
                        | (cross_select & {GROUPS{pick_cross_ahead}})
                        | (appended_select & {GROUPS{pick_append_ahead}})
                        | (restart_select & {GROUPS{ahead_restart}});

  assign realigned_select = GROUPS'(1) << realign_ahead_q[SLOT_BITS-1:3];
  assign select_stay = realign ? realigned_select : kept_select;
  assign select_moved_ahead = realign ? realigned_select : (lead ? lead_select : ahead_select);
  assign select_moved_jump = realign ? realigned_select : (lead ? lead_select : GROUPS'(1) << read_plus_one[SLOT_BITS-1:3]);
  assign select_moved = jump ? select_moved_jump : select_moved_ahead;
  assign lookahead_select_next = close ? select_moved : select_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookahead_select_q <= GROUPS'(1);
    end else begin
      lookahead_select_q <= lookahead_select_next;
    end
  end

  // Copy the lookahead group and distance for their first loads
  // The calendar matches the group number against the slots in the enqueue
  // pipeline, and the room test subtracts the distance, both at the start of
  // the step. Each copy drives only those, while the registers they copy
  // feed every step's sums. Both blocks carry keep, because synthesis would
  // merge the copies again.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookahead_index_q <= '0;
      room_distance_q <= 8'd1;
    end else begin
      lookahead_index_q <= lookahead_next[SLOT_BITS-1:3];
      room_distance_q <= lookahead_distance_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookahead_q <= 32'd1;
      lookahead_distance_q <= 8'd1;
      lookahead_read_valid_q <= 1'b0;
      lookahead_back_q <= 1'b0;
    end else begin
      lookahead_q <= lookahead_next;
      lookahead_distance_q <= lookahead_distance_next;
      lookahead_read_valid_q <= !realign && !realign_ready && (close ? (lead || (!long_step && read_lookahead_closing))
                                                                       : (!long_step && read_lookahead));
      lookahead_back_q <= lookahead_clamp;
    end
  end

  // Keep the distance of the read slot from the next slot in service
  // A close without a jump moves the slot in service on by one. Ahead of a
  // realignment the register takes the new slot instead, for the calendar.
  always_ff @(posedge clk) begin
    if (realign_ready) begin
      lookahead_read_q <= realign_base_q;
    end else if (close && lead) begin
      lookahead_read_q <= lead_tick;
    end else begin
      lookahead_read_q <= lookahead_advanced;
    end
    if (close && lead) begin
      lookahead_read_gap_q <= 9'(lead_distance);
    end else begin
      lookahead_read_gap_q <= close ? advanced_gap_closing : advanced_gap;
    end
  end

  // Decode the jump slot for the calendar lookups
  // Two one-hot halves of the slot number stand in for the binary select, so
  // the jump slot's non-empty bit reaches the head read valids through an
  // AND-OR tree instead of a 256-way decode. The halves of the lookahead are
  // decoded from its register, and the step only rotates them.
  assign lookahead_group16 = 16'(1) << lookahead_q[SLOT_BITS-1:4];
  assign lookahead_index16 = 16'(1) << lookahead_q[3:0];

  // Keep both group codes as nets
  // Synthesis otherwise folds the rotation into a compare of the group
  // number, which puts an XNOR behind the late crossing.
  assign group16_stay = lookahead_group16;
  assign group16_moved = {lookahead_group16[14:0], lookahead_group16[15]};

  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      index_candidate[k] = 16'({lookahead_index16, lookahead_index16} >> (16 - k));
      group16_cross[k] = low_candidate[k][4] != lookahead_q[4];
    end
  end

  always_comb begin
    advanced_index = '0;
    group16_crossed = 1'b0;
    for (int k = 0; k <= 8; k++) begin
      advanced_index = advanced_index | (index_candidate[k] & {16{step_select[k]}});
      group16_crossed = group16_crossed | (group16_first[k] && step_reach[k]);
    end
  end

  always_comb begin
    if (realign_ready) begin
      jump_group_next = 16'(1) << realign_base_q[SLOT_BITS-1:4];
      jump_index_next = 16'(1) << realign_base_q[3:0];
    end else if (close && lead) begin
      jump_group_next = lead_group16;
      jump_index_next = lead_index16;
    end else begin
      jump_group_next = group16_crossed ? group16_moved : group16_stay;
      jump_index_next = advanced_index;
    end
  end

  always_ff @(posedge clk) begin
    jump_group_q <= jump_group_next;
    jump_index_q <= jump_index_next;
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

  // Keep epoch 2 for the first request after a reset
  // The realignment that takes the reloaded TICK_SHIFT can number the service
  // epoch past 0 when the reload comes late, and the requests must still
  // start at epoch 2. Any later realignment restarts them at its own epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_q <= 1'b0;
    end else if (request_accept) begin
      requested_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 26'd2;
    end else if (realign && requested_q) begin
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

  // Check four terms against their definitions in every cycle after reset
  // The scan's reach of the issue's group equals the group test on the scan,
  // the picked write tick equals the sum on the picked base, the lookahead's
  // group select decodes its group number, by which alone the calendar finds
  // the lookahead's groups and the copies pending in them, and a close leads
  // past no slot that a copy waiting to issue is bound for. The bench runs
  // these checks.
  assign write_ahead_check = 3'(tick_step && !realign) + 3'(write_step_one) + 3'(write_step_two) + 3'(write_step_three)
                             + 3'(&((now_low_q[2:0] + 3'd4) | ~tick_mask_next));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (issue_reached == ((issue_select & groups_reached) != '0));
      assert (write_tick_next == (realign ? realign_tick_q : tick_q) + TIME_BITS'(write_ahead_check));
      assert (lookahead_select_q == GROUPS'(1) << lookahead_index_q);
      assert (!(close && lead && issue_ahead) || (issue_before >= lead_distance - 8'd1));
    end
  end

endmodule
