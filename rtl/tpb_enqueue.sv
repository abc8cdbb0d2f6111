// Enqueue unit

module tpb_enqueue
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] cfg_tick_shift,
  input  logic [2:0] cfg_dup_gap,

  // Time base
  input  logic [TIME_BITS-1:0] now,
  input  logic [TIME_BITS-1:0] current_tick,
  input  logic [TIME_BITS-1:0] service_tick,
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
  output logic [SLOT_BITS-1:0] append_slot,
  output desc_ptr_t append_tail,
  output logic append_head_valid,
  output desc_ptr_t append_head,
  output logic [SLOT_BITS-1:0] lookup_slot,
  input  logic lookup_nonempty,
  input  desc_ptr_t lookup_tail,
  output logic append_to_service,
  output logic issue_ahead,
  output logic [SLOT_BITS-1:0] issue_slot,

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

  // Status
  output logic desc_room,
  output logic [10:0] desc_free,
  output logic ev_late
);

  localparam int CACHE_DEPTH = 8;
  localparam int HALF_BITS = NUM_DESC / 2;
  localparam int WORD_BITS = 64;
  localparam int HALF_WORDS = HALF_BITS / WORD_BITS;

  // Input stage
  logic p0_valid_q;
  cell_t p0_head_q;
  logic [TIME_BITS-1:0] p0_release_q;
  logic [3:0] p0_copies_q;
  logic [5:0] p0_last_bytes_q;
  logic [7:0] p0_cells_q;
  logic p0_discard_q;
  logic p0_load;

  logic [TIME_BITS-1:0] tick_mask;
  logic [TIME_BITS-1:0] release_ceiling;
  logic [TIME_BITS-1:0] release_distance;
  logic [TIME_BITS-1:0] ticks_ahead;

  // Tick stage
  logic p1_valid_q;
  logic [TIME_BITS-1:0] p1_ahead_q;
  logic [TIME_BITS-1:0] p1_base_q;
  cell_t p1_head_q;
  logic [TIME_BITS-1:0] p1_release_q;
  logic [3:0] p1_copies_q;
  logic [5:0] p1_last_bytes_q;
  logic [7:0] p1_cells_q;
  logic p1_discard_q;
  logic p1_take;
  logic [TIME_BITS-1:0] first_tick;
  logic [EPOCH_BITS-1:0] epoch_gap;
  logic near;

  // Issue stage
  logic p2_valid_q;
  logic [TIME_BITS-1:0] p2_tick_q;
  logic [TIME_BITS-1:0] p2_release_q;
  cell_t p2_head_q;
  logic [3:0] p2_copies_q;
  logic [5:0] p2_last_bytes_q;
  logic [7:0] p2_cells_q;
  logic p2_discard_q;
  logic p2_far_q;
  logic [3:0] p2_left_q;
  logic p2_phase_q;
  desc_ptr_t p2_extension_q;
  desc_ptr_t p2_spare_q;
  logic p2_take;
  logic p2_fire;
  logic p2_last;

  logic [TIME_BITS-1:0] service_gap;
  logic [TIME_BITS-1:0] late_gap;
  logic to_service;
  logic copy_late;
  logic near_fire;
  logic far_first_fire;
  logic far_second_fire;
  logic [EPOCH_BITS-1:0] list_offset;
  logic [2:0] far_list;
  near_desc_t near_word;
  far_desc_t far_word;
  far_extension_t extension_word;
  far_desc_t link_word;

  // Far lists
  desc_ptr_t far_head_q [FAR_LISTS];
  desc_ptr_t far_tail_q [FAR_LISTS];
  logic [EPOCH_BITS-1:0] list_base_q;
  logic [FAR_LISTS-1:0] far_nonempty;
  logic [2:0] first_list;
  logic pop_busy_q;
  logic [2:0] pop_list_q;
  logic shift_pending;
  logic shift_merge;
  logic shift_now;
  logic shift_write;

  // Free list
  logic [NUM_DESC-1:0] bitmap_q;
  logic [NUM_DESC-1:0] bitmap_next;
  desc_ptr_t cache_q [CACHE_DEPTH];
  logic [2:0] cache_read_q;
  logic [2:0] cache_write_q;
  logic [3:0] cache_count_q;
  desc_ptr_t cache_first;
  desc_ptr_t cache_second;
  logic [1:0] extract_valid;
  desc_ptr_t extract_ptr [2];
  logic extract_enable;
  logic [1:0] push_count;
  logic [1:0] take_count;
  logic [1:0] free_count;
  logic [10:0] desc_free_q;
  logic [10:0] desc_free_next;
  logic desc_room_q;

  // Take one packet, diverted first, then stage-in, then ingress
  assign p0_load = !p0_valid_q || p1_take;
  assign so_div_ready = p0_load;
  assign si_pkt_ready = p0_load && !so_div_valid;
  assign in_pkt_ready = p0_load && !so_div_valid && !si_pkt_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid_q <= 1'b0;
    end else if (p0_load) begin
      p0_valid_q <= so_div_valid || si_pkt_valid || in_pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_load) begin
      if (so_div_valid) begin
        p0_head_q <= so_div_head;
        p0_release_q <= so_div_release;
        p0_copies_q <= so_div_copies;
        p0_last_bytes_q <= so_div_last_bytes;
        p0_cells_q <= so_div_cells;
        p0_discard_q <= 1'b0;
      end else if (si_pkt_valid) begin
        p0_head_q <= si_pkt_head;
        p0_release_q <= si_pkt_release;
        p0_copies_q <= si_pkt_copies;
        p0_last_bytes_q <= si_pkt_last_bytes;
        p0_cells_q <= si_pkt_cells;
        p0_discard_q <= 1'b0;
      end else begin
        p0_head_q <= in_pkt_head;
        p0_release_q <= in_pkt_release;
        p0_copies_q <= in_pkt_copies;
        p0_last_bytes_q <= in_pkt_last_bytes;
        p0_cells_q <= in_pkt_cells;
        p0_discard_q <= in_pkt_discard;
      end
    end
  end

  // Round the release time up to a tick
  always_comb begin
    case (cfg_tick_shift)
      2'd0: tick_mask = 32'h0;
      2'd1: tick_mask = 32'h1;
      2'd2: tick_mask = 32'h3;
      default: tick_mask = 32'h7;
    endcase
  end

  assign release_ceiling = (p0_release_q + tick_mask) & ~tick_mask;
  assign release_distance = release_ceiling - (now & ~tick_mask);
  assign ticks_ahead = TIME_BITS'($signed(release_distance) >>> cfg_tick_shift);

  // Register the ticks ahead with the tick they count from
  assign p1_take = !p1_valid_q || p2_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else if (p1_take) begin
      p1_valid_q <= p0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_take) begin
      p1_ahead_q <= ticks_ahead;
      p1_base_q <= current_tick;
      p1_head_q <= p0_head_q;
      p1_release_q <= p0_release_q;
      p1_copies_q <= p0_copies_q;
      p1_last_bytes_q <= p0_last_bytes_q;
      p1_cells_q <= p0_cells_q;
      p1_discard_q <= p0_discard_q;
    end
  end

  // Decide near or far by the first copy's epoch
  assign first_tick = p1_base_q + p1_ahead_q;
  assign epoch_gap = first_tick[TIME_BITS-1:EPOCH_TICKS_BITS] - service_epoch;
  assign near = p1_discard_q || $signed(epoch_gap) < 26'sd3;

  // Load the issue stage
  assign p2_take = !p2_valid_q || (p2_fire && p2_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else if (p2_take) begin
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_take) begin
      p2_tick_q <= first_tick;
      p2_release_q <= p1_release_q;
      p2_head_q <= p1_head_q;
      p2_copies_q <= p1_copies_q;
      p2_last_bytes_q <= p1_last_bytes_q;
      p2_cells_q <= p1_cells_q;
      p2_discard_q <= p1_discard_q;
      p2_far_q <= !near;
      p2_phase_q <= 1'b0;
      if (p1_discard_q || (p1_copies_q == 4'd0)) begin
        p2_left_q <= 4'd0;
      end else begin
        p2_left_q <= p1_copies_q - 4'd1;
      end
    end else if (near_fire) begin
      p2_tick_q <= p2_tick_q + TIME_BITS'(cfg_dup_gap);
      p2_release_q <= p2_release_q + (TIME_BITS'(cfg_dup_gap) << cfg_tick_shift);
      p2_left_q <= p2_left_q - 4'd1;
    end else if (far_first_fire) begin
      p2_phase_q <= 1'b1;
      p2_extension_q <= cache_first;
      p2_spare_q <= cache_second;
    end
  end

  // Send a copy at or behind the slot in service to that slot
  assign service_gap = p2_tick_q - service_tick;
  assign to_service = p2_discard_q || service_gap[TIME_BITS-1] || (service_gap == '0);
  assign lookup_slot = to_service ? service_tick[SLOT_BITS-1:0] : p2_tick_q[SLOT_BITS-1:0];
  assign late_gap = p2_release_q - now;
  assign copy_late = !p2_discard_q && late_gap[TIME_BITS-1];

  // Fire one descriptor write a cycle
  assign near_fire = p2_valid_q && !p2_far_q && write_ready && (cache_count_q >= 4'd2) && !shift_write;
  assign far_first_fire = p2_valid_q && p2_far_q && !p2_phase_q && write_ready && (cache_count_q >= 4'd2) && !shift_pending;
  assign far_second_fire = p2_valid_q && p2_far_q && p2_phase_q && write_ready;
  assign p2_fire = near_fire || far_first_fire || far_second_fire;
  assign p2_last = p2_far_q ? p2_phase_q : (p2_left_q == 4'd0);

  assign append_to_service = near_fire && to_service;

  // Show the scheduler a copy waiting for a slot ahead of service
  assign issue_ahead = p2_valid_q && !p2_far_q && !to_service;
  assign issue_slot = p2_tick_q[SLOT_BITS-1:0];
  assign ev_late = near_fire && copy_late;

  // Choose the far list by epoch offset
  assign list_offset = p2_tick_q[TIME_BITS-1:EPOCH_TICKS_BITS] - list_base_q;

  always_comb begin
    if (list_offset[EPOCH_BITS-1]) begin
      far_list = 3'd0;
    end else if (list_offset >= 26'(FAR_LISTS - 1)) begin
      far_list = 3'(FAR_LISTS - 1);
    end else begin
      far_list = list_offset[2:0];
    end
  end

  // Build the descriptor words
  always_comb begin
    near_word = '0;
    near_word.late = copy_late;
    near_word.discard = p2_discard_q;
    near_word.copies = p2_copies_q;
    near_word.head = p2_head_q;
    near_word.next = lookup_nonempty ? cache_first : cache_second;

    extension_word = '0;
    extension_word.cells = p2_cells_q;
    extension_word.next = cache_second;

    far_word = '0;
    far_word.release_time = p2_release_q;
    far_word.last_bytes = p2_last_bytes_q;
    far_word.copies = p2_copies_q;
    far_word.head = p2_head_q;
    far_word.next = p2_extension_q;

    // A link word has no copies and only joins two far lists
    link_word = '0;
    link_word.next = far_head_q[1];
  end

  // Drive the descriptor write and the calendar append
  always_comb begin
    write_valid = 1'b0;
    write_ptr = cache_first;
    write_data = near_word;
    append_valid = 1'b0;
    append_slot = lookup_slot;
    append_tail = lookup_nonempty ? cache_first : cache_second;
    append_head_valid = !lookup_nonempty;
    append_head = cache_first;
    if (shift_write) begin
      write_valid = 1'b1;
      write_ptr = far_tail_q[0];
      write_data = link_word;
    end else if (near_fire) begin
      write_valid = 1'b1;
      write_ptr = lookup_nonempty ? lookup_tail : cache_first;
      write_data = near_word;
      append_valid = 1'b1;
    end else if (far_first_fire) begin
      write_valid = 1'b1;
      write_ptr = cache_first;
      write_data = extension_word;
    end else if (far_second_fire) begin
      write_valid = 1'b1;
      write_ptr = far_tail_q[far_list];
      write_data = far_word;
    end
  end

  // Find the earliest non-empty far list
  always_comb begin
    first_list = 3'd0;
    for (int k = FAR_LISTS - 1; k >= 0; k--) begin
      far_nonempty[k] = far_head_q[k] != far_tail_q[k];
      if (far_nonempty[k]) begin
        first_list = 3'(k);
      end
    end
  end

  assign far_pop_valid = !pop_busy_q && !shift_pending && (|far_nonempty);
  assign far_pop_head = far_head_q[first_list];
  assign far_pop_nearest = far_nonempty[0];

  // Move the lists down once the service epoch advances
  assign shift_pending = list_base_q != (service_epoch + 26'd3);
  assign shift_merge = far_nonempty[0] && far_nonempty[1];
  assign shift_now = shift_pending && !pop_busy_q && !(p2_valid_q && p2_far_q && p2_phase_q)
                     && (!shift_merge || (write_ready && (cache_count_q >= 4'd1)));
  assign shift_write = shift_now && shift_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_busy_q <= 1'b0;
      list_base_q <= 26'd3;
      for (int k = 0; k < FAR_LISTS; k++) begin
        far_head_q[k] <= DESC_BITS'(k);
        far_tail_q[k] <= DESC_BITS'(k);
      end
    end else begin
      if (far_pop_valid && far_pop_ready) begin
        pop_busy_q <= 1'b1;
        pop_list_q <= first_list;
      end
      if (far_pop_done) begin
        pop_busy_q <= 1'b0;
        far_head_q[pop_list_q] <= far_pop_next;
      end
      if (far_second_fire) begin
        far_tail_q[far_list] <= p2_spare_q;
      end
      // Jump the base with every list empty, because a TICK_SHIFT change renumbers the epochs
      if (shift_now) begin
        list_base_q <= (|far_nonempty) ? list_base_q + 26'd1 : service_epoch + 26'd3;
        for (int k = 1; k < FAR_LISTS - 1; k++) begin
          far_head_q[k] <= far_head_q[k + 1];
          far_tail_q[k] <= far_tail_q[k + 1];
        end
        if (!far_nonempty[0]) begin
          far_head_q[0] <= far_head_q[1];
          far_tail_q[0] <= far_tail_q[1];
          far_head_q[FAR_LISTS - 1] <= far_tail_q[0];
          far_tail_q[FAR_LISTS - 1] <= far_tail_q[0];
        end else if (!far_nonempty[1]) begin
          far_head_q[FAR_LISTS - 1] <= far_tail_q[1];
          far_tail_q[FAR_LISTS - 1] <= far_tail_q[1];
        end else begin
          far_tail_q[0] <= far_tail_q[1];
          far_head_q[FAR_LISTS - 1] <= cache_first;
          far_tail_q[FAR_LISTS - 1] <= cache_first;
        end
      end
    end
  end

  // Count the descriptors taken from the cache
  always_comb begin
    take_count = 2'd0;
    if (shift_write) begin
      take_count = 2'd1;
    end else if (near_fire) begin
      take_count = lookup_nonempty ? 2'd1 : 2'd2;
    end else if (far_first_fire) begin
      take_count = 2'd2;
    end
  end

  // Find a free descriptor in each half of the bitmap
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic word_found;
      logic [2:0] word_index;
      logic [WORD_BITS-1:0] word;
      logic [5:0] bit_index;
      word_found = 1'b0;
      word_index = '0;
      for (int w = HALF_WORDS - 1; w >= 0; w--) begin
        if (|bitmap_q[h * HALF_BITS + w * WORD_BITS +: WORD_BITS]) begin
          word_found = 1'b1;
          word_index = 3'(w);
        end
      end
      word = bitmap_q[h * HALF_BITS + 32'(word_index) * WORD_BITS +: WORD_BITS];
      bit_index = '0;
      for (int b = WORD_BITS - 1; b >= 0; b--) begin
        if (word[b]) begin
          bit_index = 6'(b);
        end
      end
      extract_valid[h] = word_found;
      extract_ptr[h] = {1'(h), word_index, bit_index};
    end
  end

  // Refill the cache while it has room for two
  assign extract_enable = cache_count_q <= 4'(CACHE_DEPTH - 2);
  assign push_count = extract_enable ? 2'(extract_valid[0]) + 2'(extract_valid[1]) : 2'd0;
  assign cache_first = cache_q[cache_read_q];
  assign cache_second = cache_q[cache_read_q + 3'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_read_q <= '0;
      cache_write_q <= '0;
      cache_count_q <= '0;
    end else begin
      cache_read_q <= cache_read_q + 3'(take_count);
      cache_write_q <= cache_write_q + 3'(push_count);
      cache_count_q <= cache_count_q + 4'(push_count) - 4'(take_count);
    end
  end

  always_ff @(posedge clk) begin
    if (extract_enable) begin
      if (extract_valid[0]) begin
        cache_q[cache_write_q] <= extract_ptr[0];
      end
      if (extract_valid[1]) begin
        cache_q[cache_write_q + 3'(extract_valid[0])] <= extract_ptr[1];
      end
    end
  end

  // Clear the taken bits and set the returned ones
  always_comb begin
    bitmap_next = bitmap_q;
    if (extract_enable) begin
      for (int h = 0; h < 2; h++) begin
        if (extract_valid[h]) begin
          bitmap_next[extract_ptr[h]] = 1'b0;
        end
      end
    end
    if (walk_free_valid) begin
      bitmap_next[walk_free_ptr] = 1'b1;
    end
    if (close_free_valid) begin
      bitmap_next[close_free_ptr] = 1'b1;
    end
    if (stage_free_valid) begin
      bitmap_next[stage_free_ptr] = 1'b1;
    end
  end

  // Start with the far list placeholders taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_q <= {{(NUM_DESC - FAR_LISTS){1'b1}}, {FAR_LISTS{1'b0}}};
    end else begin
      bitmap_q <= bitmap_next;
    end
  end

  // Count the free descriptors
  assign free_count = 2'(walk_free_valid) + 2'(close_free_valid) + 2'(stage_free_valid);
  assign desc_free_next = desc_free_q + 11'(free_count) - 11'(take_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_free_q <= 11'(NUM_DESC - FAR_LISTS);
      desc_room_q <= 1'b0;
    end else begin
      desc_free_q <= desc_free_next;
      desc_room_q <= desc_free_next >= 11'(DESC_RESERVE);
    end
  end

  assign desc_free = desc_free_q;
  assign desc_room = desc_room_q;

endmodule
