// Release calendar

module tpb_calendar
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Append from the enqueue unit
  input  logic append_valid,
  input  logic [NUM_SLOTS/8-1:0] append_pending_group,
  input  logic [7:0] append_pending_offset,
  input  logic [SLOT_BITS-1:0] append_slot,
  input  desc_ptr_t append_tail,
  input  logic append_head_valid,
  input  desc_ptr_t append_head,

  // Close from the scheduler
  input  logic close_valid,
  input  logic [SLOT_BITS-1:0] close_slot,

  // Lookup for the enqueue unit
  input  logic [NUM_SLOTS/8-1:0] lookup_pending_group,
  input  logic [7:0] lookup_pending_offset,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  input  logic [15:0] lookup_group,
  input  logic [15:0] lookup_index,
  output logic lookup_nonempty,
  output desc_ptr_t lookup_tail,

  // Lookups for the scheduler
  input  logic [SLOT_BITS-1:0] service_slot,
  output logic service_nonempty,
  output desc_ptr_t service_tail,
  input  logic [SLOT_BITS-1:0] ahead_slot,
  input  logic [SLOT_BITS-1:0] jump_slot,
  input  logic [15:0] ahead_group,
  input  logic [15:0] ahead_index,
  input  logic [15:0] jump_group,
  input  logic [15:0] jump_index,
  input  logic service_move,
  input  logic service_jump,
  output logic ahead_nonempty,
  output logic jump_nonempty,
  input  logic [NUM_SLOTS/8-1:0] lookahead_select,
  output logic [7:0] lookahead_group,
  output logic [7:0] lookahead_next_group,
  output logic [NUM_SLOTS/8-1:0] group_summary,
  output logic [NUM_SLOTS/8-1:0][2:0] group_offset,

  // Head read, one cycle
  input  logic [SLOT_BITS-1:0] read_slot,
  output desc_ptr_t read_head,

  // Head write that the macro takes this cycle
  output logic head_write_valid,
  output logic [SLOT_BITS-1:0] head_write_slot,
  output desc_ptr_t head_write_head
);

  desc_ptr_t tail_q [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] nonempty_q;
  logic [NUM_SLOTS-1:0] nonempty_next;
  logic [NUM_SLOTS/8-1:0] summary_q;
  logic [NUM_SLOTS/8-1:0] summary_next;
  logic [NUM_SLOTS/8-1:0] pending_group;
  logic [NUM_SLOTS/8-1:0][7:0] group_slots;
  logic [NUM_SLOTS/8-1:0] lookahead_select_after;
  logic lookup_here;
  logic append_here;
  logic lookup_after;
  logic append_after;
  logic clear_valid_q;
  logic [SLOT_BITS-1:0] clear_slot_q;
  logic lookup_cleared;
  logic ahead_cleared;
  logic jump_cleared;
  logic lookup_nonempty_raw;
  logic ahead_nonempty_q;
  logic [15:0] ahead_plus_group;
  logic [15:0] ahead_plus_index;
  logic [15:0] jump_plus_group;
  logic [15:0] jump_plus_index;
  logic [SLOT_BITS-1:0] ahead_plus_slot;
  logic [SLOT_BITS-1:0] jump_plus_slot;
  (* keep *) logic [15:0] ahead_plus_group_nonempty;
  (* keep *) logic [15:0] jump_plus_group_nonempty;
  logic ahead_plus_nonempty;
  logic jump_plus_nonempty;
  logic ahead_nonempty_next;
  logic jump_nonempty_raw;
  (* keep *) logic [15:0] jump_group_nonempty;

  logic read_half_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] write_mask;
  logic [63:0] write_word;

  desc_ptr_t ahead_tail;
  desc_ptr_t jump_tail;
  logic append_service;
  logic append_ahead;
  logic append_jump;
  desc_ptr_t ahead_tail_next;
  desc_ptr_t jump_tail_next;
  desc_ptr_t stay_tail_next;
  (* keep *) desc_ptr_t moved_tail_next;
  (* keep *) logic moved_nonempty_next;
  logic stay_nonempty_next;
  logic service_nonempty_q;
  desc_ptr_t service_tail_q;

  // Keep the tails
  always_ff @(posedge clk) begin
    if (append_valid) begin
      tail_q[append_slot] <= append_tail;
    end
  end

  // Clear a closed slot a cycle late
  // The close follows the descriptor read data, and its fan-out to all 256
  // non-empty bits does not fit in the same cycle. The bit is cleared a cycle
  // later and the lookups below mask it meanwhile. An append to the slot in
  // the close cycle cancels the clear, as it would override it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= close_valid && !(append_valid && (append_slot == close_slot));
    end
  end

  always_ff @(posedge clk) begin
    clear_slot_q <= close_slot;
  end

  // Keep the non-empty bits
  always_comb begin
    nonempty_next = nonempty_q;
    if (clear_valid_q) begin
      nonempty_next[clear_slot_q] = 1'b0;
    end
    if (append_valid) begin
      nonempty_next[append_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_q <= '0;
    end else begin
      nonempty_q <= nonempty_next;
    end
  end

  // Keep each group's summary in a register
  // The summary starts the scheduler's search past empty groups, whose result
  // selects the calendar's read address, so it is loaded from the next bits
  // instead of being formed from the bits.
  always_comb begin
    for (int g = 0; g < NUM_SLOTS / 8; g++) begin
      summary_next[g] = |nonempty_next[8 * g +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_q <= '0;
    end else begin
      summary_q <= summary_next;
    end
  end

  // Look up the enqueue unit's slot through its one-hot selects
  // Two one-hot halves of the slot number replace the binary select, whose low
  // bits would each drive over a thousand mux inputs through a buffer tree.
  always_comb begin
    lookup_nonempty_raw = 1'b0;
    lookup_tail = '0;
    for (int g = 0; g < 16; g++) begin
      logic group_nonempty;
      desc_ptr_t group_tail;
      group_nonempty = 1'b0;
      group_tail = '0;
      for (int i = 0; i < 16; i++) begin
        group_nonempty = group_nonempty | (nonempty_q[16 * g + i] & lookup_index[i]);
        group_tail = group_tail | (tail_q[16 * g + i] & {DESC_BITS{lookup_index[i]}});
      end
      lookup_nonempty_raw = lookup_nonempty_raw | (group_nonempty & lookup_group[g]);
      lookup_tail = lookup_tail | (group_tail & {DESC_BITS{lookup_group[g]}});
    end
  end

  // Look up the two slots the scheduler can move to
  // Both slots come from registers as one-hot halves, so only a two-way
  // select follows the scheduler's late jump decision. The lookups are
  // written as decoded AND-OR trees, because synthesis merges two indexed
  // reads of one array into one read behind a muxed index, which puts the
  // jump in front of it.
  always_comb begin
    ahead_tail = '0;
    jump_tail = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      ahead_tail = ahead_tail | (tail_q[s] & {DESC_BITS{ahead_group[s / 16] & ahead_index[s % 16]}});
      jump_tail = jump_tail | (tail_q[s] & {DESC_BITS{jump_group[s / 16] & jump_index[s % 16]}});
    end
  end

  // Find the jump slot's non-empty bit group by group
  // The bit selects the scheduler's next read and realignment, so its tree is
  // kept in two levels of sixteen instead of one chain over all 256 slots.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      jump_group_nonempty[g] = |(nonempty_q[16 * g +: 16] & jump_index);
    end
  end

  assign jump_nonempty_raw = |(jump_group_nonempty & jump_group);

  // Mask the slot whose clear is still pending
  assign lookup_cleared = clear_valid_q && (lookup_slot == clear_slot_q);
  assign ahead_cleared = clear_valid_q && (ahead_slot == clear_slot_q);
  assign jump_cleared = clear_valid_q && (jump_slot == clear_slot_q);
  assign lookup_nonempty = lookup_nonempty_raw && !lookup_cleared;
  assign ahead_nonempty = ahead_nonempty_q && !ahead_cleared;
  assign jump_nonempty = jump_nonempty_raw && !jump_cleared;

  // Match the append against those slots
  assign append_service = append_valid && (append_slot == service_slot);
  assign append_ahead = append_valid && (append_slot == ahead_slot);
  assign append_jump = append_valid && (append_slot == jump_slot);

  // Look up the slots after the ahead and jump slots
  // The next slot's non-empty bit enables a descriptor macro's read, and a
  // 256-way select in front of the macro address missed the cycle (R15). The
  // bit is kept in a register, loaded a cycle early from the slot that each
  // move leads to. A move, also a realignment, makes the slot after the new
  // slot in service the ahead slot, and the rotated selects name that slot.
  assign ahead_plus_index = {ahead_index[14:0], ahead_index[15]};
  assign ahead_plus_group = ahead_index[15] ? {ahead_group[14:0], ahead_group[15]} : ahead_group;
  assign jump_plus_index = {jump_index[14:0], jump_index[15]};
  assign jump_plus_group = jump_index[15] ? {jump_group[14:0], jump_group[15]} : jump_group;
  assign ahead_plus_slot = ahead_slot + 8'd1;
  assign jump_plus_slot = jump_slot + 8'd1;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      ahead_plus_group_nonempty[g] = |(nonempty_q[16 * g +: 16] & ahead_plus_index);
      jump_plus_group_nonempty[g] = |(nonempty_q[16 * g +: 16] & jump_plus_index);
    end
  end

  // Apply this cycle's clear and append to each candidate
  assign ahead_plus_nonempty = (append_valid && (append_slot == ahead_plus_slot))
                               || (|(ahead_plus_group_nonempty & ahead_plus_group)
                                   && !(clear_valid_q && (clear_slot_q == ahead_plus_slot)));
  assign jump_plus_nonempty = (append_valid && (append_slot == jump_plus_slot))
                              || (|(jump_plus_group_nonempty & jump_plus_group)
                                  && !(clear_valid_q && (clear_slot_q == jump_plus_slot)));

  always_comb begin
    if (!service_move) begin
      ahead_nonempty_next = append_ahead || ahead_nonempty;
    end else if (service_jump) begin
      ahead_nonempty_next = jump_plus_nonempty;
    end else begin
      ahead_nonempty_next = ahead_plus_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_nonempty_q <= 1'b0;
    end else begin
      ahead_nonempty_q <= ahead_nonempty_next;
    end
  end

  // Keep the entry of the slot in service
  // These registers follow the non-empty bit and tail of the slot in service,
  // so the descriptor walk compares against a flop instead of a 256-way select.
  // The entry of a move is formed and kept apart, so the move, which follows
  // the descriptor read data, passes a single mux.
  assign ahead_tail_next = append_ahead ? append_tail : ahead_tail;
  assign jump_tail_next = append_jump ? append_tail : jump_tail;
  assign stay_tail_next = append_service ? append_tail : service_tail_q;
  assign moved_tail_next = service_jump ? jump_tail_next : ahead_tail_next;
  assign moved_nonempty_next = service_jump ? (append_jump || jump_nonempty) : (append_ahead || ahead_nonempty);
  assign stay_nonempty_next = append_service || service_nonempty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_nonempty_q <= 1'b0;
    end else begin
      service_nonempty_q <= service_move ? moved_nonempty_next : stay_nonempty_next;
    end
  end

  always_ff @(posedge clk) begin
    service_tail_q <= service_move ? moved_tail_next : stay_tail_next;
  end

  assign service_nonempty = service_nonempty_q;
  assign service_tail = service_tail_q;

  // Show the lookahead the slots of copies still in the enqueue pipeline
  // Their non-empty bits are set only at the append, and a lookahead that ran
  // past such a slot would let the scheduler jump over it. A slot whose clear
  // is pending still shows as non-empty, which only holds the lookahead back
  // for a cycle. The enqueue unit gives the group of each near copy in its
  // lookup and write stages decoded, and zero when the stage holds none, and
  // each copy's slot within its group, all from flops.
  assign pending_group = lookup_pending_group | append_pending_group;
  assign lookup_here = (lookup_pending_group & lookahead_select) != '0;
  assign append_here = (append_pending_group & lookahead_select) != '0;
  assign lookahead_select_after = {lookahead_select[NUM_SLOTS/8-2:0], lookahead_select[NUM_SLOTS/8-1]};
  assign lookup_after = (lookup_pending_group & lookahead_select_after) != '0;
  assign append_after = (append_pending_group & lookahead_select_after) != '0;

  always_comb begin
    lookahead_group = '0;
    for (int g = 0; g < NUM_SLOTS / 8; g++) begin
      lookahead_group = lookahead_group | (nonempty_q[8 * g +: 8] & {8{lookahead_select[g]}});
    end
    lookahead_group = lookahead_group | (lookup_pending_offset & {8{lookup_here}}) | (append_pending_offset & {8{append_here}});
  end

  // Look up the group after the lookahead's group the same way
  always_comb begin
    lookahead_next_group = '0;
    for (int g = 0; g < NUM_SLOTS / 8; g++) begin
      lookahead_next_group = lookahead_next_group | (nonempty_q[8 * ((g + 1) % (NUM_SLOTS / 8)) +: 8] & {8{lookahead_select[g]}});
    end
    lookahead_next_group = lookahead_next_group | (lookup_pending_offset & {8{lookup_after}})
                           | (append_pending_offset & {8{append_after}});
  end

  // Summarize each group of eight slots for the lookahead's long steps
  // The slots of copies in the lookup and write stages count as non-empty, as
  // in the group above.
  assign group_summary = summary_q | pending_group;

  // Find the first non-empty slot of each group for the lookahead's long leads
  // The slots of copies in the lookup and write stages count as non-empty, as
  // in the groups above.
  always_comb begin
    for (int g = 0; g < NUM_SLOTS / 8; g++) begin
      group_slots[g] = nonempty_q[8 * g +: 8] | (lookup_pending_offset & {8{lookup_pending_group[g]}})
                       | (append_pending_offset & {8{append_pending_group[g]}});
      group_offset[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (group_slots[g][i]) begin
          group_offset[g] = 3'(i);
        end
      end
    end
  end

  // Register the head write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write_valid <= 1'b0;
    end else begin
      head_write_valid <= append_valid && append_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid && append_head_valid) begin
      head_write_slot <= append_slot;
      head_write_head <= append_head;
    end
  end

  // Write one half of a word
  assign write_mask = head_write_slot[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
  assign write_word = {22'h0, head_write_head, 22'h0, head_write_head};

  tpb_sram_calendar u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .read_enable(1'b1),
    .read_address(read_slot[SLOT_BITS-1:1]),
    .read_data(read_word),
    .write_enable(head_write_valid),
    .write_address(head_write_slot[SLOT_BITS-1:1]),
    .write_mask(write_mask),
    .write_data(write_word)
  );

  // Select the half of the read word
  always_ff @(posedge clk) begin
    read_half_q <= read_slot[0];
  end

  assign read_head = read_half_q ? read_word[32 +: DESC_BITS] : read_word[DESC_BITS-1:0];

endmodule
