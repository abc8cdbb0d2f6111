// Descriptor store

module tpb_desc_store
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Write port
  input  logic write_valid,
  output logic write_ready,
  input  desc_ptr_t write_ptr,
  input  logic [DESC_WORD_BITS-1:0] write_data,

  // Read port 1, list walk
  input  logic read1_head_select,
  input  logic read1_head_jump,
  input  logic read1_ahead_valid,
  input  desc_ptr_t read1_ahead_ptr,
  input  logic read1_jump_valid,
  input  desc_ptr_t read1_jump_ptr,
  input  logic read1_walk_valid,
  input  desc_ptr_t read1_walk_ptr,
  input  desc_ptr_t read1_tail,
  output logic read1_tail_hit,
  output logic [DESC_WORD_BITS-1:0] read1_data,

  // Read port 2, stage-out
  input  logic read2_valid,
  input  desc_ptr_t read2_ptr,
  output logic read2_grant,
  output logic [DESC_WORD_BITS-1:0] read2_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_valid_next;
  logic write_ready_q;
  logic [ENTRIES-1:0] entry_written;
  logic [ENTRIES-1:0] drained_if_read [DESC_MACROS+1];
  (* keep *) logic [ENTRIES-1:0] valid_if_read [DESC_MACROS+1];
  (* keep *) logic [DESC_MACROS:0] room_if_read;
  logic [ENTRIES-1:0] valid_if_ahead;
  logic [ENTRIES-1:0] valid_if_jump;
  logic [ENTRIES-1:0] valid_if_walk;
  logic room_if_ahead;
  logic room_if_jump;
  logic room_if_walk;
  logic [2:0] ahead_read;
  logic [2:0] jump_read;
  logic [2:0] walk_read;
  logic room_next;
  desc_ptr_t entry_ptr_q [ENTRIES];
  logic [DESC_WORD_BITS-1:0] entry_data_q [ENTRIES];

  logic [DESC_MACROS-1:0] macro_pending;
  logic [1:0] macro_entry [DESC_MACROS];
  logic [DESC_MACROS-1:0] ahead_use;
  logic [DESC_MACROS-1:0] jump_use;
  logic [DESC_MACROS-1:0] head_use;
  logic [DESC_MACROS-1:0] walk_use;
  logic [DESC_MACROS-1:0] read1_use;
  logic head_select_q;
  logic head_jump_q;
  logic grant_walk_q;
  logic grant_jump_q;
  logic grant_ahead_q;
  logic grant_head;
  logic [DESC_MACROS-1:0] read2_target;
  logic [DESC_MACROS-1:0] macro_busy;
  logic [DESC_MACROS-1:0] macro_drain;

  logic [ENTRIES-1:0] merge_hit;
  logic [ENTRIES-1:0] write_target;

  logic [DESC_MACROS-1:0] ahead_target;
  (* keep *) logic [DESC_MACROS-1:0] enable_other;
  (* keep *) logic [DESC_MACROS-1:0] enable_if_ahead;
  logic [DESC_MACROS-1:0] macro_enable;
  logic [DESC_MACROS-1:0] macro_write;
  logic [7:0] other_address [DESC_MACROS];
  logic [7:0] ahead_address [DESC_MACROS];
  logic [7:0] jump_address [DESC_MACROS];
  logic [7:0] head_address [DESC_MACROS];
  logic [7:0] walk_address [DESC_MACROS];
  logic [7:0] macro_address [DESC_MACROS];
  logic [DESC_WORD_BITS-1:0] macro_write_data [DESC_MACROS];
  logic [DESC_WORD_BITS-1:0] macro_read_data [DESC_MACROS];

  logic forward_ahead_hit;
  logic [DESC_WORD_BITS-1:0] forward_ahead_data;
  logic forward_jump_hit;
  logic [DESC_WORD_BITS-1:0] forward_jump_data;
  logic forward_walk_hit;
  logic [DESC_WORD_BITS-1:0] forward_walk_data;
  logic forward2_hit;
  logic [DESC_WORD_BITS-1:0] forward2_data;

  (* keep *) logic head_hit;
  (* keep *) logic [DESC_WORD_BITS-1:0] head_data;
  (* keep *) logic [DESC_MACROS-1:0] head_source;
  (* keep *) logic [DESC_MACROS-1:0] walk_source;
  logic [DESC_MACROS-1:0] read1_source_q;
  logic forward1_hit_q;
  logic [DESC_WORD_BITS-1:0] forward1_data_q;
  logic [DESC_MACROS-1:0] macro_tail_hit;
  logic forward1_tail_hit;
  logic [1:0] read2_macro_q;
  logic forward2_hit_q;
  logic [DESC_WORD_BITS-1:0] forward2_data_q;

  // Accept a write while any entry is free
  // The flag is kept in a flop, because the enqueue unit's stalls start from it.
  assign write_ready = write_ready_q;

  // Pick the oldest-indexed entry for each macro
  always_comb begin
    for (int m = 0; m < DESC_MACROS; m++) begin
      macro_pending[m] = 1'b0;
      macro_entry[m] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid_q[e] && (entry_ptr_q[e][1:0] == 2'(m))) begin
          macro_pending[m] = 1'b1;
          macro_entry[m] = 2'(e);
        end
      end
    end
  end

  // Decode every walk candidate per macro
  // The walk pointer follows the read data, and the head select follows the
  // tail match on it. Every other term of the macro pins is formed beside
  // them, so the read data reaches the address pins through two selects.
  always_comb begin
    for (int m = 0; m < DESC_MACROS; m++) begin
      ahead_target[m] = read1_ahead_ptr[1:0] == 2'(m);
      ahead_use[m] = read1_ahead_valid && ahead_target[m];
      jump_use[m] = read1_jump_valid && (read1_jump_ptr[1:0] == 2'(m));
      head_use[m] = read1_head_jump ? jump_use[m] : ahead_use[m];
      walk_use[m] = read1_walk_valid && (read1_walk_ptr[1:0] == 2'(m));
      read1_use[m] = read1_head_select ? head_use[m] : walk_use[m];
      read2_target[m] = read2_valid && (read2_ptr[1:0] == 2'(m));
      macro_busy[m] = read2_target[m] || !macro_pending[m];
    end
  end

  // Grant port 2 unless port 1 read the same macro
  // The grant is registered for each port 1 read, and the head select and
  // the jump, which follow the tail match, pick among them only after the
  // register. So the grant is told a cycle after the request, in the cycle in
  // which the data arrives. The address select below gives port 2 every
  // macro that port 1 does not read, so no request is refused for a read
  // that port 1 does not take.
  always_ff @(posedge clk) begin
    head_select_q <= read1_head_select;
    head_jump_q <= read1_head_jump;
    grant_walk_q <= |(read2_target & ~walk_use);
    grant_jump_q <= |(read2_target & ~jump_use);
    grant_ahead_q <= |(read2_target & ~ahead_use);
  end

  assign grant_head = head_jump_q ? grant_jump_q : grant_ahead_q;
  assign read2_grant = head_select_q ? grant_head : grant_walk_q;

  // Drain into every macro that no reader uses
  // A port 2 request is granted on every macro that port 1 does not read, so
  // macro_busy holds a drain back only for a read that is made.
  always_comb begin
    for (int m = 0; m < DESC_MACROS; m++) begin
      macro_drain[m] = !macro_busy[m] && !read1_use[m];
    end
  end

  // Drive the macro pins
  // A macro is enabled for every port 1 read that can reach it, so the tail
  // match and the jump stay off the enable pins. A read that port 1 then does
  // not take leaves data that no reader uses, because each port takes its
  // data only in the cycle after its own read. The valid of the next slot's
  // head read arrives last, so the enable is formed with and without it.
  always_comb begin
    for (int m = 0; m < DESC_MACROS; m++) begin
      enable_other[m] = jump_use[m] | walk_use[m] | read2_target[m] | macro_pending[m];
      enable_if_ahead[m] = ahead_target[m] | enable_other[m];
      macro_enable[m] = read1_ahead_valid ? enable_if_ahead[m] : enable_other[m];
      macro_write[m] = macro_drain[m];
      macro_write_data[m] = entry_data_q[macro_entry[m]];
      other_address[m] = read2_target[m] ? read2_ptr[DESC_BITS-1:2] : entry_ptr_q[macro_entry[m]][DESC_BITS-1:2];
      ahead_address[m] = ahead_use[m] ? read1_ahead_ptr[DESC_BITS-1:2] : other_address[m];
      jump_address[m] = jump_use[m] ? read1_jump_ptr[DESC_BITS-1:2] : other_address[m];
      head_address[m] = read1_head_jump ? jump_address[m] : ahead_address[m];
      walk_address[m] = walk_use[m] ? read1_walk_ptr[DESC_BITS-1:2] : other_address[m];
      macro_address[m] = read1_head_select ? head_address[m] : walk_address[m];
    end
  end

  for (genvar m = 0; m < DESC_MACROS; m++) begin : g_macro
    tpb_sram_desc u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .enable(macro_enable[m]),
      .write_enable(macro_write[m]),
      .address(macro_address[m]),
      .write_data(macro_write_data[m]),
      .read_data(macro_read_data[m])
    );
  end

  // Place a write, reusing an entry of the same pointer
  always_comb begin
    write_target = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      merge_hit[e] = entry_valid_q[e] && (entry_ptr_q[e] == write_ptr);
    end
    if (|merge_hit) begin
      write_target = merge_hit;
    end else begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (!entry_valid_q[e]) begin
          write_target = ENTRIES'(1) << e;
        end
      end
    end
  end

  // Update the write buffer
  // A written entry stays valid, and a drained one is freed. The drains follow
  // the port 1 read, so the entries and the free entry that write_ready
  // announces are formed for a read of each macro and for no read. The read
  // pointers arrive late, so their low bits only select among these, and the
  // late head select and jump choose last.
  always_comb begin
    for (int r = 0; r <= DESC_MACROS; r++) begin
      drained_if_read[r] = '0;
      for (int m = 0; m < DESC_MACROS; m++) begin
        if (!macro_busy[m] && (r != m)) begin
          drained_if_read[r][macro_entry[m]] = 1'b1;
        end
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_written[e] = write_valid && write_target[e];
    end
  end

  always_comb begin
    for (int r = 0; r <= DESC_MACROS; r++) begin
      valid_if_read[r] = entry_written | (entry_valid_q & ~drained_if_read[r]);
      room_if_read[r] = !(&valid_if_read[r]);
    end
  end

  assign ahead_read = read1_ahead_valid ? {1'b0, read1_ahead_ptr[1:0]} : 3'(DESC_MACROS);
  assign jump_read = read1_jump_valid ? {1'b0, read1_jump_ptr[1:0]} : 3'(DESC_MACROS);
  assign walk_read = read1_walk_valid ? {1'b0, read1_walk_ptr[1:0]} : 3'(DESC_MACROS);
  assign valid_if_ahead = valid_if_read[ahead_read];
  assign valid_if_jump = valid_if_read[jump_read];
  assign valid_if_walk = valid_if_read[walk_read];
  assign room_if_ahead = room_if_read[ahead_read];
  assign room_if_jump = room_if_read[jump_read];
  assign room_if_walk = room_if_read[walk_read];

  always_comb begin
    if (!read1_head_select) begin
      entry_valid_next = valid_if_walk;
      room_next = room_if_walk;
    end else if (read1_head_jump) begin
      entry_valid_next = valid_if_jump;
      room_next = room_if_jump;
    end else begin
      entry_valid_next = valid_if_ahead;
      room_next = room_if_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      write_ready_q <= 1'b1;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_ready_q <= room_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_valid && write_target[e]) begin
        entry_ptr_q[e] <= write_ptr;
        entry_data_q[e] <= write_data;
      end
    end
  end

  // Find buffered data for the readers
  // Each walk candidate is matched on its own, and the head select picks.
  always_comb begin
    forward_ahead_hit = 1'b0;
    forward_ahead_data = '0;
    forward_jump_hit = 1'b0;
    forward_jump_data = '0;
    forward_walk_hit = 1'b0;
    forward_walk_data = '0;
    forward2_hit = 1'b0;
    forward2_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid_q[e] && (entry_ptr_q[e] == read1_ahead_ptr)) begin
        forward_ahead_hit = 1'b1;
        forward_ahead_data = forward_ahead_data | entry_data_q[e];
      end
      if (entry_valid_q[e] && (entry_ptr_q[e] == read1_jump_ptr)) begin
        forward_jump_hit = 1'b1;
        forward_jump_data = forward_jump_data | entry_data_q[e];
      end
      if (entry_valid_q[e] && (entry_ptr_q[e] == read1_walk_ptr)) begin
        forward_walk_hit = 1'b1;
        forward_walk_data = forward_walk_data | entry_data_q[e];
      end
      if (entry_valid_q[e] && (entry_ptr_q[e] == read2_ptr)) begin
        forward2_hit = 1'b1;
        forward2_data = forward2_data | entry_data_q[e];
      end
    end
  end

  // Register the read selects
  // Port 1 registers in every cycle, because the walk uses its data only in
  // the cycle after a read. Port 2 registers on every request instead of on
  // the grant, because the stage-out engine uses its data only after a grant.
  // The head candidates are kept apart from the walk's, so that the late
  // head select passes one mux to these flops.
  always_comb begin
    if (read1_head_jump) begin
      head_hit = forward_jump_hit;
      head_data = forward_jump_data;
      head_source = forward_jump_hit ? '0 : DESC_MACROS'(1) << read1_jump_ptr[1:0];
    end else begin
      head_hit = forward_ahead_hit;
      head_data = forward_ahead_data;
      head_source = forward_ahead_hit ? '0 : DESC_MACROS'(1) << read1_ahead_ptr[1:0];
    end
    walk_source = forward_walk_hit ? '0 : DESC_MACROS'(1) << read1_walk_ptr[1:0];
  end

  always_ff @(posedge clk) begin
    if (read1_head_select) begin
      forward1_hit_q <= head_hit;
      forward1_data_q <= head_data;
      read1_source_q <= head_source;
    end else begin
      forward1_hit_q <= forward_walk_hit;
      forward1_data_q <= forward_walk_data;
      read1_source_q <= walk_source;
    end
  end

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      read2_macro_q <= read2_ptr[1:0];
      forward2_hit_q <= forward2_hit;
      forward2_data_q <= forward2_data;
    end
  end

  // Select the walk data and its tail match
  // Each macro output is matched against the tail beside the select, so the
  // compare does not follow it.
  always_comb begin
    read1_data = forward1_hit_q ? forward1_data_q : '0;
    forward1_tail_hit = forward1_data_q[DESC_BITS-1:0] == read1_tail;
    read1_tail_hit = forward1_hit_q && forward1_tail_hit;
    for (int m = 0; m < DESC_MACROS; m++) begin
      macro_tail_hit[m] = macro_read_data[m][DESC_BITS-1:0] == read1_tail;
      read1_data = read1_data | (macro_read_data[m] & {DESC_WORD_BITS{read1_source_q[m]}});
      read1_tail_hit = read1_tail_hit | (macro_tail_hit[m] && read1_source_q[m]);
    end
  end

  assign read2_data = forward2_hit_q ? forward2_data_q : macro_read_data[read2_macro_q];

endmodule
