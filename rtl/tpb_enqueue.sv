// Enqueue unit

module tpb_enqueue
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] tick_shift,
  input  logic [2:0] cfg_dup_gap,

  // Time base
  input  logic [TIME_BITS-1:0] now,
  input  logic [TIME_BITS-1:0] current_tick,
  // Bits 9:8 of the slot in service are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIME_BITS-1:0] service_tick,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [EPOCH_BITS-1:0] service_epoch,

  // Packets from the ingress
  input  logic in_pkt_valid,
  output logic in_pkt_ready,
  input  cell_t in_pkt_head,
  input  logic [TIME_BITS-1:0] in_pkt_release,
  input  logic [3:0] in_pkt_copies,
  input  logic [5:0] in_pkt_last_bytes,
  input  logic [7:0] in_pkt_cells,
  input  logic in_pkt_discard,
  input  logic place_take,
  input  logic place_return,
  output logic packet_room,

  // Packets from the stage-in
  input  logic si_pkt_valid,
  output logic si_pkt_ready,
  input  cell_t si_pkt_head,
  input  logic [TIME_BITS-1:0] si_pkt_release,
  input  logic [3:0] si_pkt_copies,
  input  logic [5:0] si_pkt_last_bytes,
  input  logic [7:0] si_pkt_cells,

  // Packets diverted by the stage-out
  input  logic so_div_valid,
  output logic so_div_ready,
  input  cell_t so_div_head,
  input  logic [TIME_BITS-1:0] so_div_release,
  input  logic [3:0] so_div_copies,
  input  logic [5:0] so_div_last_bytes,
  input  logic [7:0] so_div_cells,

  // Calendar
  output logic append_valid,
  output logic [NUM_SLOTS/8-1:0] append_pending_group,
  output logic [7:0] append_pending_offset,
  output logic [SLOT_BITS-1:0] append_slot,
  output desc_ptr_t append_tail,
  output logic append_head_valid,
  output desc_ptr_t append_head,
  output logic [NUM_SLOTS/8-1:0] lookup_pending_group,
  output logic [7:0] lookup_pending_offset,
  output logic [SLOT_BITS-1:0] lookup_slot,
  output logic [15:0] lookup_group,
  output logic [15:0] lookup_index,
  input  logic lookup_nonempty,
  input  desc_ptr_t lookup_tail,

  // Scheduler
  input  logic [TIME_BITS-1:0] write_tick,
  input  logic [TIME_BITS-1:0] write_tick_next,
  input  logic [SLOT_BITS-1:0] late_slot,
  output logic append_to_service,
  output logic issue_ahead,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic commit_valid,
  output logic [SLOT_BITS-1:0] commit_slot,

  // Descriptor writes
  output logic write_valid,
  input  logic write_ready,
  output desc_ptr_t write_ptr,
  output logic [DESC_WORD_BITS-1:0] write_data,

  // Far lists
  output logic far_pop_valid,
  input  logic far_pop_ready,
  output desc_ptr_t far_pop_head,
  output logic far_pop_nearest,
  input  logic far_pop_done,
  input  desc_ptr_t far_pop_next,

  // Returned descriptors
  input  logic walk_free_valid,
  input  desc_ptr_t walk_free_ptr,
  input  logic close_free_valid,
  input  desc_ptr_t close_free_ptr,
  input  logic stage_free_valid,
  input  desc_ptr_t stage_free_ptr,

  // Headroom returns
  input  logic [4:0] so_release,
  output logic [5:0] desc_credit,

  // Status
  output logic [10:0] desc_free,
  output logic ev_late
);

  localparam int CACHE_DEPTH = 16;
  localparam int QUARTERS = 4;
  localparam int QUARTER_BITS = NUM_DESC / QUARTERS;
  localparam int WORD_BITS = 32;
  localparam int QUARTER_WORDS = QUARTER_BITS / WORD_BITS;
  localparam int FREE_SOURCES = 4;
  localparam int HALF_BITS = TIME_BITS / 2;
  localparam int COMPARE_GROUPS = 8;
  localparam int PREFIX_LEVELS = 5;
  localparam int KEPT_SUMS = 3;
  localparam int STEP_SUMS = 9;
  localparam int STEP_LOW = 6;
  localparam int STEP_BLOCKS = 7;
  localparam int WAIT_DEPTH = 32;
  localparam int WAIT_TICK_BITS = 12;
  localparam int TICK_SPLIT = 10;
  localparam int HIGH_BITS = TIME_BITS - TICK_SPLIT;
  localparam int ORDER_COMPARES = 3 * WAIT_DEPTH + 4;
  localparam int ORDER_GROUPS = 3;
  localparam int SOON_CYCLES = 16;
  localparam int PACKET_PLACES = 32;
  localparam int FLAGS = 12;
  localparam int NEAR_COMPARES = 5;
  localparam int QUEUE_DEPTH = 32;
  localparam int SLOT_GROUPS = NUM_SLOTS / 8;

  // Configuration and time copies
  logic [1:0] tick_shift_q;
  logic [2:0] dup_gap_q;
  logic [TIME_BITS-1:0] tick_mask;
  logic [2:0] tick_gap_q;
  logic [5:0] release_gap_q;
  logic [TIME_BITS-1:0] previous_now_q;
  logic [HIGH_BITS-1:0] service_high_q;
  logic [EPOCH_BITS-1:0] service_epoch_q;
  logic [EPOCH_BITS-1:0] list_target_q;
  logic [SLOT_BITS-1:0] service_slot;

  // Input stage
  logic input_valid;
  cell_t input_head;
  logic [TIME_BITS-1:0] input_release;
  logic [3:0] input_copies;
  logic [5:0] input_last_bytes;
  logic [7:0] input_cells;
  logic input_discard;
  logic [4:0] valid_next;

  // Packet places
  logic take_q;
  logic return_q;
  logic input_counted;
  logic [5:0] packets_q;
  logic [5:0] packets_up;
  logic packet_room_q;

  logic p0_valid_q;
  cell_t p0_head_q;
  logic [TIME_BITS-1:0] p0_release_q;
  logic [3:0] p0_copies_q;
  logic [5:0] p0_last_bytes_q;
  logic [7:0] p0_cells_q;
  logic p0_discard_q;

  // Ceiling stage
  logic p1_valid_q;
  logic [TIME_BITS-1:0] p1_ceiling_q;
  logic [TIME_BITS-1:0] p1_floor_q;
  logic [TIME_BITS-1:0] p1_base_q;
  cell_t p1_head_q;
  logic [TIME_BITS-1:0] p1_release_q;
  logic [3:0] p1_copies_q;
  logic [5:0] p1_last_bytes_q;
  logic [7:0] p1_cells_q;
  logic p1_discard_q;

  // Distance stage
  logic p2_valid_q;
  logic [TIME_BITS-1:0] p2_ahead_q;
  logic [TIME_BITS-1:0] p2_base_q;
  cell_t p2_head_q;
  logic [TIME_BITS-1:0] p2_release_q;
  logic [3:0] p2_copies_q;
  logic [5:0] p2_last_bytes_q;
  logic [7:0] p2_cells_q;
  logic p2_discard_q;
  logic [TIME_BITS-1:0] release_distance;
  logic [TIME_BITS-1:0] ahead_ticks;

  // Kept prefix sums
  logic [KEPT_SUMS-1:0][TIME_BITS-1:0] kept_a;
  logic [KEPT_SUMS-1:0][TIME_BITS-1:0] kept_b;
  logic [KEPT_SUMS-1:0] kept_carry_in;
  (* keep *) logic [KEPT_SUMS-1:0][PREFIX_LEVELS:0][TIME_BITS-2:0] kept_generate;
  (* keep *) logic [KEPT_SUMS-1:0][PREFIX_LEVELS-1:0][TIME_BITS-2:0] kept_propagate;
  logic [KEPT_SUMS-1:0][TIME_BITS-1:0] kept_sum;

  // Kept small steps
  logic [TIME_BITS-1:0] step_base [STEP_SUMS];
  logic [STEP_LOW-1:0] step_add [STEP_SUMS];
  logic [STEP_LOW:0] step_low [STEP_SUMS];
  (* keep *) logic [STEP_BLOCKS-1:0] step_block_ones [STEP_SUMS];
  (* keep *) logic [STEP_BLOCKS-1:0] step_below_ones [STEP_SUMS];
  (* keep *) logic [TIME_BITS-1:STEP_LOW] step_ones_to [STEP_SUMS];
  logic [TIME_BITS-1:0] step_sum [STEP_SUMS];

  // Tick stage
  logic p3_valid_q;
  logic [TIME_BITS-1:0] p3_tick_q;
  cell_t p3_head_q;
  logic [TIME_BITS-1:0] p3_release_q;
  logic [3:0] p3_copies_q;
  logic [5:0] p3_last_bytes_q;
  logic [7:0] p3_cells_q;
  logic p3_discard_q;

  logic [NEAR_COMPARES-1:0][EPOCH_BITS-1:0] near_epoch;
  logic near_q;
  logic load_near;
  (* keep *) logic [NEAR_COMPARES-1:0][COMPARE_GROUPS-2:0] near_below;
  (* keep *) logic [NEAR_COMPARES-1:0][COMPARE_GROUPS-2:0] near_equal;
  (* keep *) logic [NEAR_COMPARES-1:0][EPOCH_BITS-3:0] near_step;
  logic [NEAR_COMPARES-1:0][3:0] near_below_pair;
  logic [NEAR_COMPARES-1:0][3:1] near_equal_pair;
  logic [NEAR_COMPARES-1:0][1:0] near_below_quad;
  logic [NEAR_COMPARES-1:0] near_equal_high;
  logic [NEAR_COMPARES-1:0] near_sign;
  logic [NEAR_COMPARES-1:0] near_same;
  logic [NEAR_COMPARES-1:0] near_next;
  logic [NEAR_COMPARES-1:0][2:0] near_low_gap;
  logic [NEAR_COMPARES-1:0] near_found;
  logic [FLAGS-1:0][TIME_BITS-1:0] flag_tick;
  logic [FLAGS-1:0][TIME_BITS-1:0] flag_write;
  (* keep *) logic [FLAGS-1:0][COMPARE_GROUPS-1:0] group_below;
  (* keep *) logic [FLAGS-1:0][COMPARE_GROUPS-1:0] group_equal;
  (* keep *) logic [FLAGS-1:0][3:0] pair_below;
  (* keep *) logic [FLAGS-1:0][3:0] pair_equal;
  logic [FLAGS-1:0][1:0] quad_below;
  logic [FLAGS-1:0][1:0] quad_equal;
  logic [FLAGS-1:0] tick_below;
  logic [FLAGS-1:0] tick_begun;
  logic new_begun_q;
  logic rest_begun_q;
  logic begun_next;
  logic p4_far_next;
  logic issue_ahead_q;
  logic [SLOT_GROUPS-1:0] lookup_pending_group_q;
  logic [7:0] lookup_pending_offset_q;
  logic [SLOT_GROUPS-1:0] append_pending_group_q;
  logic [7:0] append_pending_offset_q;

  // Issue stage
  logic p4_valid_q;
  logic [TIME_BITS-1:0] p4_tick_q;
  logic [TIME_BITS-1:0] p4_tick_plus_q;
  logic [TIME_BITS-1:0] p4_release_q;
  logic [2:0] p4_offset_q;
  cell_t p4_head_q;
  logic [3:0] p4_copies_q;
  logic [5:0] p4_last_bytes_q;
  logic [7:0] p4_cells_q;
  logic p4_discard_q;
  logic p4_far_q;
  logic p4_begun_q;
  logic [SLOT_BITS-1:0] issue_target;
  logic [3:0] p4_left_q;
  logic p4_ready;
  logic p4_fire;
  logic p4_last;
  logic p4_done;
  logic p4_take;
  logic rest_valid;
  logic rest_free;
  logic stage_empties;
  logic take_new;
  logic take_wait;
  logic [TIME_BITS-1:0] take_tick;
  logic [TIME_BITS-1:0] take_tick_plus;
  logic [TIME_BITS-1:0] take_release;
  logic [2:0] take_offset;
  cell_t take_head;
  logic [3:0] take_copies;
  logic [3:0] take_left;
  logic [5:0] take_last_bytes;
  logic [7:0] take_cells;

  // Widening of the first waiting tick
  logic [HIGH_BITS-1:0] high_up;
  logic [HIGH_BITS-1:0] high_up_two;
  logic [HIGH_BITS-1:0] high_down;
  logic [HIGH_BITS-1:0] high_down_two;
  logic first_base;
  logic first_up;
  logic [TICK_SPLIT-1:0] first_low_plus;
  logic [TICK_SPLIT+2:0] first_low_shifted;
  logic [TICK_SPLIT+2:0] first_low_release;
  logic first_carry;
  logic first_borrow;
  logic [HIGH_BITS-1:0] first_high;
  logic [HIGH_BITS-1:0] first_high_plus;
  logic [HIGH_BITS-1:0] first_high_release;
  logic [TIME_BITS-1:0] first_tick_wide;
  logic [TIME_BITS-1:0] first_release;

  // Waiting packets
  typedef struct packed {
    cell_t head;
    logic [3:0] copies;
    logic [3:0] left;
    logic [WAIT_TICK_BITS-1:0] tick;
    logic [WAIT_TICK_BITS-1:0] age;
    logic [2:0] offset;
  } wait_entry_t;

  logic [WAIT_TICK_BITS-1:0] arrival_q;
  logic [WAIT_TICK_BITS-1:0] p3_age_q;
  logic [WAIT_TICK_BITS-1:0] p4_age_q;
  logic [WAIT_TICK_BITS-1:0] take_age;

  wait_entry_t wait_q [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] wait_valid_q;
  logic [WAIT_DEPTH-1:0] wait_valid_next;
  logic [WAIT_DEPTH+2:0] valid_wide;
  logic wait_empty;
  logic insert_new;
  logic insert_rest;
  logic rest_ahead;
  logic new_ahead;
  logic [WAIT_DEPTH+1:0] up_to_new_wide;
  logic [WAIT_DEPTH+1:0] before_rest_wide;
  logic [WAIT_DEPTH-1:0] ahead_of_new;
  logic [WAIT_DEPTH-1:0] ahead_of_rest;
  logic [WAIT_DEPTH-1:0] new_at;
  logic [WAIT_DEPTH-1:0] rest_at;
  logic [WAIT_DEPTH-1:0] new_passed;
  logic [WAIT_DEPTH-1:0] rest_passed;
  logic [WAIT_DEPTH-1:0] from_next;
  logic [WAIT_DEPTH-1:0] from_previous;
  logic [WAIT_DEPTH-1:0] from_second;
  wait_entry_t new_entry;
  wait_entry_t rest_entry;
  cell_t first_head;
  logic [3:0] first_copies;
  logic [3:0] first_left;
  logic [WAIT_TICK_BITS-1:0] first_tick;
  logic [2:0] first_offset;
  logic [2:0] new_offset;
  logic [WAIT_TICK_BITS-1:0] new_tick;
  logic [WAIT_TICK_BITS-1:0] rest_tick;
  logic [WAIT_TICK_BITS-1:0] soon_tick_q;
  logic [WAIT_TICK_BITS-1:0] order_left [ORDER_COMPARES];
  logic [WAIT_TICK_BITS-1:0] order_right [ORDER_COMPARES];
  (* keep *) logic [ORDER_GROUPS-1:0] order_below [ORDER_COMPARES];
  (* keep *) logic [ORDER_GROUPS-1:0] order_equal [ORDER_COMPARES];
  logic [ORDER_COMPARES-1:0] order_before;
  logic [ORDER_COMPARES-1:0] order_same;
  logic [WAIT_DEPTH-1:0] wait_up_to_new;
  logic [WAIT_DEPTH-1:0] wait_before_rest;
  logic new_before_rest;
  logic front_soon;
  logic rest_soon;
  logic new_soon;
  logic new_unsorted;
  logic new_storable;
  logic new_candidate;
  logic new_over_rest;
  logic new_over_front;
  logic rest_over_front;
  logic rest_open;
  logic keep_rest;
  logic new_with_rest;
  logic new_alone;
  logic new_chosen;

  // Queue of late, far and discarded packets
  typedef struct packed {
    cell_t head;
    logic [3:0] copies;
    logic [TIME_BITS-1:0] tick;
    logic [2:0] offset;
    logic [WAIT_TICK_BITS-1:0] age;
    logic [5:0] last_bytes;
    logic [7:0] cells;
    logic discard;
  } queue_entry_t;

  queue_entry_t queue_q [QUEUE_DEPTH];
  queue_entry_t queue_entry;
  queue_entry_t ring_front;
  queue_entry_t queue_front;
  logic [TIME_BITS-1:0] queue_second_tick;
  logic ring_pop;
  logic loose_any;
  logic soon_near;
  logic loose_stalled;
  logic loose_preempted;
  logic p4_loose_q;
  logic hold_valid_q;
  cell_t hold_head_q;
  logic [3:0] hold_copies_q;
  logic [3:0] hold_left_q;
  logic [TIME_BITS-1:0] hold_tick_q;
  logic [2:0] hold_offset_q;
  logic [WAIT_TICK_BITS-1:0] hold_age_q;
  logic [5:0] hold_last_bytes_q;
  logic [7:0] hold_cells_q;
  logic hold_discard_q;
  logic hold_near_q;
  logic hold_begun_q;
  logic [TIME_BITS-1:0] hold_tick_next;
  logic [QUEUE_DEPTH-1:0] queue_read_q;
  logic [QUEUE_DEPTH-1:0] queue_write_q;
  logic [5:0] queue_count_q;
  logic [5:0] queue_count_next;
  logic queue_any_q;
  logic queue_one_q;
  logic queue_near_q;
  logic queue_begun_q;
  logic queue_begun;
  logic queue_far;
  logic queue_first;
  logic queue_over_rest;
  logic queue_chosen;
  logic queue_to_front;
  logic take_queue;
  logic push_new;
  logic [TIME_BITS-1:0] queue_tick_less;
  logic [TIME_BITS-1:0] queue_release;
  logic [3:0] queue_left;

  logic [HALF_BITS:0] late_low;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [HALF_BITS-1:0] late_generate [5];
  (* keep *) logic [HALF_BITS-1:0] late_propagate [5];
  /* verilator lint_on UNUSEDSIGNAL */
  logic late_sign;

  // Lookup stage
  logic p5_valid_q;
  logic p5_far_q;
  logic p5_near_q;
  logic [SLOT_BITS-1:0] p5_slot_q;
  logic [15:0] p5_group_q;
  logic [15:0] p5_index_q;
  logic [EPOCH_BITS-1:0] p5_epoch_q;
  logic [TIME_BITS-1:0] p5_release_q;
  cell_t p5_head_q;
  logic [3:0] p5_copies_q;
  logic [5:0] p5_last_bytes_q;
  logic [7:0] p5_cells_q;
  logic p5_discard_q;
  logic p5_late_live_q;
  logic p5_late_carry_q;
  logic [HALF_BITS-1:0] p5_late_time_q;
  desc_ptr_t p5_first_q;
  desc_ptr_t p5_second_q;
  logic p5_free;
  logic p5_valid_next;
  logic p5_far_next;

  logic lookup_forward;
  logic [EPOCH_BITS-1:0] list_offset;
  logic [2:0] far_list;

  // Write stage
  logic p6_valid_q;
  logic p6_far_q;
  logic p6_near_q;
  logic p6_write_far_q;
  logic p6_phase_q;
  logic [SLOT_BITS-1:0] p6_slot_q;
  logic p6_nonempty_q;
  desc_ptr_t p6_tail_q;
  logic [2:0] p6_list_q;
  logic [TIME_BITS-1:0] p6_release_q;
  cell_t p6_head_q;
  logic [3:0] p6_copies_q;
  logic [5:0] p6_last_bytes_q;
  logic [7:0] p6_cells_q;
  logic p6_discard_q;
  logic p6_late_q;
  desc_ptr_t p6_first_q;
  desc_ptr_t p6_second_q;
  desc_ptr_t p6_far_tail_q;
  logic write_go;
  logic p6_fire;
  logic p6_done;
  logic p6_free;
  logic p6_valid_next;
  logic p6_far_next;
  logic p6_phase_next;
  logic pipe_open_q;
  logic p6_last_q;
  logic far_stages_q;
  logic far_stages_next;
  desc_ptr_t p6_new_tail;
  logic ev_late_q;

  near_desc_t near_word;
  far_desc_t far_word;
  far_extension_t extension_word;
  far_desc_t link_word;

  // Far lists
  desc_ptr_t far_head_q [FAR_LISTS];
  desc_ptr_t far_tail_q [FAR_LISTS];
  desc_ptr_t far_head_next [FAR_LISTS];
  desc_ptr_t far_head_moved [FAR_LISTS];
  desc_ptr_t far_tail_moved [FAR_LISTS];
  logic [FAR_LISTS-1:0] moved_nonempty;
  logic [FAR_LISTS-1:0] appended;
  logic far_append;
  logic popped_tail_kept;
  logic popped_tail_appended;
  desc_ptr_t far_tail_next [FAR_LISTS];
  logic [FAR_LISTS-1:0] far_nonempty_q;
  logic [FAR_LISTS-1:0] far_nonempty_next;
  logic [2:0] first_list_q;
  logic [FAR_LISTS-1:0] settled_nonempty;
  logic [FAR_LISTS-1:0] popped_kept;
  logic [FAR_LISTS-1:0] popped_emptied;
  logic popped_nonempty;
  logic [2:0] first_if_kept;
  logic [2:0] first_if_emptied;
  logic [2:0] first_if_settled;
  logic [2:0] first_list_next;
  logic [EPOCH_BITS-1:0] list_base_q;
  logic pop_busy_q;
  logic [2:0] pop_list_q;
  logic shift_pending_q;
  logic [EPOCH_BITS-1:0] list_base_next;
  logic [EPOCH_BITS-1:0] list_base_shifted;
  logic [EPOCH_BITS-1:0] list_target_now;
  logic shift_pending_next;
  logic shift_merge;
  logic shift_ready;
  logic shift_select;
  logic merge_hold;
  logic merge_armed_next;
  logic merge_armed_q;
  logic shift_now;
  logic shift_write;

  // Free list
  logic [NUM_DESC-1:0] bitmap_q;
  logic [NUM_DESC-1:0] bitmap_next;
  logic [2:0] word_index_q [QUARTERS];
  logic [2:0] word_index_next [QUARTERS];
  logic [WORD_BITS-1:0] work_word_q [QUARTERS];
  logic [2:0] work_index_q [QUARTERS];
  logic [WORD_BITS-1:0] lowest_free [QUARTERS];
  logic [QUARTERS-1:0] work_empty;
  logic [QUARTERS-1:0] extract;
  logic [QUARTERS-1:0] found_valid_q;
  desc_ptr_t found_ptr_q [QUARTERS];
  logic push_enable;
  logic [2:0] push_count;
  logic [3:0] push_offset [QUARTERS];
  logic [5:0] push_turn_q;
  logic [1:0] push_start;
  desc_ptr_t cache_q [CACHE_DEPTH];
  logic [CACHE_DEPTH-1:0] cache_read_q;
  logic [3:0] cache_write_q;
  logic [4:0] cache_count_q;
  logic [4:0] cache_count_next;
  logic [4:0] cache_count_pushed;
  logic [4:0] cache_count_less_one;
  logic [4:0] cache_count_less_two;
  logic cache_one_next;
  logic cache_two_next;
  logic cache_ready_q;
  desc_ptr_t cache_first;
  desc_ptr_t cache_second;
  logic [1:0] take_count;
  logic [FREE_SOURCES-1:0] free_valid_q;
  desc_ptr_t free_ptr_q [FREE_SOURCES];
  logic [2:0] free_count;
  logic return_valid;
  logic [10:0] desc_free_q;
  logic [10:0] desc_free_returned;
  logic [10:0] desc_free_next;
  logic near_done_q;
  logic [5:0] desc_credit_q;

  // Tell whether tick a comes before tick b among the waiting packets
  // Their ticks lie within 2^10 of the slot in service, so twelve low bits decide.
  function automatic logic tick_less(input logic [WAIT_TICK_BITS-1:0] a, input logic [WAIT_TICK_BITS-1:0] b);
    logic [WAIT_TICK_BITS-1:0] difference;
    difference = a - b;
    return difference[WAIT_TICK_BITS-1];
  endfunction

  // Add through a parallel prefix of carries
  // Synthesis maps + and - to a ripple chain, which is over 600 ps at 32 bits
  // after placement, so the time and epoch arithmetic uses this instead.
  function automatic logic [TIME_BITS-1:0] prefix_sum(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b, input logic carry_in);
    logic [TIME_BITS-1:0] half_sum;
    logic [TIME_BITS-1:0] carry_generate;
    logic [TIME_BITS-1:0] carry_propagate;
    logic [TIME_BITS-1:0] generate_step;
    logic [TIME_BITS-1:0] propagate_step;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int step = 1; step < TIME_BITS; step = step * 2) begin
      generate_step = carry_generate;
      propagate_step = carry_propagate;
      for (int i = step; i < TIME_BITS; i++) begin
        generate_step[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - step]);
        propagate_step[i] = carry_propagate[i] & carry_propagate[i - step];
      end
      carry_generate = generate_step;
      carry_propagate = propagate_step;
    end
    return half_sum ^ {carry_generate[TIME_BITS-2:0], carry_in};
  endfunction

  // Keep only the lowest set bit of a bitmap word
  function automatic logic [WORD_BITS-1:0] lowest_one(input logic [WORD_BITS-1:0] word);
    logic [WORD_BITS-1:0] below;
    below = word << 1;
    for (int step = 1; step < WORD_BITS; step = step * 2) begin
      below = below | (below << step);
    end
    return word & ~below;
  endfunction

  // Keep descriptor ptr at bit {ptr[1:0], ptr[9:2]} of the free bitmap
  // Each quarter of the bitmap then holds one descriptor macro.
  function automatic logic [DESC_BITS-1:0] bitmap_index(input desc_ptr_t pointer);
    return {pointer[1:0], pointer[DESC_BITS-1:2]};
  endfunction

  // Take the far list placeholders out of the reset bitmap
  function automatic logic [NUM_DESC-1:0] reset_bitmap();
    logic [NUM_DESC-1:0] bitmap;
    bitmap = '1;
    for (int k = 0; k < FAR_LISTS; k++) begin
      bitmap[bitmap_index(DESC_BITS'(k))] = 1'b0;
    end
    return bitmap;
  endfunction

  localparam logic [NUM_DESC-1:0] BITMAP_RESET = reset_bitmap();

  // Encode a one-hot word
  function automatic logic [4:0] one_hot_index(input logic [WORD_BITS-1:0] word);
    logic [4:0] index;
    index = '0;
    for (int b = 0; b < WORD_BITS; b++) begin
      if (word[b]) begin
        index = index | 5'(b);
      end
    end
    return index;
  endfunction

  // Register the configuration
  // TICK_SHIFT comes from the scheduler, which takes a written value only as
  // it renumbers its tick count, so a packet is measured on the count it is
  // placed on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_shift_q <= TICK_SHIFT_RESET;
      dup_gap_q <= DUP_GAP_RESET;
    end else begin
      tick_shift_q <= tick_shift;
      dup_gap_q <= cfg_dup_gap;
    end
  end

  always_comb begin
    case (tick_shift_q)
      2'd0: tick_mask = 32'h0;
      2'd1: tick_mask = 32'h1;
      2'd2: tick_mask = 32'h3;
      default: tick_mask = 32'h7;
    endcase
  end

  // Register the gaps between copies
  always_ff @(posedge clk) begin
    tick_gap_q <= dup_gap_q;
    release_gap_q <= 6'(dup_gap_q) << tick_shift_q;
  end

  // Keep copies of the time base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_target_q <= 26'd3;
    end else begin
      list_target_q <= list_target_now;
    end
  end

  always_ff @(posedge clk) begin
    previous_now_q <= now;
    service_high_q <= service_tick[TIME_BITS-1:TICK_SPLIT];
    service_epoch_q <= service_epoch;
  end

  assign service_slot = service_tick[SLOT_BITS-1:0];

  // Stall the issue, lookup and write stages
  assign write_go = write_ready && !shift_select;
  assign p6_fire = p6_valid_q && write_go;
  assign p6_done = p6_fire && p6_last_q;
  assign p6_free = !p6_valid_q || p6_done;
  assign p5_free = pipe_open_q || (write_go && p6_last_q);

  // Hold a packet from the queue while a far packet is in the lookup stage
  // Issued now, it would wait behind that packet's second word, and a near
  // packet due soon that reaches the issue stage next would wait a cycle
  // more. Held, it issues a cycle later and is written in the same cycle,
  // and it can move aside for the near packet.
  assign p4_ready = p4_valid_q && cache_ready_q && !(p4_far_q && shift_pending_q) && !(p4_loose_q && p5_valid_q && p5_far_q);
  assign p4_fire = p4_ready && !merge_hold && p5_free;

  // Keep the write and lookup stages' state for the stalls in flops
  assign p5_valid_next = p5_free ? p4_fire : p5_valid_q;
  assign p5_far_next = p4_fire ? p4_far_q : p5_far_q;
  assign p6_valid_next = p6_free ? p5_valid_q : p6_valid_q;
  assign p6_far_next = (p6_free && p5_valid_q) ? p5_far_q : p6_far_q;
  assign p6_phase_next = !p6_free && (p6_phase_q || p6_fire);

  assign far_stages_next = (p5_valid_next && p5_far_next) || (p6_valid_next && p6_far_next);

  // Keep a near copy in the lookup and write stages as flags
  // The calendar shows their slots to the scheduler's lookahead, which has
  // little time left, so each flag comes from its own flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_open_q <= 1'b1;
      p6_last_q <= 1'b1;
      far_stages_q <= 1'b0;
      p5_near_q <= 1'b0;
      p6_near_q <= 1'b0;
    end else begin
      pipe_open_q <= !p5_valid_next || !p6_valid_next;
      p6_last_q <= !p6_far_next || p6_phase_next;
      far_stages_q <= far_stages_next;
      p5_near_q <= p5_valid_next && !p5_far_next;
      p6_near_q <= p6_valid_next && !p6_far_next;
    end
  end

  // Choose the packet that issues next
  // Every near packet that has not finished issuing is ordered by the tick of
  // its next copy and, on equal ticks, by arrival, and the issue stage takes
  // the first of the rest of its own packet, the new packet and the first
  // waiting packet. Copies of one slot then issue in arrival order, since an
  // older packet with a copy in the slot always comes first. Late, far and
  // discarded packets take no place in that order. They wait in a queue of
  // their own in arrival order, and each counts as due SOON_CYCLES after the
  // write tick, so that it goes ahead of every near packet not yet due soon
  // but cannot pass one about to be due. The new packet stands for the queue
  // while the queue is empty. Every order term comes from flops, and the fire
  // only selects.
  assign p4_last = p4_far_q || (p4_left_q == 4'd0);
  assign new_over_rest = new_unsorted ? !rest_soon : new_before_rest;
  assign new_over_front = new_unsorted ? !front_soon : !wait_up_to_new[0];
  assign rest_over_front = !wait_before_rest[0];

  // Order the candidates with and without a rest
  assign loose_any = hold_valid_q || queue_any_q;
  assign new_candidate = p3_valid_q && (!new_unsorted || !loose_any);
  assign keep_rest = (!new_candidate || !new_over_rest) && rest_over_front;
  assign new_with_rest = new_candidate && new_over_rest && new_over_front;
  assign new_alone = new_candidate && new_over_front;

  // Put the queue's front ahead of the near candidates not due soon
  assign soon_near = front_soon || (new_storable && new_soon);
  assign queue_first = loose_any && !soon_near;
  assign queue_over_rest = queue_first && !rest_soon;

  // Select by the fire
  // A rest whose next copy has begun by its write cannot wait in an entry,
  // because its tick may lie too far back for the twelve bits of an entry.
  // That copy goes to the late slot, so it takes no place in the order, and
  // the rest stays in the issue stage. When the packet came from the queue or
  // stood for it and a near packet due soon waits, the rest moves to the hold
  // register instead, which stands at the front of the queue, and the better
  // of the new packet and the first waiting one issues. A rest of a waiting
  // packet whose tick began while it waited stays, since it comes first by
  // its own tick. A packet from the queue that cannot issue in this cycle,
  // behind a far packet in the lookup stage or the far lists' shift, moves
  // to the hold register in the same way. Its stall comes from flops, so the
  // move needs no fire.
  assign p4_done = p4_fire && p4_last;
  assign rest_valid = p4_fire && !p4_last;
  assign rest_free = !rest_begun_q;
  assign rest_open = rest_valid && rest_free;
  assign loose_stalled = p4_valid_q && p4_loose_q
                         && ((p5_valid_q && p5_far_q) || (!pipe_open_q && !p6_last_q) || (p4_far_q && shift_pending_q));
  assign loose_preempted = p4_loose_q && soon_near && ((rest_valid && !rest_free) || loose_stalled);
  assign stage_empties = !p4_valid_q || p4_done;
  assign take_queue = stage_empties ? queue_first : (rest_open && queue_over_rest);
  assign take_new = stage_empties ? (new_alone && !queue_first)
                                  : ((rest_open && new_with_rest && !queue_over_rest)
                                     || (loose_preempted && new_storable && !wait_up_to_new[0]));
  assign take_wait = stage_empties ? (!wait_empty && !new_alone && !queue_first)
                                   : ((rest_open && !keep_rest && !new_with_rest && !queue_over_rest)
                                      || (loose_preempted && !(new_storable && !wait_up_to_new[0])));
  assign p4_take = take_new || take_wait || take_queue;

  // Store or queue every packet that does not issue next
  assign insert_rest = rest_open && (!keep_rest || queue_over_rest);
  assign insert_new = new_storable && !take_new;
  assign push_new = p3_valid_q && new_unsorted && !take_new;

  // Move the packet stages in every cycle
  // The tick stage's packet always leaves, for the issue stage, the store or
  // the queue, so no stage behind it ever holds.
  assign valid_next[4] = p4_take || (p4_valid_q && !p4_done);
  assign valid_next[3] = p2_valid_q;
  assign valid_next[2] = p1_valid_q;
  assign valid_next[1] = p0_valid_q;
  assign valid_next[0] = input_valid;

  // Take one packet, diverted first, then stage-in, then ingress
  // A diverted or returned packet also waits for a spare place. An ingress
  // packet took its place at admission, so it passes one that waits for a
  // place and yields only to one that is taken.
  assign so_div_ready = packet_room_q;
  assign si_pkt_ready = !so_div_valid && packet_room_q;
  assign in_pkt_ready = !(packet_room_q && (so_div_valid || si_pkt_valid));
  assign input_valid = (so_div_valid && so_div_ready) || (si_pkt_valid && si_pkt_ready) || (in_pkt_valid && in_pkt_ready);

  // Select the packet taken
  always_comb begin
    if (so_div_valid && packet_room_q) begin
      input_head = so_div_head;
      input_release = so_div_release;
      input_copies = so_div_copies;
      input_last_bytes = so_div_last_bytes;
      input_cells = so_div_cells;
      input_discard = 1'b0;
    end else if (si_pkt_valid && packet_room_q) begin
      input_head = si_pkt_head;
      input_release = si_pkt_release;
      input_copies = si_pkt_copies;
      input_last_bytes = si_pkt_last_bytes;
      input_cells = si_pkt_cells;
      input_discard = 1'b0;
    end else begin
      input_head = in_pkt_head;
      input_release = in_pkt_release;
      input_copies = in_pkt_copies;
      input_last_bytes = in_pkt_last_bytes;
      input_cells = in_pkt_cells;
      input_discard = in_pkt_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid_q <= 1'b0;
    end else begin
      p0_valid_q <= valid_next[0];
    end
  end

  always_ff @(posedge clk) begin
    p0_head_q <= input_head;
    p0_release_q <= input_release;
    p0_copies_q <= input_copies;
    p0_last_bytes_q <= input_last_bytes;
    p0_cells_q <= input_cells;
    p0_discard_q <= input_discard;
  end

  // Count the packets that hold a place
  // An ingress packet takes a place with its first beat, a diverted or
  // returned packet at the input, and each gives it back as its last copy
  // issues or as the ingress drops it. With no more places than entries,
  // every packet that cannot issue finds an entry. The flag leaves room for
  // the two first beats still on their way to the count, the one that it lets
  // in and one input in its own cycle.
  assign input_counted = (so_div_valid && so_div_ready) || (si_pkt_valid && si_pkt_ready);
  assign packets_up = packets_q + 6'(take_q) + 6'(input_counted) - 6'(return_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      return_q <= 1'b0;
      packets_q <= '0;
      packet_room_q <= 1'b0;
    end else begin
      take_q <= place_take;
      return_q <= place_return;
      packets_q <= p4_done ? packets_up - 6'd1 : packets_up;
      packet_room_q <= p4_done ? (packets_up <= 6'(PACKET_PLACES - 3)) : (packets_up <= 6'(PACKET_PLACES - 4));
    end
  end

  assign packet_room = packet_room_q;

  // Round the release time up to a tick, with the tick it counts from
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    p1_ceiling_q <= prefix_sum(p0_release_q >> tick_shift_q, TIME_BITS'(|(p0_release_q & tick_mask)), 1'b0);
    p1_floor_q <= now >> tick_shift_q;
    p1_base_q <= current_tick;
    p1_head_q <= p0_head_q;
    p1_release_q <= p0_release_q;
    p1_copies_q <= p0_copies_q;
    p1_last_bytes_q <= p0_last_bytes_q;
    p1_cells_q <= p0_cells_q;
    p1_discard_q <= p0_discard_q;
  end

  // Add the stage sums through kept carry prefixes
  // Synthesis flattens the prefix of prefix_sum and, finding slack on its own
  // delay model, rebuilds it as a ripple of majority gates that misses the
  // cycle after placement. Keeping the nets of every level holds the tree.
  // Each level joins the upper half of every block to the top of its lower
  // half, which has the depth of a full prefix with about half its nodes.
  assign kept_a[0] = p1_ceiling_q;
  assign kept_b[0] = ~p1_floor_q;
  assign kept_carry_in[0] = 1'b1;
  assign kept_a[1] = p2_base_q;
  assign kept_b[1] = p2_ahead_q;
  assign kept_carry_in[1] = 1'b0;
  assign kept_a[2] = {p5_epoch_q, EPOCH_TICKS_BITS'(0)};
  assign kept_b[2] = {~list_base_q, {EPOCH_TICKS_BITS{1'b1}}};
  assign kept_carry_in[2] = 1'b1;

  always_comb begin
    for (int n = 0; n < KEPT_SUMS; n++) begin
      kept_generate[n][0] = kept_a[n][TIME_BITS-2:0] & kept_b[n][TIME_BITS-2:0];
      kept_propagate[n][0] = kept_a[n][TIME_BITS-2:0] ^ kept_b[n][TIME_BITS-2:0];
      kept_generate[n][0][0] = (kept_a[n][0] & kept_b[n][0]) | ((kept_a[n][0] ^ kept_b[n][0]) & kept_carry_in[n]);
      for (int level = 1; level <= PREFIX_LEVELS; level++) begin
        for (int i = 0; i < TIME_BITS - 1; i++) begin
          if ((i & (1 << (level - 1))) != 0) begin
            kept_generate[n][level][i] = kept_generate[n][level - 1][i]
                                         | (kept_propagate[n][level - 1][i] & kept_generate[n][level - 1][((i >> (level - 1)) << (level - 1)) - 1]);
          end else begin
            kept_generate[n][level][i] = kept_generate[n][level - 1][i];
          end
          // Drop a propagate that reaches bit 0, whose generate holds the carry in
          if (level < PREFIX_LEVELS) begin
            if ((i & (1 << (level - 1))) == 0) begin
              kept_propagate[n][level][i] = kept_propagate[n][level - 1][i];
            end else if (i >= (1 << level)) begin
              kept_propagate[n][level][i] = kept_propagate[n][level - 1][i] & kept_propagate[n][level - 1][((i >> (level - 1)) << (level - 1)) - 1];
            end else begin
              kept_propagate[n][level][i] = 1'b0;
            end
          end
        end
      end
      kept_sum[n] = kept_a[n] ^ kept_b[n] ^ {kept_generate[n][PREFIX_LEVELS], kept_carry_in[n]};
    end
  end

  // Add the small steps through kept blocks of ones
  // Each sum adds at most six bits, so the carry out of the low six bits
  // ripples on through the high bits while they are ones. The runs of ones
  // are kept in blocks of four, so that synthesis neither rebuilds them as
  // one long chain nor lets the late issue fire into them.
  assign step_base[0] = p3_tick_q;
  assign step_add[0] = STEP_LOW'(tick_gap_q);
  assign step_base[1] = p4_tick_plus_q;
  assign step_add[1] = STEP_LOW'(tick_gap_q);
  assign step_base[2] = p4_release_q;
  assign step_add[2] = release_gap_q;
  assign step_base[3] = TIME_BITS'(service_high_q[HIGH_BITS-1:1]);
  assign step_add[3] = STEP_LOW'(1);
  assign step_base[4] = TIME_BITS'(~service_high_q[HIGH_BITS-1:1]);
  assign step_add[4] = STEP_LOW'(1);
  assign step_base[5] = TIME_BITS'(service_epoch_q);
  assign step_add[5] = STEP_LOW'(3);
  assign step_base[6] = TIME_BITS'(list_base_q);
  assign step_add[6] = STEP_LOW'(1);
  assign step_base[7] = queue_front.tick;
  assign step_add[7] = STEP_LOW'(tick_gap_q);
  assign step_base[8] = ~queue_front.tick;
  assign step_add[8] = STEP_LOW'(1);

  always_comb begin
    for (int n = 0; n < STEP_SUMS; n++) begin
      step_low[n] = {1'b0, step_base[n][STEP_LOW-1:0]} + {1'b0, step_add[n]};
      for (int j = 0; j < STEP_BLOCKS; j++) begin
        step_block_ones[n][j] = 1'b1;
        for (int i = STEP_LOW + 4 * j; (i < STEP_LOW + 4 * j + 4) && (i < TIME_BITS); i++) begin
          step_block_ones[n][j] = step_block_ones[n][j] & step_base[n][i];
        end
      end
      step_below_ones[n] = '1;
      for (int j = 1; j < STEP_BLOCKS; j++) begin
        for (int k = 0; k < j; k++) begin
          step_below_ones[n][j] = step_below_ones[n][j] & step_block_ones[n][k];
        end
      end
      for (int j = 0; j < STEP_BLOCKS; j++) begin
        step_ones_to[n][STEP_LOW + 4 * j] = step_below_ones[n][j];
        for (int i = STEP_LOW + 4 * j + 1; (i < STEP_LOW + 4 * j + 4) && (i < TIME_BITS); i++) begin
          step_ones_to[n][i] = step_ones_to[n][i - 1] & step_base[n][i - 1];
        end
      end
      step_sum[n] = {step_base[n][TIME_BITS-1:STEP_LOW] ^ (step_ones_to[n][TIME_BITS-1:STEP_LOW] & {(TIME_BITS-STEP_LOW){step_low[n][STEP_LOW]}}),
                     step_low[n][STEP_LOW-1:0]};
    end
  end

  // Count the ticks ahead
  // Both times are in ticks already, so the difference only needs its sign
  // spread over the bits above the tick range, which are the last to settle
  // and pass one small mux.
  assign release_distance = kept_sum[0];

  always_comb begin
    ahead_ticks = release_distance;
    for (int i = TIME_BITS - 3; i < TIME_BITS; i++) begin
      if (i >= TIME_BITS - int'(tick_shift_q)) begin
        ahead_ticks[i] = release_distance[TIME_BITS-1-int'(tick_shift_q)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= valid_next[2];
    end
  end

  always_ff @(posedge clk) begin
    p2_ahead_q <= ahead_ticks;
    p2_base_q <= p1_base_q;
    p2_head_q <= p1_head_q;
    p2_release_q <= p1_release_q;
    p2_copies_q <= p1_copies_q;
    p2_last_bytes_q <= p1_last_bytes_q;
    p2_cells_q <= p1_cells_q;
    p2_discard_q <= p1_discard_q;
  end

  // Add the ticks ahead to their base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= valid_next[3];
    end
  end

  always_ff @(posedge clk) begin
    p3_tick_q <= kept_sum[1];
    p3_head_q <= p2_head_q;
    p3_release_q <= p2_release_q;
    p3_copies_q <= p2_copies_q;
    p3_last_bytes_q <= p2_last_bytes_q;
    p3_cells_q <= p2_cells_q;
    p3_discard_q <= p2_discard_q;
    p3_age_q <= arrival_q;
  end

  // Number the packets as they reach the tick stage
  // Two packets with copies in one tick arrive within 2^11 packets of each
  // other, so twelve bits order them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= '0;
    end else if (p2_valid_q) begin
      arrival_q <= arrival_q + 1'b1;
    end
  end

  // Decide near or far by the first copy's epoch
  // The service epoch of the previous cycle can only be behind, so a packet
  // found near here is near at its append too.
  // The packet is near when its epoch less the service epoch is below 3 as a
  // signed 26-bit number, that is negative or 0 to 2. The sign comes from
  // kept group compares in a tree, and 0 to 2 from the high 24 bits being
  // equal or one apart, the latter tested without a carry.
  // The flag is registered a cycle ahead for the packet that the tick stage
  // holds next, the sum that it loads, against this cycle's service epoch,
  // which is the registered epoch of the next cycle. So the sorting and the
  // store's moves start from a flop instead of a 26-bit compare. The queue's
  // front keeps a flag of its own in the same way, from its own tick, the
  // tick behind it or the tick stage's, because a far packet that waits there
  // becomes near as the service epoch advances. The hold register does the
  // same from the tick that it holds next.
  assign near_epoch[0] = kept_sum[1][TIME_BITS-1:EPOCH_TICKS_BITS];
  assign near_epoch[1] = p3_tick_q[TIME_BITS-1:EPOCH_TICKS_BITS];
  assign near_epoch[2] = ring_front.tick[TIME_BITS-1:EPOCH_TICKS_BITS];
  assign near_epoch[3] = queue_second_tick[TIME_BITS-1:EPOCH_TICKS_BITS];
  assign near_epoch[4] = hold_tick_next[TIME_BITS-1:EPOCH_TICKS_BITS];

  always_comb begin
    for (int c = 0; c < NEAR_COMPARES; c++) begin
      near_below[c][0] = near_epoch[c][1:0] < service_epoch[1:0];
      near_equal[c][0] = near_epoch[c][1:0] == service_epoch[1:0];
      for (int g = 1; g < COMPARE_GROUPS - 2; g++) begin
        near_below[c][g] = near_epoch[c][4*g-2 +: 4] < service_epoch[4*g-2 +: 4];
        near_equal[c][g] = near_epoch[c][4*g-2 +: 4] == service_epoch[4*g-2 +: 4];
      end
      near_below[c][COMPARE_GROUPS-2] = near_epoch[c][EPOCH_BITS-2 -: 3] < service_epoch[EPOCH_BITS-2 -: 3];
      near_equal[c][COMPARE_GROUPS-2] = near_epoch[c][EPOCH_BITS-2 -: 3] == service_epoch[EPOCH_BITS-2 -: 3];
      for (int j = 0; j < 3; j++) begin
        near_below_pair[c][j] = near_below[c][2*j+1] || (near_equal[c][2*j+1] && near_below[c][2*j]);
      end
      for (int j = 1; j < 3; j++) begin
        near_equal_pair[c][j] = near_equal[c][2*j+1] && near_equal[c][2*j];
      end
      near_below_pair[c][3] = near_below[c][COMPARE_GROUPS-2];
      near_equal_pair[c][3] = near_equal[c][COMPARE_GROUPS-2];
      for (int j = 0; j < 2; j++) begin
        near_below_quad[c][j] = near_below_pair[c][2*j+1] || (near_equal_pair[c][2*j+1] && near_below_pair[c][2*j]);
      end
      near_equal_high[c] = near_equal_pair[c][3] && near_equal_pair[c][2];
      near_sign[c] = near_epoch[c][EPOCH_BITS-1] ^ service_epoch[EPOCH_BITS-1]
                     ^ (near_below_quad[c][1] || (near_equal_high[c] && near_below_quad[c][0]));

      // Test the high bits for one apart as high + ~service == 0, bit by bit
      near_step[c][0] = near_epoch[c][2] ^ service_epoch[2];
      for (int i = 1; i < EPOCH_BITS - 2; i++) begin
        near_step[c][i] = (near_epoch[c][i+2] ^ !service_epoch[i+2]) == (near_epoch[c][i+1] || !service_epoch[i+1]);
      end

      near_same[c] = (&near_equal[c][COMPARE_GROUPS-2:1]) && (near_epoch[c][EPOCH_BITS-1] == service_epoch[EPOCH_BITS-1]);
      near_next[c] = &near_step[c];
      near_low_gap[c] = {1'b0, near_epoch[c][1:0]} - {1'b0, service_epoch[1:0]};
      near_found[c] = near_sign[c]
                      || (near_same[c] && !near_low_gap[c][2] && (near_low_gap[c][1:0] != 2'd3))
                      || (near_next[c] && near_low_gap[c][2] && (near_low_gap[c][1] ^ near_low_gap[c][0]));
    end
  end

  always_ff @(posedge clk) begin
    near_q <= near_found[0];
  end

  assign load_near = p3_discard_q || near_q;

  // Sort the tick stage's packet
  // Discards and far packets take no slot in order. A packet whose tick
  // begins by its write never waits in an entry, whose ticks must stay near
  // the slot in service. These go to the queue instead.
  assign new_unsorted = p3_discard_q || !near_q || new_begun_q;
  assign new_storable = p3_valid_q && !new_unsorted;

  // Compare each copy that can issue next with the tick of its write
  // A copy that issues in the next cycle is written two cycles after that when
  // nothing stalls, and write_tick already holds the tick of the cycle after
  // the write. A flag tells whether the copy's tick has begun by then, and the
  // tick stage's flag also keeps its packet out of the entries. The sign of
  // the difference is a compare of the low 31 bits, from kept groups of four
  // bits joined in kept pairs, so that synthesis keeps it a shallow tree for
  // the stage moves.
  // The flags of the tick stage's packet and of the rest's next copy steer
  // the sorting and the store's moves, so they are registered a cycle ahead:
  // each candidate tick that the stage may hold in the next cycle is compared
  // with the next cycle's write tick, and the moves of this cycle only pick
  // one. The first waiting packet and the copy in issue feed only the issue
  // stage's flag, which is registered as it is. The queue's front flag is
  // picked by the queue's moves from the front, the entry behind it and the
  // tick stage's packet, and the hold register's from the tick it holds next.
  assign flag_tick[0] = first_tick_wide;
  assign flag_tick[1] = p4_tick_q;
  assign flag_tick[2] = kept_sum[1];
  assign flag_tick[3] = p3_tick_q;
  assign flag_tick[4] = step_sum[0];
  assign flag_tick[5] = {first_high_plus, first_low_plus};
  assign flag_tick[6] = step_sum[1];
  assign flag_tick[7] = p4_tick_plus_q;
  assign flag_tick[8] = ring_front.tick;
  assign flag_tick[9] = queue_second_tick;
  assign flag_tick[10] = step_sum[7];
  assign flag_tick[11] = hold_tick_next;

  always_comb begin
    for (int f = 0; f < FLAGS; f++) begin
      flag_write[f] = (f < 2) ? write_tick : write_tick_next;
    end
  end

  always_comb begin
    for (int f = 0; f < FLAGS; f++) begin
      for (int g = 0; g < COMPARE_GROUPS; g++) begin
        group_below[f][g] = flag_tick[f][4*g +: 4] < flag_write[f][4*g +: 4];
        group_equal[f][g] = flag_tick[f][4*g +: 4] == flag_write[f][4*g +: 4];
      end
      group_below[f][COMPARE_GROUPS-1] = flag_tick[f][TIME_BITS-2 -: 3] < flag_write[f][TIME_BITS-2 -: 3];
      group_equal[f][COMPARE_GROUPS-1] = flag_tick[f][TIME_BITS-2 -: 3] == flag_write[f][TIME_BITS-2 -: 3];
      for (int j = 0; j < 4; j++) begin
        pair_below[f][j] = group_below[f][2*j+1] || (group_equal[f][2*j+1] && group_below[f][2*j]);
        pair_equal[f][j] = group_equal[f][2*j+1] && group_equal[f][2*j];
      end
      for (int j = 0; j < 2; j++) begin
        quad_below[f][j] = pair_below[f][2*j+1] || (pair_equal[f][2*j+1] && pair_below[f][2*j]);
        quad_equal[f][j] = pair_equal[f][2*j+1] && pair_equal[f][2*j];
      end
      tick_below[f] = quad_below[f][1] || (quad_equal[f][1] && quad_below[f][0]);
      tick_begun[f] = (flag_tick[f][TIME_BITS-1] ^ flag_write[f][TIME_BITS-1] ^ tick_below[f])
                      || ((flag_tick[f][TIME_BITS-1] == flag_write[f][TIME_BITS-1]) && quad_equal[f][1] && quad_equal[f][0]);
    end
  end

  // Register the flags of the next cycle's tick stage and rest
  // The picks follow the loads of p3_tick_q and p4_tick_plus_q.
  always_ff @(posedge clk) begin
    new_begun_q <= tick_begun[2];
    if (p4_take) begin
      if (new_chosen) begin
        rest_begun_q <= tick_begun[4];
      end else if (queue_chosen) begin
        rest_begun_q <= tick_begun[10];
      end else begin
        rest_begun_q <= tick_begun[5];
      end
    end else if (p4_fire) begin
      rest_begun_q <= tick_begun[6];
    end else begin
      rest_begun_q <= tick_begun[7];
    end
  end

  // Count a copy late when its release time has passed as it issues
  // now advances by one every cycle, so release - now is release + ~previous_now_q.
  // The issue stage adds the low halves and keeps the carry with the high half
  // of the time, and the lookup stage finishes the sign.
  assign late_low = {1'b0, p4_release_q[HALF_BITS-1:0]} + {1'b0, ~previous_now_q[HALF_BITS-1:0]};

  // Find the carry into the sign of the high half through a kept tree
  // Synthesis otherwise builds the three-input add as a ripple of majority
  // gates that misses the cycle. The carry from the low half enters as the
  // lowest generate bit, so no group that holds it ever propagates.
  always_comb begin
    late_generate[0][0] = p5_late_carry_q;
    late_propagate[0][0] = 1'b0;
    for (int i = 1; i < HALF_BITS; i++) begin
      late_generate[0][i] = p5_release_q[HALF_BITS + i - 1] & p5_late_time_q[i - 1];
      late_propagate[0][i] = p5_release_q[HALF_BITS + i - 1] ^ p5_late_time_q[i - 1];
    end
    for (int level = 1; level < 5; level++) begin
      late_generate[level] = '0;
      late_propagate[level] = '0;
      for (int j = 0; j < (HALF_BITS >> level); j++) begin
        late_generate[level][j] = late_generate[level - 1][2 * j + 1] | (late_propagate[level - 1][2 * j + 1] & late_generate[level - 1][2 * j]);
        late_propagate[level][j] = late_propagate[level - 1][2 * j + 1] & late_propagate[level - 1][2 * j];
      end
    end
  end

  assign late_sign = p5_release_q[TIME_BITS-1] ^ p5_late_time_q[HALF_BITS-1] ^ late_generate[4][0];

  // Register the flag of the copy that the issue stage holds next
  // The stall only selects among the five compares, so the issue stage finds
  // the flag in a flop. A discard always takes the late slot.
  always_comb begin
    if (take_new) begin
      begun_next = p3_discard_q || new_begun_q;
    end else if (take_queue) begin
      begun_next = queue_front.discard || queue_begun;
    end else if (take_wait) begin
      begun_next = tick_begun[0];
    end else if (p4_fire) begin
      begun_next = rest_begun_q;
    end else begin
      begun_next = tick_begun[1];
    end
  end

  always_ff @(posedge clk) begin
    p4_begun_q <= begun_next;
  end

  // Keep the scheduler's flag of a copy waiting to issue in a flop of its own
  // It follows the issue stage's valid, far and late flags into the next
  // cycle, because it reaches the scheduler's jump, chain and lead.
  assign p4_far_next = p4_take ? ((new_chosen && !load_near) || (queue_chosen && queue_far)) : p4_far_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ahead_q <= 1'b0;
    end else begin
      issue_ahead_q <= valid_next[4] && !p4_far_next && !begun_next;
    end
  end

  // Issue one copy a cycle with its two descriptors in hand
  // The next copy's release time is summed from flops as the copy issues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid_q <= 1'b0;
    end else begin
      p4_valid_q <= valid_next[4];
    end
  end

  // Prepare the neighbours of the service tick's high part
  // The high part plus and minus two are steps of its bits above the lowest,
  // and plus and minus one take one of them or the high part itself by that
  // bit, so that the first waiting packet's sums only select among them.
  assign high_up_two = {step_sum[3][HIGH_BITS-2:0], service_high_q[0]};
  assign high_down_two = {~step_sum[4][HIGH_BITS-2:0], service_high_q[0]};
  assign high_up = service_high_q[0] ? {high_up_two[HIGH_BITS-1:1], 1'b0} : {service_high_q[HIGH_BITS-1:1], 1'b1};
  assign high_down = service_high_q[0] ? {service_high_q[HIGH_BITS-1:1], 1'b0} : {high_down_two[HIGH_BITS-1:1], 1'b1};

  // Widen the first waiting packet's tick and sums around the service tick
  // The tick lies within 2^10 of the service tick, so its high part is the
  // service tick's or a neighbour, and the two bits above the ten tell which.
  // The low ten bits carry at most one into the high part of the next tick
  // and borrow at most one from that of the release time.
  assign first_base = first_tick[WAIT_TICK_BITS-1:TICK_SPLIT] == service_high_q[1:0];
  assign first_up = first_tick[WAIT_TICK_BITS-1:TICK_SPLIT] == 2'(service_high_q[1:0] + 2'd1);
  assign first_low_plus = first_tick[TICK_SPLIT-1:0] + TICK_SPLIT'(tick_gap_q);
  assign first_low_shifted = (TICK_SPLIT+3)'(first_tick[TICK_SPLIT-1:0]) << tick_shift_q;
  assign first_low_release = first_low_shifted - (TICK_SPLIT+3)'(first_offset);

  // Find the carry and the borrow from the low bits alone
  // The step and the offset are under eight, so only low bits of three or
  // less decide them, and the wide sums above stay off the select.
  assign first_carry = (&first_tick[TICK_SPLIT-1:3]) && ((4'(first_tick[2:0]) + 4'(tick_gap_q)) >= 4'd8);
  assign first_borrow = (first_tick[TICK_SPLIT-1:3] == '0) && ((6'(first_tick[2:0]) << tick_shift_q) < 6'(first_offset));

  always_comb begin
    if (first_base) begin
      first_high = service_high_q;
      first_high_plus = first_carry ? high_up : service_high_q;
      first_high_release = first_borrow ? high_down : service_high_q;
    end else if (first_up) begin
      first_high = high_up;
      first_high_plus = first_carry ? high_up_two : high_up;
      first_high_release = first_borrow ? service_high_q : high_up;
    end else begin
      first_high = high_down;
      first_high_plus = first_carry ? service_high_q : high_down;
      first_high_release = first_borrow ? high_down_two : high_down;
    end
  end

  assign first_tick_wide = {first_high, first_tick[TICK_SPLIT-1:0]};
  assign first_release = ({first_high_release, TICK_SPLIT'(0)} << tick_shift_q)
                         | TIME_BITS'(first_low_release & {tick_mask[2:0], {TICK_SPLIT{1'b1}}});

  // Keep the release time as its distance below the start of the copy's tick
  // Every copy of a packet lies the same 0 to 7 cycles before its tick, so an
  // entry keeps three bits instead of a time.
  assign new_offset = 3'(-p3_release_q[2:0]) & tick_mask[2:0];

  // Choose what a taken packet loads
  // The new packet, the queue's front and the first waiting one are chosen
  // apart from the fire, which then only picks between the taken packet and
  // the next copy.
  always_comb begin
    if (!p4_valid_q || p4_last || loose_stalled) begin
      queue_chosen = queue_first;
      new_chosen = new_alone && !queue_first;
    end else if (rest_free) begin
      queue_chosen = queue_over_rest;
      new_chosen = new_with_rest && !queue_over_rest;
    end else begin
      queue_chosen = 1'b0;
      new_chosen = new_storable && !wait_up_to_new[0];
    end
  end

  always_comb begin
    if (new_chosen) begin
      take_tick = p3_tick_q;
      take_tick_plus = step_sum[0];
      take_release = p3_release_q;
      take_offset = new_offset;
      take_head = p3_head_q;
      take_copies = p3_copies_q;
      take_last_bytes = p3_last_bytes_q;
      take_cells = p3_cells_q;
      take_age = p3_age_q;
      if (p3_discard_q || (p3_copies_q == 4'd0)) begin
        take_left = 4'd0;
      end else begin
        take_left = p3_copies_q - 4'd1;
      end
    end else if (queue_chosen) begin
      take_tick = queue_front.tick;
      take_tick_plus = step_sum[7];
      take_release = queue_release;
      take_offset = queue_front.offset;
      take_head = queue_front.head;
      take_copies = queue_front.copies;
      take_last_bytes = queue_front.last_bytes;
      take_cells = queue_front.cells;
      take_age = queue_front.age;
      take_left = queue_left;
    end else begin
      take_tick = first_tick_wide;
      take_tick_plus = {first_high_plus, first_low_plus};
      take_release = first_release;
      take_offset = first_offset;
      take_head = first_head;
      take_copies = first_copies;
      take_last_bytes = p4_last_bytes_q;
      take_cells = p4_cells_q;
      take_age = wait_q[0].age;
      take_left = first_left;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_take) begin
      p4_tick_q <= take_tick;
      p4_tick_plus_q <= take_tick_plus;
      p4_release_q <= take_release;
      p4_offset_q <= take_offset;
      p4_head_q <= take_head;
      p4_copies_q <= take_copies;
      p4_last_bytes_q <= take_last_bytes;
      p4_cells_q <= take_cells;
      p4_discard_q <= (new_chosen && p3_discard_q) || (queue_chosen && queue_front.discard);
      p4_far_q <= (new_chosen && !load_near) || (queue_chosen && queue_far);
      p4_left_q <= take_left;
      p4_age_q <= take_age;
      p4_loose_q <= queue_chosen || (new_chosen && new_unsorted);
    end else if (p4_fire) begin
      p4_tick_q <= p4_tick_plus_q;
      p4_tick_plus_q <= step_sum[1];
      p4_release_q <= step_sum[2];
      p4_left_q <= p4_left_q - 4'd1;
    end
  end

  // Mark the ticks due soon
  // The bound trails the write tick by a cycle, which only makes it earlier.
  always_ff @(posedge clk) begin
    soon_tick_q <= write_tick[WAIT_TICK_BITS-1:0] + WAIT_TICK_BITS'(SOON_CYCLES >> tick_shift_q);
  end

  // Compare the waiting ticks with the new packet, the rest and the bound
  // Every waiting, new and rest tick that is compared lies within 2^10 of the
  // slot in service, so the sign of the twelve-bit difference orders them, and
  // the waiting packets' numbers with that of the packet in issue likewise. It
  // comes from kept groups of the low eleven bits, since synthesis otherwise
  // builds each compare as a ripple.
  assign new_tick = p3_tick_q[WAIT_TICK_BITS-1:0];
  assign rest_tick = p4_tick_plus_q[WAIT_TICK_BITS-1:0];

  always_comb begin
    for (int n = 0; n < WAIT_DEPTH; n++) begin
      order_left[n] = wait_q[n].tick;
      order_right[n] = new_tick;
      order_left[WAIT_DEPTH + n] = wait_q[n].tick;
      order_right[WAIT_DEPTH + n] = rest_tick;
      order_left[2 * WAIT_DEPTH + n] = wait_q[n].age;
      order_right[2 * WAIT_DEPTH + n] = p4_age_q;
    end
    order_left[3 * WAIT_DEPTH] = new_tick;
    order_right[3 * WAIT_DEPTH] = rest_tick;
    order_left[3 * WAIT_DEPTH + 1] = soon_tick_q;
    order_right[3 * WAIT_DEPTH + 1] = first_tick;
    order_left[3 * WAIT_DEPTH + 2] = soon_tick_q;
    order_right[3 * WAIT_DEPTH + 2] = rest_tick;
    order_left[3 * WAIT_DEPTH + 3] = soon_tick_q;
    order_right[3 * WAIT_DEPTH + 3] = new_tick;
    for (int n = 0; n < ORDER_COMPARES; n++) begin
      order_below[n][0] = order_left[n][3:0] < order_right[n][3:0];
      order_equal[n][0] = order_left[n][3:0] == order_right[n][3:0];
      order_below[n][1] = order_left[n][7:4] < order_right[n][7:4];
      order_equal[n][1] = order_left[n][7:4] == order_right[n][7:4];
      order_below[n][2] = order_left[n][10:8] < order_right[n][10:8];
      order_equal[n][2] = order_left[n][10:8] == order_right[n][10:8];
      order_before[n] = order_left[n][WAIT_TICK_BITS-1] ^ order_right[n][WAIT_TICK_BITS-1]
                        ^ (order_below[n][2] || (order_equal[n][2] && (order_below[n][1] || (order_equal[n][1] && order_below[n][0]))));
      order_same[n] = (order_left[n][WAIT_TICK_BITS-1] == order_right[n][WAIT_TICK_BITS-1]) && (&order_equal[n]);
    end
  end

  // Find the entries that go ahead of the new packet and of the rest
  // A waiting packet is older than the new one, so it goes ahead on an equal
  // tick, and ahead of the rest when it is older on an equal tick.
  always_comb begin
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      wait_up_to_new[i] = wait_valid_q[i] && (order_before[i] || order_same[i]);
      wait_before_rest[i] = wait_valid_q[i] && (order_before[WAIT_DEPTH + i]
                                                || (order_same[WAIT_DEPTH + i] && order_before[2 * WAIT_DEPTH + i]));
    end
  end

  assign new_before_rest = order_before[3 * WAIT_DEPTH];
  assign front_soon = wait_valid_q[0] && !order_before[3 * WAIT_DEPTH + 1];
  assign rest_soon = !order_before[3 * WAIT_DEPTH + 2];
  assign new_soon = !order_before[3 * WAIT_DEPTH + 3];

  // Read the first waiting packet
  assign first_head = wait_q[0].head;
  assign first_copies = wait_q[0].copies;
  assign first_left = wait_q[0].left;
  assign first_tick = wait_q[0].tick;
  assign first_offset = wait_q[0].offset;

  // Build the entries of the new packet and the rest
  always_comb begin
    new_entry.head = p3_head_q;
    new_entry.copies = p3_copies_q;
    new_entry.left = p3_copies_q - 4'd1;
    new_entry.tick = new_tick;
    new_entry.age = p3_age_q;
    new_entry.offset = new_offset;
    rest_entry.head = p4_head_q;
    rest_entry.copies = p4_copies_q;
    rest_entry.left = p4_left_q - 4'd1;
    rest_entry.tick = rest_tick;
    rest_entry.age = p4_age_q;
    rest_entry.offset = p4_offset_q;
  end

  // Keep the waiting packets sorted
  // In one cycle the front can leave and both the new packet and the rest can
  // go in. Each inserted packet lands after the entries that go ahead of it,
  // less the front when it leaves, plus the other inserted packet when that
  // one goes first, so every entry moves by one of -1, 0, +1 and +2.
  assign wait_empty = !wait_valid_q[0];
  assign rest_ahead = insert_rest && !new_before_rest;
  assign new_ahead = insert_new && new_before_rest;
  assign up_to_new_wide = {1'b0, wait_up_to_new, 1'b1};
  assign before_rest_wide = {1'b0, wait_before_rest, 1'b1};
  assign valid_wide = {1'b0, wait_valid_q, 2'b11};

  // Mark the places that stay ahead of each inserted packet
  // Bit j + 1 of a wide vector stands for entry j, and bit 0 for the place
  // before the front.
  always_comb begin
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      case ({take_wait, rest_ahead})
        2'b00: ahead_of_new[j] = up_to_new_wide[j + 1];
        2'b01: ahead_of_new[j] = up_to_new_wide[j];
        2'b10: ahead_of_new[j] = up_to_new_wide[j + 2];
        default: ahead_of_new[j] = up_to_new_wide[j + 1];
      endcase
      case ({take_wait, new_ahead})
        2'b00: ahead_of_rest[j] = before_rest_wide[j + 1];
        2'b01: ahead_of_rest[j] = before_rest_wide[j];
        2'b10: ahead_of_rest[j] = before_rest_wide[j + 2];
        default: ahead_of_rest[j] = before_rest_wide[j + 1];
      endcase
    end
  end

  // Find where each place of the next cycle takes its packet from
  always_comb begin
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      if (j == 0) begin
        new_at[j] = insert_new && !ahead_of_new[j];
        rest_at[j] = insert_rest && !ahead_of_rest[j];
        new_passed[j] = 1'b0;
        rest_passed[j] = 1'b0;
      end else begin
        new_at[j] = insert_new && ahead_of_new[j - 1] && !ahead_of_new[j];
        rest_at[j] = insert_rest && ahead_of_rest[j - 1] && !ahead_of_rest[j];
        new_passed[j] = insert_new && !ahead_of_new[j - 1];
        rest_passed[j] = insert_rest && !ahead_of_rest[j - 1];
      end
      from_next[j] = take_wait && !new_passed[j] && !rest_passed[j];
      from_previous[j] = take_wait ? (new_passed[j] && rest_passed[j]) : (new_passed[j] ^ rest_passed[j]);
      from_second[j] = !take_wait && new_passed[j] && rest_passed[j];
    end
  end

  // Count the entries
  always_comb begin
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      case ({take_wait, insert_new, insert_rest})
        3'b000: wait_valid_next[j] = valid_wide[j + 2];
        3'b001: wait_valid_next[j] = valid_wide[j + 1];
        3'b010: wait_valid_next[j] = valid_wide[j + 1];
        3'b011: wait_valid_next[j] = valid_wide[j];
        3'b100: wait_valid_next[j] = valid_wide[j + 3];
        3'b101: wait_valid_next[j] = valid_wide[j + 2];
        3'b110: wait_valid_next[j] = valid_wide[j + 2];
        default: wait_valid_next[j] = valid_wide[j + 1];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid_q <= '0;
    end else begin
      wait_valid_q <= wait_valid_next;
    end
  end

  // Move the entries
  always_ff @(posedge clk) begin
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      if (new_at[j]) begin
        wait_q[j] <= new_entry;
      end else if (rest_at[j]) begin
        wait_q[j] <= rest_entry;
      end else if (from_next[j]) begin
        if (j < WAIT_DEPTH - 1) begin
          wait_q[j] <= wait_q[j + 1];
        end
      end else if (from_previous[j]) begin
        if (j > 0) begin
          wait_q[j] <= wait_q[j - 1];
        end
      end else if (from_second[j]) begin
        if (j > 1) begin
          wait_q[j] <= wait_q[j - 2];
        end
      end
    end
  end

  // Queue the late, far and discarded packets in arrival order
  // Each packet holds one of PACKET_PLACES places until its last copy issues,
  // so the queue needs no more entries than places and never overflows. It is
  // a ring with one-hot pointers, so the fire only moves the read pointer.
  always_comb begin
    queue_entry.head = p3_head_q;
    queue_entry.copies = p3_copies_q;
    queue_entry.tick = p3_tick_q;
    queue_entry.offset = new_offset;
    queue_entry.age = p3_age_q;
    queue_entry.last_bytes = p3_last_bytes_q;
    queue_entry.cells = p3_cells_q;
    queue_entry.discard = p3_discard_q;
  end

  assign ring_pop = take_queue && !hold_valid_q;
  assign queue_count_next = queue_count_q + 6'(push_new) - 6'(ring_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_q <= QUEUE_DEPTH'(1);
      queue_write_q <= QUEUE_DEPTH'(1);
      queue_count_q <= '0;
      queue_any_q <= 1'b0;
      queue_one_q <= 1'b0;
    end else begin
      if (ring_pop) begin
        queue_read_q <= {queue_read_q[QUEUE_DEPTH-2:0], queue_read_q[QUEUE_DEPTH-1]};
      end
      if (push_new) begin
        queue_write_q <= {queue_write_q[QUEUE_DEPTH-2:0], queue_write_q[QUEUE_DEPTH-1]};
      end
      queue_count_q <= queue_count_next;
      queue_any_q <= queue_count_next != 6'd0;
      queue_one_q <= queue_count_next == 6'd1;
    end
  end

  // Write the tick stage's packet at the write pointer whenever there is one
  // Only a push moves the pointer, so a packet that issues at once is written
  // over later, and the late fire stays off the entries' enables. The entry
  // at the pointer is always free, because a full queue holds every place
  // and leaves the tick stage empty.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (p3_valid_q && queue_write_q[e]) begin
        queue_q[e] <= queue_entry;
      end
    end
  end

  // Read the front and the tick behind it through the one-hot pointer
  always_comb begin
    ring_front = '0;
    queue_second_tick = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      ring_front = ring_front | (queue_q[e] & {$bits(queue_entry_t){queue_read_q[e]}});
      queue_second_tick = queue_second_tick | (queue_q[(e + 1) % QUEUE_DEPTH].tick & {TIME_BITS{queue_read_q[e]}});
    end
  end

  // Register the front's near and write-tick flags a cycle ahead
  // The next front is the tick stage's packet when it enters an empty queue
  // or one whose only entry leaves, else the entry behind the front when the
  // front leaves, else the front.
  assign queue_to_front = push_new && (!queue_any_q || (queue_one_q && ring_pop));

  always_ff @(posedge clk) begin
    if (queue_to_front) begin
      queue_near_q <= near_found[1];
      queue_begun_q <= tick_begun[3];
    end else if (ring_pop) begin
      queue_near_q <= near_found[3];
      queue_begun_q <= tick_begun[9];
    end else begin
      queue_near_q <= near_found[2];
      queue_begun_q <= tick_begun[8];
    end
  end

  // Hold a packet that a near packet due soon has moved out of the issue stage
  // It is older than every queued packet, so it goes first. The register
  // loads the issue stage's rest in every cycle while it is free, or its
  // current copy while it is stalled, so the move only sets the valid flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (loose_preempted) begin
      hold_valid_q <= 1'b1;
    end else if (take_queue) begin
      hold_valid_q <= 1'b0;
    end
  end

  assign hold_tick_next = hold_valid_q ? hold_tick_q : (loose_stalled ? p4_tick_q : p4_tick_plus_q);

  always_ff @(posedge clk) begin
    if (!hold_valid_q) begin
      hold_head_q <= p4_head_q;
      hold_copies_q <= p4_copies_q;
      hold_left_q <= loose_stalled ? p4_left_q : p4_left_q - 4'd1;
      hold_tick_q <= hold_tick_next;
      hold_offset_q <= p4_offset_q;
      hold_age_q <= p4_age_q;
      hold_last_bytes_q <= p4_last_bytes_q;
      hold_cells_q <= p4_cells_q;
      hold_discard_q <= p4_discard_q;
    end
  end

  // Register the held packet's near and write-tick flags a cycle ahead
  // A held far packet can become near, and a held copy can begin, while it
  // waits, so both follow its tick like the front's.
  always_ff @(posedge clk) begin
    hold_near_q <= near_found[4];
    hold_begun_q <= tick_begun[11];
  end

  // Take the held packet ahead of the ring's front
  always_comb begin
    if (hold_valid_q) begin
      queue_front = '0;
      queue_front.head = hold_head_q;
      queue_front.copies = hold_copies_q;
      queue_front.tick = hold_tick_q;
      queue_front.offset = hold_offset_q;
      queue_front.age = hold_age_q;
      queue_front.last_bytes = hold_last_bytes_q;
      queue_front.cells = hold_cells_q;
      queue_front.discard = hold_discard_q;
      queue_left = hold_left_q;
    end else begin
      queue_front = ring_front;
      if (ring_front.discard || (ring_front.copies == 4'd0)) begin
        queue_left = 4'd0;
      end else begin
        queue_left = ring_front.copies - 4'd1;
      end
    end
  end

  // Treat a far packet that has become near as near
  assign queue_far = !queue_front.discard && !(hold_valid_q ? hold_near_q : queue_near_q);
  assign queue_begun = hold_valid_q ? hold_begun_q : queue_begun_q;

  // Rebuild the release time from the tick
  // The low bits of the tick count follow now / 2^TICK_SHIFT, so the release
  // time lies the offset before the start of its tick, in the tick before
  // when the offset is not 0.
  assign queue_tick_less = ~step_sum[8];
  assign queue_release = (queue_front.offset == 3'd0) ? (queue_front.tick << tick_shift_q)
                         : ((queue_tick_less << tick_shift_q) | TIME_BITS'(3'(-queue_front.offset) & tick_mask[2:0]));

  // Bind each copy to its slot as it issues
  // A copy whose tick has begun by its write, and every discard, goes to the
  // scheduler's late slot: the slot of the write tick, or the slot before the
  // slot in service when the write tick is 256 slots or more ahead of it. Any
  // other copy goes to its own tick's slot. Either lies at or ahead of the
  // slot in service and within 255 slots of it, so the scheduler treats both
  // alike, and no copy is written to a slot whose tick has already ended
  // unless its write stalls.
  assign issue_target = p4_begun_q ? late_slot : p4_tick_q[SLOT_BITS-1:0];

  // Show the scheduler the copy waiting to issue and the copy issued
  // A copy bound to the late slot is left out. That slot is the tick of the
  // write, and every slot that the scheduler moves to or steps the lookahead
  // to in the issue cycle lies at or before it, so the copy can neither be
  // passed nor pull the lookahead back. From the lookup stage on, the
  // calendar shows its slot as non-empty like any other. This keeps the late
  // slot's select off the jump and the lookahead step.
  assign issue_ahead = issue_ahead_q;
  assign issue_slot = p4_tick_q[SLOT_BITS-1:0];
  assign commit_valid = p4_fire && !p4_far_q && !p4_begun_q;
  assign commit_slot = p4_tick_q[SLOT_BITS-1:0];

  // Hold the slot in service open for the copies bound to it
  // The terms leave out write_ready, so that the descriptor store's flop stays
  // off the scheduler's close.
  assign append_to_service = (p5_near_q && (p5_slot_q == service_slot))
                             || (p6_near_q && (p6_slot_q == service_slot));

  // Register the issued copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid_q <= 1'b0;
    end else begin
      p5_valid_q <= p5_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_fire) begin
      p5_far_q <= p4_far_q;
      p5_slot_q <= issue_target;
      for (int i = 0; i < 16; i++) begin
        p5_group_q[i] <= issue_target[SLOT_BITS-1:4] == 4'(i);
        p5_index_q[i] <= issue_target[3:0] == 4'(i);
      end
      p5_epoch_q <= p4_tick_q[TIME_BITS-1:EPOCH_TICKS_BITS];
      p5_release_q <= p4_release_q;
      p5_head_q <= p4_head_q;
      p5_copies_q <= p4_copies_q;
      p5_last_bytes_q <= p4_last_bytes_q;
      p5_cells_q <= p4_cells_q;
      p5_discard_q <= p4_discard_q;
      p5_late_live_q <= !p4_discard_q;
      p5_late_carry_q <= late_low[HALF_BITS];
      p5_late_time_q <= ~previous_now_q[TIME_BITS-1:HALF_BITS];
      p5_first_q <= cache_first;
      p5_second_q <= cache_second;
    end
  end

  // Look up the tail, taking the append in the write stage first
  // The target slot is chosen as the copy issues and registered with its
  // decoded halves, so the lookup and the scheduler's lookahead start from
  // flops.
  assign lookup_slot = p5_slot_q;
  assign lookup_group = p5_group_q;
  assign lookup_index = p5_index_q;
  assign lookup_forward = p6_near_q && (p6_slot_q == p5_slot_q);

  // Show the calendar the groups of the near copies in the lookup and write stages
  // The scheduler's lookahead and the group summary count their slots as
  // non-empty. Each stage's group of eight slots is kept decoded, and is zero
  // unless the stage holds a near copy, so the calendar takes it from flops
  // instead of from a compare behind the stage's valid flag, whose fan-out
  // would start the lookahead's step late. They follow p5_slot_q and
  // p6_slot_q with the near flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending_group_q <= '0;
      append_pending_group_q <= '0;
    end else begin
      if (p4_fire) begin
        lookup_pending_group_q <= p4_far_q ? '0 : SLOT_GROUPS'(1) << issue_target[SLOT_BITS-1:3];
      end else if (p5_free) begin
        lookup_pending_group_q <= '0;
      end
      if (p6_free) begin
        append_pending_group_q <= lookup_pending_group_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p4_fire) begin
      lookup_pending_offset_q <= 8'(1) << issue_target[2:0];
    end
    if (p6_free && p5_valid_q) begin
      append_pending_offset_q <= lookup_pending_offset_q;
    end
  end

  assign lookup_pending_group = lookup_pending_group_q;
  assign lookup_pending_offset = lookup_pending_offset_q;

  // Choose the far list by epoch offset
  // The epochs sit in the high bits of a kept sum, whose low bits only carry
  // the one that completes the subtraction.
  assign list_offset = kept_sum[2][TIME_BITS-1:EPOCH_TICKS_BITS];

  always_comb begin
    if (list_offset[EPOCH_BITS-1]) begin
      far_list = 3'd0;
    end else if (list_offset >= 26'(FAR_LISTS - 1)) begin
      far_list = 3'(FAR_LISTS - 1);
    end else begin
      far_list = list_offset[2:0];
    end
  end

  // Register the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid_q <= 1'b0;
      p6_phase_q <= 1'b0;
    end else begin
      p6_valid_q <= p6_valid_next;
      p6_phase_q <= p6_phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (p6_free && p5_valid_q) begin
      p6_far_q <= p5_far_q;
      p6_slot_q <= p5_slot_q;
      p6_nonempty_q <= lookup_forward || lookup_nonempty;
      p6_tail_q <= lookup_forward ? p6_new_tail : lookup_tail;
      p6_list_q <= far_list;
      p6_release_q <= p5_release_q;
      p6_head_q <= p5_head_q;
      p6_copies_q <= p5_copies_q;
      p6_last_bytes_q <= p5_last_bytes_q;
      p6_cells_q <= p5_cells_q;
      p6_discard_q <= p5_discard_q;
      p6_late_q <= p5_late_live_q && late_sign;
      p6_first_q <= p5_first_q;
      p6_second_q <= p5_second_q;
    end
  end

  // Link a new placeholder behind the copy
  assign p6_new_tail = p6_nonempty_q ? p6_first_q : p6_second_q;

  // Build the descriptor words
  always_comb begin
    near_word = '0;
    near_word.late = p6_late_q;
    near_word.discard = p6_discard_q;
    near_word.copies = p6_copies_q;
    near_word.head = p6_head_q;
    near_word.next = p6_new_tail;

    extension_word = '0;
    extension_word.cells = p6_cells_q;
    extension_word.next = p6_second_q;

    far_word = '0;
    far_word.release_time = p6_release_q;
    far_word.last_bytes = p6_last_bytes_q;
    far_word.copies = p6_copies_q;
    far_word.head = p6_head_q;
    far_word.next = p6_first_q;

    // A link word has no copies and only joins two far lists
    link_word = '0;
    link_word.next = far_head_q[1];
  end

  // Copy the far tail that the second write of a far packet links to
  // Only this packet's own append moves the tail while it is in the write
  // stage, and the shift waits for it, so the copy made during the first
  // write holds until the second.
  always_ff @(posedge clk) begin
    p6_far_tail_q <= far_tail_q[p6_list_q];
  end

  // Copy the far flag for the word select
  // The copy is kept from merging, so that the flag's many other loads stay
  // off the write path into the descriptor store.
  (* keep *)
  always_ff @(posedge clk) begin
    if (p6_free && p5_valid_q) begin
      p6_write_far_q <= p5_far_q;
    end
  end

  // Drive the descriptor write
  // The word is chosen from flops alone, and write_ready only gates the valid.
  assign write_valid = write_ready && (shift_select || p6_valid_q);

  always_comb begin
    if (shift_select) begin
      write_ptr = far_tail_q[0];
      write_data = link_word;
    end else if (!p6_write_far_q) begin
      write_ptr = p6_nonempty_q ? p6_tail_q : p6_first_q;
      write_data = near_word;
    end else if (!p6_phase_q) begin
      write_ptr = p6_first_q;
      write_data = extension_word;
    end else begin
      write_ptr = p6_far_tail_q;
      write_data = far_word;
    end
  end

  // Append to the calendar
  assign append_valid = p6_near_q && write_go;
  assign append_pending_group = append_pending_group_q;
  assign append_pending_offset = append_pending_offset_q;
  assign append_slot = p6_slot_q;
  assign append_tail = p6_new_tail;
  assign append_head_valid = !p6_nonempty_q;
  assign append_head = p6_first_q;

  // Count the late copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_late_q <= 1'b0;
    end else begin
      ev_late_q <= append_valid && p6_late_q;
    end
  end

  assign ev_late = ev_late_q;

  // Move every list down by one epoch
  always_comb begin
    for (int k = 0; k < FAR_LISTS; k++) begin
      far_head_moved[k] = far_head_q[k];
      far_tail_moved[k] = far_tail_q[k];
    end
    for (int k = 1; k < FAR_LISTS - 1; k++) begin
      far_head_moved[k] = far_head_q[k + 1];
      far_tail_moved[k] = far_tail_q[k + 1];
    end
    if (!far_nonempty_q[0]) begin
      far_head_moved[0] = far_head_q[1];
      far_tail_moved[0] = far_tail_q[1];
      far_head_moved[FAR_LISTS - 1] = far_tail_q[0];
      far_tail_moved[FAR_LISTS - 1] = far_tail_q[0];
    end else if (!far_nonempty_q[1]) begin
      far_head_moved[FAR_LISTS - 1] = far_tail_q[1];
      far_tail_moved[FAR_LISTS - 1] = far_tail_q[1];
    end else begin
      far_tail_moved[0] = far_tail_q[1];
      far_head_moved[FAR_LISTS - 1] = cache_first;
      far_tail_moved[FAR_LISTS - 1] = cache_first;
    end
  end

  // Update the far lists
  // The shift waits for every far packet in the lookup and write stages, and
  // a pop ends only while pop_busy_q holds off the shift. So a shift never
  // meets an append or a pop, and each late term is applied last.
  assign far_append = p6_fire && p6_far_q && p6_phase_q;

  always_comb begin
    for (int k = 0; k < FAR_LISTS; k++) begin
      far_head_next[k] = shift_now ? far_head_moved[k] : far_head_q[k];
      far_tail_next[k] = shift_now ? far_tail_moved[k] : far_tail_q[k];
    end
    if (far_append) begin
      far_tail_next[p6_list_q] = p6_second_q;
    end
    if (far_pop_done) begin
      far_head_next[pop_list_q] = far_pop_next;
    end
  end

  // Jump the base with every list empty, because a TICK_SHIFT change renumbers the epochs
  assign list_base_shifted = (|far_nonempty_q) ? EPOCH_BITS'(step_sum[6]) : list_target_q;
  assign list_base_next = shift_now ? list_base_shifted : list_base_q;

  // Compare both bases with the target before the late shift picks one
  assign list_target_now = EPOCH_BITS'(step_sum[5]);
  assign shift_pending_next = shift_now ? (list_base_shifted != list_target_now) : (list_base_q != list_target_now);

  // Find the earliest non-empty far list of the next cycle
  // The new head of a pop arrives late from the descriptor macro, so both
  // answers for the popped list are prepared from flops and the pop only
  // selects one.
  always_comb begin
    for (int k = 0; k < FAR_LISTS; k++) begin
      moved_nonempty[k] = far_head_moved[k] != far_tail_moved[k];
      appended[k] = far_append && (p6_list_q == 3'(k));
    end
  end

  // Count an appended list non-empty, since its tail moves to a fresh placeholder
  assign settled_nonempty = shift_now ? moved_nonempty : (far_nonempty_q | appended);

  // Compare the popped head with both possible tails
  assign popped_tail_kept = far_pop_next != far_tail_q[pop_list_q];
  assign popped_tail_appended = far_pop_next != p6_second_q;
  assign popped_nonempty = (far_append && (p6_list_q == pop_list_q)) ? popped_tail_appended : popped_tail_kept;

  always_comb begin
    popped_kept = settled_nonempty;
    popped_emptied = settled_nonempty;
    popped_kept[pop_list_q] = 1'b1;
    popped_emptied[pop_list_q] = 1'b0;
    first_if_kept = 3'd0;
    first_if_emptied = 3'd0;
    first_if_settled = 3'd0;
    for (int k = FAR_LISTS - 1; k >= 0; k--) begin
      if (popped_kept[k]) begin
        first_if_kept = 3'(k);
      end
      if (popped_emptied[k]) begin
        first_if_emptied = 3'(k);
      end
      if (settled_nonempty[k]) begin
        first_if_settled = 3'(k);
      end
    end
  end

  // Choose by the pop's outcome
  always_comb begin
    if (!far_pop_done) begin
      far_nonempty_next = settled_nonempty;
      first_list_next = first_if_settled;
    end else if (popped_nonempty) begin
      far_nonempty_next = popped_kept;
      first_list_next = first_if_kept;
    end else begin
      far_nonempty_next = popped_emptied;
      first_list_next = first_if_emptied;
    end
  end

  assign far_pop_valid = !pop_busy_q && !shift_pending_q && (|far_nonempty_q);
  assign far_pop_head = far_head_q[first_list_q];
  assign far_pop_nearest = far_nonempty_q[0];

  // Move the lists down once the service epoch advances
  // A far packet in the lookup or write stage holds the shift, because its list
  // number was taken against the current base.
  assign shift_merge = far_nonempty_q[0] && far_nonempty_q[1];
  assign shift_ready = shift_pending_q && !pop_busy_q && !far_stages_q;

  // Prepare the merge write's select a cycle early
  // It stalls the issue stage, whose fire reaches the scheduler, so only the
  // pop flag is left to the current cycle.
  assign merge_armed_next = shift_pending_next && !far_stages_next
                            && far_nonempty_next[0] && far_nonempty_next[1]
                            && cache_one_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_armed_q <= 1'b0;
    end else begin
      merge_armed_q <= merge_armed_next;
    end
  end

  // Hold the issue stage while the merge waits for an empty write stage
  // A copy in the write stage may have used its spare cycle behind a far
  // packet's second word, so a merge write in front of it would push it past
  // its slot's tick. The merge waits for it instead, and with the issue held
  // the lookup and write stages empty within two writes. An armed merge has
  // no far packet behind it, so p6_valid_q stands for a near copy and the
  // lookahead's own p6_near_q takes no load.
  assign merge_hold = merge_armed_q && !pop_busy_q;
  assign shift_select = merge_hold && !p6_valid_q;
  assign shift_write = shift_select && write_ready;
  assign shift_now = shift_ready && (!shift_merge || shift_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_busy_q <= 1'b0;
      pop_list_q <= 3'd0;
      list_base_q <= 26'd3;
      shift_pending_q <= 1'b0;
      far_nonempty_q <= '0;
      first_list_q <= 3'd0;
      for (int k = 0; k < FAR_LISTS; k++) begin
        far_head_q[k] <= DESC_BITS'(k);
        far_tail_q[k] <= DESC_BITS'(k);
      end
    end else begin
      if (far_pop_valid && far_pop_ready) begin
        pop_busy_q <= 1'b1;
        pop_list_q <= first_list_q;
      end
      if (far_pop_done) begin
        pop_busy_q <= 1'b0;
      end
      list_base_q <= list_base_next;
      shift_pending_q <= shift_pending_next;
      far_nonempty_q <= far_nonempty_next;
      first_list_q <= first_list_next;
      for (int k = 0; k < FAR_LISTS; k++) begin
        far_head_q[k] <= far_head_next[k];
        far_tail_q[k] <= far_tail_next[k];
      end
    end
  end

  // Count the descriptors taken from the cache
  always_comb begin
    take_count = 2'd0;
    if (shift_write) begin
      take_count = 2'd1;
    end else if (p4_fire) begin
      take_count = 2'd2;
    end
  end

  // Find the first non-empty word of each quarter
  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      word_index_next[q] = '0;
      for (int w = QUARTER_WORDS - 1; w >= 0; w--) begin
        if (|bitmap_q[q * QUARTER_BITS + w * WORD_BITS +: WORD_BITS]) begin
          word_index_next[q] = 3'(w);
        end
      end
    end
  end

  // Take the lowest free bit of each work word
  // A quarter copies one bitmap word at a time and takes its bits in turn,
  // clearing each in the bitmap as it goes. It copies the next word only once
  // its copy is empty, so every bit it copies is still set in the bitmap.
  assign push_enable = cache_count_q <= 5'(CACHE_DEPTH - QUARTERS);

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      lowest_free[q] = lowest_one(work_word_q[q]);
      work_empty[q] = work_word_q[q] == '0;
      extract[q] = !work_empty[q] && (!found_valid_q[q] || push_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid_q <= '0;
      for (int q = 0; q < QUARTERS; q++) begin
        word_index_q[q] <= '0;
        work_word_q[q] <= '0;
        work_index_q[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUARTERS; q++) begin
        word_index_q[q] <= word_index_next[q];
        if (work_empty[q]) begin
          work_word_q[q] <= bitmap_q[q * QUARTER_BITS + 32'(word_index_q[q]) * WORD_BITS +: WORD_BITS];
          work_index_q[q] <= word_index_q[q];
        end else if (extract[q]) begin
          work_word_q[q] <= work_word_q[q] & ~lowest_free[q];
        end
        if (extract[q]) begin
          found_valid_q[q] <= 1'b1;
        end else if (push_enable) begin
          found_valid_q[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUARTERS; q++) begin
      if (extract[q]) begin
        found_ptr_q[q] <= {work_index_q[q], one_hot_index(lowest_free[q]), 2'(q)};
      end
    end
  end

  // Push the found descriptors into the cache in macro order
  // A push then brings at most one descriptor of each macro, so successive
  // placeholders lie in different macros, and the walk's read of each late
  // copy in the cycle after its write does not keep the next write from
  // draining. The first macro steps every 16 pushes, so that the copies, which
  // take the placeholders, do not gather in two macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_turn_q <= '0;
    end else if (push_enable) begin
      push_turn_q <= push_turn_q + 6'd1;
    end
  end

  assign push_start = push_turn_q[5:4];

  always_comb begin
    push_count = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      push_offset[q] = '0;
      for (int p = 0; p < QUARTERS; p++) begin
        if (found_valid_q[p] && ((2'(p) - push_start) < (2'(q) - push_start))) begin
          push_offset[q] = push_offset[q] + 4'd1;
        end
      end
      push_count = push_count + 3'(found_valid_q[q]);
    end
    if (!push_enable) begin
      push_count = '0;
    end
  end

  // Read the cache through a one-hot pointer, which keeps its select fanout low
  always_comb begin
    cache_first = '0;
    cache_second = '0;
    for (int e = 0; e < CACHE_DEPTH; e++) begin
      cache_first = cache_first | (cache_q[e] & {DESC_BITS{cache_read_q[e]}});
      cache_second = cache_second | (cache_q[(e + 1) % CACHE_DEPTH] & {DESC_BITS{cache_read_q[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_read_q <= CACHE_DEPTH'(1);
      cache_write_q <= '0;
      cache_count_q <= '0;
    end else begin
      case (take_count)
        2'd0: cache_read_q <= cache_read_q;
        2'd1: cache_read_q <= {cache_read_q[CACHE_DEPTH-2:0], cache_read_q[CACHE_DEPTH-1]};
        default: cache_read_q <= {cache_read_q[CACHE_DEPTH-3:0], cache_read_q[CACHE_DEPTH-1:CACHE_DEPTH-2]};
      endcase
      cache_write_q <= cache_write_q + 4'(push_count);
      cache_count_q <= cache_count_next;
    end
  end

  assign cache_count_next = cache_count_q + 5'(push_count) - 5'(take_count);

  // Compare the count for each take before the late take count picks one
  assign cache_count_pushed = cache_count_q + 5'(push_count);
  assign cache_count_less_one = cache_count_pushed - 5'd1;
  assign cache_count_less_two = cache_count_pushed - 5'd2;

  always_comb begin
    case (take_count)
      2'd0: begin
        cache_one_next = cache_count_pushed >= 5'd1;
        cache_two_next = cache_count_pushed >= 5'd2;
      end
      2'd1: begin
        cache_one_next = cache_count_less_one >= 5'd1;
        cache_two_next = cache_count_less_one >= 5'd2;
      end
      default: begin
        cache_one_next = cache_count_less_two >= 5'd1;
        cache_two_next = cache_count_less_two >= 5'd2;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_ready_q <= 1'b0;
    end else begin
      cache_ready_q <= cache_two_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_enable) begin
      for (int q = 0; q < QUARTERS; q++) begin
        if (found_valid_q[q]) begin
          cache_q[cache_write_q + push_offset[q]] <= found_ptr_q[q];
        end
      end
    end
  end

  // Register the returned descriptors before they reach the bitmap
  // The spare descriptor of a copy appended to a non-empty slot goes back too.
  assign return_valid = p6_near_q && write_go && p6_nonempty_q;

  // Take the returns without a reset term, since the late scheduler returns
  // reach these flops straight. Every source is low while the core is in reset.
  always_ff @(posedge clk) begin
    free_valid_q <= {return_valid, stage_free_valid, close_free_valid, walk_free_valid};
    free_ptr_q[0] <= walk_free_ptr;
    free_ptr_q[1] <= close_free_ptr;
    free_ptr_q[2] <= stage_free_ptr;
    free_ptr_q[3] <= p6_second_q;
  end

  // Clear the taken bits and set the returned ones
  always_comb begin
    bitmap_next = bitmap_q;
    for (int q = 0; q < QUARTERS; q++) begin
      for (int w = 0; w < QUARTER_WORDS; w++) begin
        if (extract[q] && (work_index_q[q] == 3'(w))) begin
          bitmap_next[q * QUARTER_BITS + w * WORD_BITS +: WORD_BITS] =
            bitmap_q[q * QUARTER_BITS + w * WORD_BITS +: WORD_BITS] & ~lowest_free[q];
        end
      end
    end
    for (int f = 0; f < FREE_SOURCES; f++) begin
      if (free_valid_q[f]) begin
        bitmap_next[bitmap_index(free_ptr_q[f])] = 1'b1;
      end
    end
  end

  // Start with the far list placeholders taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_q <= BITMAP_RESET;
    end else begin
      bitmap_q <= bitmap_next;
    end
  end

  // Count the free descriptors
  always_comb begin
    free_count = '0;
    for (int f = 0; f < FREE_SOURCES; f++) begin
      free_count = free_count + 3'(free_valid_q[f]);
    end
  end

  // Compare before the take, which is known late, and choose the result
  assign desc_free_returned = desc_free_q + 11'(free_count);

  // Subtract each possible take ahead of the late take count
  always_comb begin
    case (take_count)
      2'd0: desc_free_next = desc_free_returned;
      2'd1: desc_free_next = desc_free_returned - 11'd1;
      default: desc_free_next = desc_free_returned - 11'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_free_q <= 11'(NUM_DESC - FAR_LISTS);
    end else begin
      desc_free_q <= desc_free_next;
    end
  end

  assign desc_free = desc_free_q;

  // Return headroom to the ingress
  // Every descriptor that a near copy took comes back through the walk, the
  // close or the spare return, and a near packet's extra promise once it has
  // issued. A far packet's promise stays with it on the far list, so the
  // staging-out engine's frees are left out and it returns the whole promise
  // once the packet goes to external memory. The far-list merge takes its link
  // word out of that promise. The sum is registered, so the returns reach the
  // headroom a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_done_q <= 1'b0;
      desc_credit_q <= '0;
    end else begin
      near_done_q <= p4_done && !p4_far_q;
      desc_credit_q <= 6'(free_valid_q[0]) + 6'(free_valid_q[1]) + 6'(free_valid_q[3]) + 6'(near_done_q) + 6'(so_release);
    end
  end

  assign desc_credit = desc_credit_q;

  // Check each flag registered a cycle ahead against its definition
  // Each holds in every cycle after reset, so the registers change only the
  // timing. The bench runs these checks.
  function automatic logic tick_not_after(input logic [TIME_BITS-1:0] tick, input logic [TIME_BITS-1:0] bound);
    logic [TIME_BITS-1:0] difference;
    difference = tick - bound;
    return difference[TIME_BITS-1] || (tick == bound);
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!p3_valid_q || (near_q == ($signed(EPOCH_BITS'(p3_tick_q[TIME_BITS-1:EPOCH_TICKS_BITS] - service_epoch_q)) < 3)));
      assert (new_begun_q == tick_not_after(p3_tick_q, write_tick));
      assert (!queue_any_q || (queue_near_q == ($signed(EPOCH_BITS'(ring_front.tick[TIME_BITS-1:EPOCH_TICKS_BITS] - service_epoch_q)) < 3)));
      assert (!queue_any_q || (queue_begun_q == tick_not_after(ring_front.tick, write_tick)));
      assert (!hold_valid_q || (hold_near_q == ($signed(EPOCH_BITS'(hold_tick_q[TIME_BITS-1:EPOCH_TICKS_BITS] - service_epoch_q)) < 3)));
      assert (!hold_valid_q || (hold_begun_q == tick_not_after(hold_tick_q, write_tick)));
      assert (!(loose_preempted && hold_valid_q));
      assert (!(loose_preempted && !p4_take));
      assert (!(loose_stalled && p4_fire));
      assert (queue_any_q == (queue_count_q != 6'd0));
      assert (queue_one_q == (queue_count_q == 6'd1));
      assert (!(p3_valid_q && (queue_count_q == 6'(QUEUE_DEPTH))));
      assert (!(take_queue && !loose_any));
      assert (!push_new || ((TIME_BITS'(p3_tick_q << tick_shift_q) - TIME_BITS'(new_offset)) == p3_release_q));
      assert (rest_begun_q == tick_not_after(p4_tick_plus_q, write_tick));
      assert (issue_ahead_q == (p4_valid_q && !p4_far_q && !p4_begun_q));
      assert (lookup_pending_group_q == (p5_near_q ? SLOT_GROUPS'(1) << p5_slot_q[SLOT_BITS-1:3] : '0));
      assert (!p5_near_q || (lookup_pending_offset_q == 8'(1) << p5_slot_q[2:0]));
      assert (append_pending_group_q == (p6_near_q ? SLOT_GROUPS'(1) << p6_slot_q[SLOT_BITS-1:3] : '0));
      assert (!p6_near_q || (append_pending_offset_q == 8'(1) << p6_slot_q[2:0]));
    end
  end

  // Check that an armed merge has no far packet in the lookup or write stage
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!merge_armed_q || !far_stages_q);
    end
  end

endmodule
