// Staging-out engine

module tpb_stage_out
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] cfg_tick_shift,
  input  logic ports_open,

  // Time base
  input  logic [TIME_BITS-1:0] now,
  input  logic [TIME_BITS-1:0] current_tick,
  input  logic [EPOCH_BITS-1:0] service_epoch,

  // Far lists
  input  logic far_pop_valid,
  output logic far_pop_ready,
  input  desc_ptr_t far_pop_head,
  input  logic far_pop_nearest,
  output logic far_pop_done,
  output desc_ptr_t far_pop_next,

  // Descriptor read port 2
  output logic read2_valid,
  output desc_ptr_t read2_ptr,
  input  logic read2_grant,
  input  logic [DESC_WORD_BITS-1:0] read2_data,
  output logic desc_free_valid,
  output desc_ptr_t desc_free_ptr,
  output logic [4:0] so_release,

  // Diverted packets to the enqueue unit
  output logic so_div_valid,
  input  logic so_div_ready,
  output cell_t so_div_head,
  output logic [TIME_BITS-1:0] so_div_release,
  output logic [3:0] so_div_copies,
  output logic [5:0] so_div_last_bytes,
  output logic [7:0] so_div_cells,

  // Cell reads
  output logic so_rd_valid,
  output logic [INDEX_BITS-1:0] so_rd_index,
  output logic so_rd_follow,
  output logic [BANK_BITS-1:0] so_rd_held_bank,
  input  logic so_rd_grant,
  input  logic [DATA_BITS-1:0] so_rd_data,
  input  logic [LINK_WORD_BITS-1:0] so_rd_link,

  // Staging write channel
  output logic stg_wr_valid,
  input  logic stg_wr_ready,
  output logic [DATA_BITS-1:0] stg_wr_data,
  output logic stg_wr_last,
  output stage_desc_t stg_wr_desc,
  output logic [EPOCH_BITS-1:0] stg_wr_epoch,

  // Cell frees
  output logic so_free_valid,
  output cell_t so_free_cell,

  // Epoch requests and status
  output logic [1:0] burst_open,
  output logic [1:0][EPOCH_BITS-1:0] burst_epoch,
  input  logic request_raised,
  input  logic far_returned,
  output logic stage_busy,
  output logic [FAR_COUNT_BITS-1:0] far_outstanding,
  output logic ev_far_out
);

  localparam int RING_DEPTH = 3;
  localparam int READ_COPIES = 4;
  localparam int SLICE_BITS = DATA_BITS / READ_COPIES;
  localparam int BEAT_SLOTS = 3;
  localparam int TAKE_AHEAD = 9;
  localparam int HALF_BITS = TIME_BITS / 2;
  localparam int LIMIT_GROUPS = (EPOCH_BITS - 1) / 5;
  localparam int SUM_GROUP_BITS = 4;
  localparam int DISTANCE_GROUPS = TIME_BITS / SUM_GROUP_BITS;
  localparam int HALF_GROUPS = HALF_BITS / SUM_GROUP_BITS;

  typedef enum logic [2:0] {
    IDLE,
    READ_FAR,
    READ_EXTENSION,
    TICK,
    EPOCH,
    DIVERT
  } state_t;

  // Burst queue entry, one per open burst
  typedef struct packed {
    logic [EPOCH_BITS-1:0] epoch;
    stage_desc_t desc;
    cell_t head;
  } burst_t;

  state_t state_q;
  logic wait_far;
  logic wait_extension;
  desc_ptr_t desc_ptr_q;
  cell_t head_q;
  logic [TIME_BITS-1:0] release_q;
  logic [3:0] copies_q;
  logic [5:0] last_bytes_q;
  logic [7:0] cells_q;
  logic [TIME_BITS-1:0] distance_q;
  logic [TIME_BITS-1:0] distance_base_q;
  logic [TIME_BITS-1:0] ahead;
  logic [TIME_BITS-1:0] distance;
  logic [HALF_BITS:0] low_tick;
  (* keep *) logic [HALF_GROUPS:0] low_carry;
  // The carries out of the top groups are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [DISTANCE_GROUPS:0] distance_carry;
  (* keep *) logic [HALF_GROUPS:0] high_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HALF_BITS-1:EPOCH_TICKS_BITS] low_tick_q;
  logic low_carry_q;
  logic [TIME_BITS-1:HALF_BITS] ahead_high_q;
  logic [TIME_BITS-1:HALF_BITS] base_high_q;
  logic [TIME_BITS-1:0] bias_q;
  logic [TIME_BITS-1:0] tick_snapshot_q;
  logic [EPOCH_BITS-1:0] packet_epoch_q;
  logic [EPOCH_BITS-1:0] limit_q;

  /* verilator lint_off UNUSEDSIGNAL */
  far_desc_t far_word;
  far_extension_t extension_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] tick_shift_q;
  logic [2:0] tick_mask_q;
  logic [TIME_BITS-1:0] tick_mask;
  logic [TIME_BITS-1:HALF_BITS] high_tick;
  (* keep *) logic [LIMIT_GROUPS-1:0] limit_below;
  (* keep *) logic [LIMIT_GROUPS-1:0] limit_equal;
  logic epoch_below;
  logic requested;
  logic [7:0] packet_cells;
  logic decide;
  logic take_descriptor;
  logic descriptor_clock;

  burst_t burst_q [2];
  logic [1:0] burst_valid_q;
  logic [1:0] burst_started_q;
  logic burst_head_q;
  logic burst_tail;
  burst_t burst_new;
  logic [1:0] burst_load;
  logic burst_push;
  logic burst_pop;

  /* verilator lint_off UNUSEDSIGNAL */
  link_t arrival_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic flight_q;
  logic flight_more_q;
  logic flight_last_q;
  cell_t flight_cell_q;
  cell_t next_cell_q;
  logic next_valid_q;
  logic [7:0] left_q;
  cell_t chain_cell;
  logic chain_valid;
  logic credit;
  logic room_q;
  logic [2:0] beats_held;
  logic [2:0] beats_ready;
  (* keep *) logic room_ready_granted;
  (* keep *) logic room_ready_held;
  (* keep *) logic room_waiting_granted;
  (* keep *) logic room_waiting_held;
  logic read_granted;
  logic read_last;
  logic candidate_valid;
  logic candidate_index;
  /* verilator lint_off UNUSEDSIGNAL */
  burst_t candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic start;
  (* keep *) logic start_granted;
  (* keep *) logic start_held;
  (* keep *) cell_t cell_granted;
  (* keep *) cell_t cell_held;
  (* keep *) logic [7:0] left_granted;
  (* keep *) logic [7:0] left_held;
  logic walk_ending;

  logic out_valid_q;
  logic port_valid_q;
  logic [DATA_BITS-1:0] out_data;
  logic out_last;
  cell_t out_cell;
  logic [DATA_BITS-1:0] ring_data_q [RING_DEPTH];
  logic [RING_DEPTH-1:0] ring_last_q;
  cell_t ring_cell_q [RING_DEPTH];
  logic [1:0] ring_count_q;
  logic [RING_DEPTH-1:0] ring_read_q;
  logic [RING_DEPTH-1:0] ring_write_q;
  logic [RING_DEPTH-1:0] ring_load;
  logic [RING_DEPTH-1:0] ring_clock;
  logic beat_queued;
  (* keep *) logic load_ready;
  (* keep *) logic load_waiting;
  (* keep *) logic [1:0] count_ready;
  (* keep *) logic [1:0] count_waiting;
  logic beat_accepted;
  logic burst_end;
  logic burst_end_q;

  logic so_free_valid_q;
  cell_t so_free_cell_q;
  logic [FAR_COUNT_BITS-1:0] far_outstanding_q;
  logic ev_far_out_q;

  logic pop_done_q;
  desc_ptr_t pop_next_q;
  logic [4:0] promise_release_q;
  logic channel_head_q;

  assign far_word = far_desc_t'(read2_data);
  assign extension_word = far_extension_t'(read2_data);

  // Pop a far list when idle and the walk is near its last read.
  // Only the list of the next epoch to request is taken earlier, so that its
  // packets can divert during a long burst. Any other early take could put a
  // later epoch ahead of a packet that reaches the nearest list meanwhile.
  assign walk_ending = !burst_valid_q[!burst_head_q] && burst_started_q[burst_head_q] && (left_q < 8'(TAKE_AHEAD));
  assign far_pop_ready = (state_q == IDLE) && (!burst_valid_q[burst_head_q] || walk_ending || far_pop_nearest);

  // Read the far descriptor, then its extension
  // The descriptor store tells the grant from its registers a cycle after the
  // request, so a read state with the grant is the cycle in which its data
  // arrives.
  assign wait_far = (state_q == READ_FAR) && read2_grant;
  assign wait_extension = (state_q == READ_EXTENSION) && read2_grant;
  assign read2_valid = ((state_q == READ_FAR) || (state_q == READ_EXTENSION)) && !read2_grant;
  assign read2_ptr = desc_ptr_q;

  // Return each descriptor once read
  assign desc_free_valid = wait_far || wait_extension;
  assign desc_free_ptr = desc_ptr_q;

  // Hand the list its new head
  // The pop ends a cycle after the read data arrives, from registers, so the
  // descriptor macro's late data stays out of the far list heads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_done_q <= 1'b0;
    end else begin
      pop_done_q <= (wait_far && (far_word.copies == 4'd0)) || wait_extension;
    end
  end

  always_ff @(posedge clk) begin
    pop_next_q <= wait_far ? far_word.next : extension_word.next;
  end

  assign far_pop_done = pop_done_q;
  assign far_pop_next = pop_next_q;

  // Copy the tick shift and its mask here
  // TIMING changes only while the block is idle, so no far packet meets the
  // cycle in which the copy still holds the old value. The copy keeps the long
  // wire from the register block off the tick sums.
  always_ff @(posedge clk) begin
    tick_shift_q <= cfg_tick_shift;
    tick_mask_q <= tick_mask_bits(cfg_tick_shift);
  end

  assign tick_mask = TIME_BITS'(tick_mask_q);

  // Snapshot the time base with its tick
  // The bias folds the rounding mask into the time, so the distance needs one
  // subtraction. Both registers come from the same cycle, so their sum is exact.
  always_ff @(posedge clk) begin
    bias_q <= (now & ~tick_mask) - tick_mask;
    tick_snapshot_q <= current_tick;
  end

  // Register the epoch limit of the requests
  // The limit trails the service epoch by a cycle. The scheduler raises a
  // request a cycle later as well, so no burst opens after its request.
  always_ff @(posedge clk) begin
    limit_q <= service_epoch + 26'd3;
  end

  // Divert a packet whose epoch the scheduler requests already
  // The sign of the epoch difference is a compare of the low 25 bits, split
  // into kept groups of five, so that synthesis keeps it a shallow tree.
  always_comb begin
    for (int g = 0; g < LIMIT_GROUPS; g++) begin
      limit_below[g] = packet_epoch_q[5*g +: 5] < limit_q[5*g +: 5];
      limit_equal[g] = packet_epoch_q[5*g +: 5] == limit_q[5*g +: 5];
    end
    epoch_below = 1'b0;
    for (int g = 0; g < LIMIT_GROUPS; g++) begin
      epoch_below = limit_below[g] || (limit_equal[g] && epoch_below);
    end
  end

  assign requested = packet_epoch_q[EPOCH_BITS-1] ^ limit_q[EPOCH_BITS-1] ^ epoch_below;

  // Decide once the epoch is registered, or later while the walk is busy
  // A packet waiting here is not yet open and still diverts once its epoch is requested.
  assign decide = state_q == EPOCH;
  assign packet_cells = cells_q;
  assign burst_push = decide && !requested && (!burst_valid_q[burst_head_q] || walk_ending);

  // Return the packet's promise once it goes to external memory
  // A diverted packet keeps its promise for the enqueue unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promise_release_q <= '0;
    end else begin
      promise_release_q <= burst_push ? {copies_q, 1'b1} : 5'd0;
    end
  end

  assign so_release = promise_release_q;

  // Step the packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (far_pop_valid && far_pop_ready) begin
            state_q <= READ_FAR;
          end
        end
        READ_FAR: begin
          if (read2_grant) begin
            if (far_word.copies == 4'd0) begin
              state_q <= IDLE;
            end else begin
              state_q <= READ_EXTENSION;
            end
          end
        end
        READ_EXTENSION: begin
          if (read2_grant) begin
            state_q <= TICK;
          end
        end
        TICK: begin
          state_q <= EPOCH;
        end
        EPOCH: begin
          if (requested) begin
            state_q <= DIVERT;
          end else if (burst_push) begin
            state_q <= IDLE;
          end else begin
            state_q <= EPOCH;
          end
        end
        default: begin
          if (so_div_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the packet fields
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      desc_ptr_q <= far_pop_head;
    end else if (wait_far) begin
      desc_ptr_q <= far_word.next;
    end
    if (wait_extension) begin
      cells_q <= extension_word.cells;
    end
  end

  // Gate the descriptor fields
  assign take_descriptor = wait_far;

  tpb_clock_gate u_gate_descriptor (
    .clk(clk),
    .enable(take_descriptor),
    .test_enable(scan_en),
    .gated_clock(descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    head_q <= far_word.head;
    release_q <= far_word.release_time;
    copies_q <= far_word.copies;
    last_bytes_q <= far_word.last_bytes;
  end

  // Register the distance, then the first tick in two halves, ahead of the check
  // Each step holds at most one sum of 32 bits or two of 16. The base
  // follows the bias through the same stages, so the sum stays exact.
  assign ahead = TIME_BITS'($signed(distance_q) >>> tick_shift_q);

  // Add in groups of four bits for both carries in
  // Only the group carries pass a mux each, because synthesis otherwise
  // builds every sum here as one ripple chain behind the shift select.
  assign distance_carry[0] = 1'b1;
  assign low_carry[0] = 1'b0;
  assign high_carry[0] = low_carry_q;

  for (genvar g = 0; g < DISTANCE_GROUPS; g++) begin : distance_groups
    (* keep *) logic [SUM_GROUP_BITS:0] sum_plain;
    (* keep *) logic [SUM_GROUP_BITS:0] sum_carry;

    assign sum_plain = {1'b0, release_q[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + {1'b0, ~bias_q[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]};
    assign sum_carry = {1'b0, release_q[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + {1'b0, ~bias_q[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + 1'b1;
    assign distance[g*SUM_GROUP_BITS +: SUM_GROUP_BITS] = distance_carry[g] ? sum_carry[SUM_GROUP_BITS-1:0] : sum_plain[SUM_GROUP_BITS-1:0];
    assign distance_carry[g+1] = distance_carry[g] ? sum_carry[SUM_GROUP_BITS] : sum_plain[SUM_GROUP_BITS];
  end

  for (genvar g = 0; g < HALF_GROUPS; g++) begin : low_groups
    (* keep *) logic [SUM_GROUP_BITS:0] sum_plain;
    (* keep *) logic [SUM_GROUP_BITS:0] sum_carry;

    assign sum_plain = {1'b0, distance_base_q[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + {1'b0, ahead[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]};
    assign sum_carry = {1'b0, distance_base_q[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + {1'b0, ahead[g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + 1'b1;
    assign low_tick[g*SUM_GROUP_BITS +: SUM_GROUP_BITS] = low_carry[g] ? sum_carry[SUM_GROUP_BITS-1:0] : sum_plain[SUM_GROUP_BITS-1:0];
    assign low_carry[g+1] = low_carry[g] ? sum_carry[SUM_GROUP_BITS] : sum_plain[SUM_GROUP_BITS];
  end

  assign low_tick[HALF_BITS] = low_carry[HALF_GROUPS];

  for (genvar g = 0; g < HALF_GROUPS; g++) begin : high_groups
    (* keep *) logic [SUM_GROUP_BITS:0] sum_plain;
    (* keep *) logic [SUM_GROUP_BITS:0] sum_carry;

    assign sum_plain = {1'b0, base_high_q[HALF_BITS + g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + {1'b0, ahead_high_q[HALF_BITS + g*SUM_GROUP_BITS +: SUM_GROUP_BITS]};
    assign sum_carry = {1'b0, base_high_q[HALF_BITS + g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + {1'b0, ahead_high_q[HALF_BITS + g*SUM_GROUP_BITS +: SUM_GROUP_BITS]} + 1'b1;
    assign high_tick[HALF_BITS + g*SUM_GROUP_BITS +: SUM_GROUP_BITS] = high_carry[g] ? sum_carry[SUM_GROUP_BITS-1:0] : sum_plain[SUM_GROUP_BITS-1:0];
    assign high_carry[g+1] = high_carry[g] ? sum_carry[SUM_GROUP_BITS] : sum_plain[SUM_GROUP_BITS];
  end

  always_ff @(posedge clk) begin
    distance_q <= distance;
    distance_base_q <= tick_snapshot_q;
    low_tick_q <= low_tick[HALF_BITS-1:EPOCH_TICKS_BITS];
    low_carry_q <= low_tick[HALF_BITS];
    ahead_high_q <= ahead[TIME_BITS-1:HALF_BITS];
    base_high_q <= distance_base_q[TIME_BITS-1:HALF_BITS];
    packet_epoch_q <= {high_tick, low_tick_q};
  end

  // Divert to the enqueue unit
  assign so_div_valid = state_q == DIVERT;
  assign so_div_head = head_q;
  assign so_div_release = release_q;
  assign so_div_copies = copies_q;
  assign so_div_last_bytes = last_bytes_q;
  assign so_div_cells = cells_q;

  // Queue the open bursts
  // The two entries form a ring. The head is the burst on the write channel and
  // the other entry the next one, which the chain walk may start before the head
  // has left. Each entry counts as an open burst from its decision until its last
  // beat is accepted. The head moves without shifting any entry, so the late
  // stg_wr_ready steers only the valid flags and the head pointer.
  assign burst_new = '{epoch: packet_epoch_q,
                       desc: '{zero: '0, cells: packet_cells, last_bytes: last_bytes_q, copies: copies_q, release_time: release_q},
                       head: head_q};
  assign burst_pop = burst_end;
  assign burst_tail = burst_head_q ^ burst_valid_q[burst_head_q];

  // Pick the oldest burst the walk has not started
  assign candidate_index = (burst_valid_q[burst_head_q] && !burst_started_q[burst_head_q]) ? burst_head_q : !burst_head_q;
  assign candidate_valid = burst_valid_q[candidate_index] && !burst_started_q[candidate_index];
  assign candidate = burst_q[candidate_index];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      burst_load[i] = burst_push && (burst_tail == 1'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid_q <= '0;
      burst_started_q <= '0;
      burst_head_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (burst_load[i]) begin
          burst_valid_q[i] <= 1'b1;
          burst_started_q[i] <= 1'b0;
        end else if (burst_pop && (burst_head_q == 1'(i))) begin
          burst_valid_q[i] <= 1'b0;
        end else if (start && (candidate_index == 1'(i))) begin
          burst_started_q[i] <= 1'b1;
        end
      end
      if (burst_pop) begin
        burst_head_q <= !burst_head_q;
      end
    end
  end

  // Load each burst entry
  // A load enable stands in for a clock gate, because the push follows the
  // epoch compare late in the cycle and a gate's clock arrives early (R15).
  for (genvar i = 0; i < 2; i++) begin : bursts
    burst_t entry_q;

    always_ff @(posedge clk) begin
      if (burst_load[i]) begin
        entry_q <= burst_new;
      end
    end

    assign burst_q[i] = entry_q;
  end

  // Copy the head pointer for the write channel
  // The descriptor and epoch ports show the head entry through a two-way
  // select on this copy. A copy of the head burst loaded at each pop put
  // stg_wr_ready in front of its clock gate, whose clones missed setup after
  // the tree (R30). The head entry never loads while it holds a burst, so the
  // ports stay steady through every burst.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_head_q <= 1'b0;
    end else if (burst_pop) begin
      channel_head_q <= !channel_head_q;
    end
  end

  // Follow the cell chain.
  // The walk counts the cells from the extension, so the read of the next
  // packet's head follows the last read of a packet with no gap. The link of
  // a last cell is never used.
  // The credit counts three beat slots because it is taken from registers, one cycle behind the output.
  // The output register is one of them, so no cell is read while the ports are closed and the
  // output cannot load.
  assign arrival_link = link_t'(so_rd_link);
  assign chain_cell = flight_more_q ? arrival_link.next : next_cell_q;
  assign chain_valid = flight_more_q || next_valid_q;
  assign credit = ports_open && room_q;
  assign so_rd_valid = chain_valid && credit;
  assign so_rd_index = chain_cell[INDEX_BITS-1:0];
  assign so_rd_follow = flight_more_q;
  assign so_rd_held_bank = next_cell_q[CELL_BITS-1:INDEX_BITS];
  assign read_granted = so_rd_valid && so_rd_grant;
  assign read_last = left_q == 8'd0;
  assign start = so_rd_grant ? start_granted : start_held;

  // Form the walk state for both outcomes of the grant
  // The grant comes late from the egress's link decision, so it only picks
  // between the two. The alternatives are kept as nets, because synthesis
  // would otherwise fold the grant back into the walk logic.
  assign start_granted = candidate_valid && (!chain_valid || (so_rd_valid && read_last));
  assign start_held = candidate_valid && !chain_valid;
  assign cell_granted = start_granted ? candidate.head : chain_cell;
  assign cell_held = start_held ? candidate.head : chain_cell;
  assign left_granted = start_granted ? candidate.desc.cells : ((so_rd_valid && !read_last) ? left_q - 8'd1 : left_q);
  assign left_held = start_held ? candidate.desc.cells : left_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= 1'b0;
      flight_more_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      flight_q <= read_granted;
      flight_more_q <= read_granted && !read_last;
      next_valid_q <= so_rd_grant ? (start_granted || (chain_valid && !so_rd_valid)) : (start_held || chain_valid);
    end
  end

  // Register the room for another read
  // The slots in use change by the read granted and the beat accepted, so the
  // late grant and ready only pick between four room flags formed ahead.
  assign beats_held = 3'(flight_q) + 3'(ring_count_q);
  assign beats_ready = 3'(flight_q) + 3'(ring_count_q) - 3'(out_valid_q);
  assign room_ready_granted = (beats_ready + 3'd1) < 3'(BEAT_SLOTS);
  assign room_ready_held = beats_ready < 3'(BEAT_SLOTS);
  assign room_waiting_granted = (beats_held + 3'd1) < 3'(BEAT_SLOTS);
  assign room_waiting_held = beats_held < 3'(BEAT_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else if (stg_wr_ready) begin
      room_q <= read_granted ? room_ready_granted : room_ready_held;
    end else begin
      room_q <= read_granted ? room_waiting_granted : room_waiting_held;
    end
  end

  always_ff @(posedge clk) begin
    flight_cell_q <= chain_cell;
    flight_last_q <= read_last;
    next_cell_q <= so_rd_grant ? cell_granted : cell_held;
    left_q <= so_rd_grant ? left_granted : left_held;
  end

  // Hold the beats for the write channel in a ring
  // Every arriving beat is written at the write pointer, and the port shows
  // the entry at the read pointer through a select. The entry enables come
  // from registers, so the late stg_wr_ready reaches only the read pointer,
  // the count and the valid flags. An output register loaded on the ready
  // put the port's ready in front of clock gates that are clocked ahead of
  // the registers, and missed setup by 93 ps after the tree (R18).
  assign beat_accepted = out_valid_q && stg_wr_ready;
  assign burst_end = beat_accepted && out_last;
  assign beat_queued = ring_count_q > 2'(out_valid_q);

  always_comb begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      ring_load[i] = flight_q && ring_write_q[i];
    end
  end

  // Form the ring state for both values of the ready
  // The ready port has half the period as budget, so it only picks between
  // two kept results in front of the registers.
  assign load_ready = ports_open && (beat_queued || flight_q);
  assign load_waiting = out_valid_q || load_ready;
  assign count_ready = ring_count_q + 2'(flight_q) - 2'(out_valid_q);
  assign count_waiting = ring_count_q + 2'(flight_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      ring_count_q <= '0;
      ring_read_q <= RING_DEPTH'(1);
      ring_write_q <= RING_DEPTH'(1);
    end else begin
      out_valid_q <= stg_wr_ready ? load_ready : load_waiting;
      ring_count_q <= stg_wr_ready ? count_ready : count_waiting;
      if (beat_accepted) begin
        ring_read_q <= {ring_read_q[RING_DEPTH-2:0], ring_read_q[RING_DEPTH-1]};
      end
      if (flight_q) begin
        ring_write_q <= {ring_write_q[RING_DEPTH-2:0], ring_write_q[RING_DEPTH-1]};
      end
    end
  end

  // Copy the output valid for the port
  // The copy has no load but the port, so that it is placed by the north pins.
  // It is kept, or synthesis would merge it with the valid flag.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= stg_wr_ready ? load_ready : load_waiting;
    end
  end

  // Copy the read pointer for each slice of the data select
  // Each copy is kept from merging and drives a quarter of the 512 selects.
  for (genvar k = 0; k < READ_COPIES; k++) begin : read_copies
    logic [RING_DEPTH-1:0] pointer_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q <= RING_DEPTH'(1);
      end else if (beat_accepted) begin
        pointer_q <= {pointer_q[RING_DEPTH-2:0], pointer_q[RING_DEPTH-1]};
      end
    end

    always_comb begin
      out_data[k*SLICE_BITS +: SLICE_BITS] = '0;
      for (int i = 0; i < RING_DEPTH; i++) begin
        out_data[k*SLICE_BITS +: SLICE_BITS] = out_data[k*SLICE_BITS +: SLICE_BITS]
                                               | (ring_data_q[i][k*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{pointer_q[i]}});
      end
    end
  end

  // Select the beat's side bands
  always_comb begin
    out_last = 1'b0;
    out_cell = '0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      out_last = out_last | (ring_last_q[i] & ring_read_q[i]);
      out_cell = out_cell | (ring_cell_q[i] & {CELL_BITS{ring_read_q[i]}});
    end
  end

  // Gate each ring entry
  // The last flags reset, so that the port's last is known before the first
  // beat.
  for (genvar i = 0; i < RING_DEPTH; i++) begin : entries
    logic [DATA_BITS-1:0] data_q;
    cell_t cell_q;

    tpb_clock_gate u_gate_ring (
      .clk(clk),
      .enable(ring_load[i]),
      .test_enable(scan_en),
      .gated_clock(ring_clock[i])
    );

    always_ff @(posedge ring_clock[i]) begin
      data_q <= so_rd_data;
      cell_q <= flight_cell_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_last_q[i] <= 1'b0;
      end else if (ring_load[i]) begin
        ring_last_q[i] <= flight_last_q;
      end
    end

    assign ring_data_q[i] = data_q;
    assign ring_cell_q[i] = cell_q;
  end

  assign stg_wr_valid = port_valid_q;
  assign stg_wr_data = out_data;
  assign stg_wr_last = out_last;
  assign stg_wr_desc = channel_head_q ? burst_q[1].desc : burst_q[0].desc;
  assign stg_wr_epoch = channel_head_q ? burst_q[1].epoch : burst_q[0].epoch;

  // Free each cell the controller accepts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      so_free_valid_q <= 1'b0;
      ev_far_out_q <= 1'b0;
      burst_end_q <= 1'b0;
      far_outstanding_q <= '0;
    end else begin
      so_free_valid_q <= beat_accepted;
      ev_far_out_q <= burst_end;
      burst_end_q <= burst_end;
      far_outstanding_q <= far_outstanding_q + FAR_COUNT_BITS'(burst_end_q) - FAR_COUNT_BITS'(far_returned);
    end
  end

  always_ff @(posedge clk) begin
    so_free_cell_q <= out_cell;
  end

  assign so_free_valid = so_free_valid_q;
  assign so_free_cell = so_free_cell_q;
  assign ev_far_out = ev_far_out_q;
  assign far_outstanding = far_outstanding_q;

  // Report the open bursts
  // The scheduler holds the request of an epoch while either entry carries it.
  assign burst_open = burst_valid_q;
  assign burst_epoch[0] = burst_q[0].epoch;
  assign burst_epoch[1] = burst_q[1].epoch;
  assign stage_busy = out_valid_q || request_raised;

  // Rounding mask of a tick shift
  function automatic logic [2:0] tick_mask_bits(input logic [1:0] shift);
    logic [2:0] mask;
    case (shift)
      2'd0: mask = 3'b000;
      2'd1: mask = 3'b001;
      2'd2: mask = 3'b011;
      default: mask = 3'b111;
    endcase
    return mask;
  endfunction

endmodule
