// Egress reader

module tpb_egress
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Due copies
  input  logic due_valid,
  output logic due_ready,
  input  cell_t due_head,
  input  logic [3:0] due_copies,
  input  logic due_discard,

  // Bank reads
  output logic eg_walk_ok,
  output logic eg_early_valid,
  output cell_t eg_early_cell,
  input  logic [DATA_BITS-1:0] eg_rd_data,
  input  logic [LINK_WORD_BITS-1:0] eg_rd_link,

  // Reference counts
  output logic rc_rd_valid,
  output cell_t rc_rd_head,
  input  logic [3:0] rc_sent,
  output logic rc_wr_valid,
  output cell_t rc_wr_head,
  output logic [3:0] rc_wr_value,

  // Frees
  output logic eg_free_valid,
  output cell_t eg_free_cell,

  // Egress stream
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [DATA_BITS-1:0] m_axis_tdata,
  output logic [KEEP_BITS-1:0] m_axis_tkeep,
  output logic m_axis_tlast,

  input  logic ports_open,
  output logic egress_busy,
  output logic ev_copy_out,
  output logic ev_cell_out
);

  localparam int SIDE_BITS = 8;
  localparam int BEAT_BITS = DATA_BITS + SIDE_BITS;
  localparam int FIFO_DEPTH = 2;

  // The upper link bits carry only the arbiter's bank marks
  /* verilator lint_off UNUSEDSIGNAL */
  link_t link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic eg_rd_valid;
  cell_t eg_rd_cell;
  logic credit_ok;
  logic can_walk;
  logic chain_next;
  logic early_read;
  cell_t early_cell;
  logic start;
  logic read_discard;
  logic read_counts;
  logic count_is_last;
  logic last_copy_now;
  logic free_now;
  logic beat_in;
  logic [BEAT_BITS-1:0] beat;
  logic [5:0] beat_bytes;
  logic out_free;
  logic load_from_fifo;
  logic bypass;
  logic push;
  logic out_load;
  logic accepted;
  logic out_data_clock;
  logic out_side_clock;

  logic rd_valid_q;
  cell_t rd_cell_q;
  logic rd_first_q;
  logic rd_discard_q;
  logic hold_valid_q;
  logic hold_read_q;
  cell_t hold_cell_q;
  cell_t copy_head_q;
  logic [3:0] copy_last_count_q;
  logic copy_discard_q;
  logic last_copy_q;
  logic [1:0] beats_held_q;
  logic out_valid_q;
  logic [SIDE_BITS-1:0] out_side_q;
  logic [DATA_BITS-1:0] out_data_q;
  logic [FIFO_DEPTH-1:0] fifo_valid_q;
  logic [FIFO_DEPTH-1:0][BEAT_BITS-1:0] fifo_beat_q;
  logic [FIFO_DEPTH-1:0] fifo_valid_next;
  logic [FIFO_DEPTH-1:0][BEAT_BITS-1:0] fifo_beat_next;
  logic [FIFO_DEPTH:0] fifo_filled;
  logic [FIFO_DEPTH-1:0] fifo_fill;
  logic [FIFO_DEPTH-1:0] fifo_load;
  logic [FIFO_DEPTH-1:0] fifo_clock;

  assign link = link_t'(eg_rd_link);

  // Allow a read only if its beat has a place
  // Counting the beats held ignores this cycle's pop, so no stream input
  // reaches the read request.
  assign credit_ok = (beats_held_q != 2'd3) & ports_open;
  assign can_walk = copy_discard_q | credit_ok;

  // Follow the chain, resume a held walk or start a copy
  // Only the last bit and the next pointer of the link just read are late,
  // and each passes one mux to the read request.
  assign chain_next = rd_valid_q & !link.last;
  assign early_read = hold_read_q ? can_walk : (due_valid & credit_ok);
  assign early_cell[CELL_BITS-1:INDEX_BITS] = hold_read_q ? hold_cell_q[CELL_BITS-1:INDEX_BITS] : due_head[CELL_BITS-1:INDEX_BITS];
  assign early_cell[INDEX_BITS-1:0] = hold_valid_q ? hold_cell_q[INDEX_BITS-1:0] : due_head[INDEX_BITS-1:0];
  assign eg_rd_valid = chain_next ? can_walk : early_read;
  assign eg_rd_cell = chain_next ? link.next : early_cell;

  // Hand the arbiter the parts of the read request
  // The arbiter decodes the link's bank before its read select, so it
  // takes the walk permission and the early request apart.
  assign eg_walk_ok = can_walk;
  assign eg_early_valid = early_read;
  assign eg_early_cell = early_cell;

  assign due_ready = !chain_next & !hold_valid_q & credit_ok;
  assign start = due_ready & due_valid;
  assign read_discard = start ? due_discard : copy_discard_q;
  assign read_counts = eg_rd_valid & !read_discard;

  // Track the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_first_q <= 1'b0;
      rd_discard_q <= 1'b0;
      hold_valid_q <= 1'b0;
      copy_discard_q <= 1'b0;
    end else begin
      rd_valid_q <= eg_rd_valid;
      rd_first_q <= start;
      rd_discard_q <= read_discard;
      if (chain_next & !can_walk) begin
        hold_valid_q <= 1'b1;
      end else if (hold_valid_q & can_walk) begin
        hold_valid_q <= 1'b0;
      end
      if (start) begin
        copy_discard_q <= due_discard;
      end
    end
  end

  // Copy the hold flag for the early request
  // The copy drives only the read valid and the bank bits, which reach the
  // bank enables, so the rest of the flag's load stays off that path. It
  // steps from its own state, which keeps synthesis from merging the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_read_q <= 1'b0;
    end else if (chain_next & !can_walk) begin
      hold_read_q <= 1'b1;
    end else if (hold_read_q & can_walk) begin
      hold_read_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    rd_cell_q <= eg_rd_cell;
    if (chain_next) begin
      hold_cell_q <= link.next;
    end
    if (start) begin
      copy_head_q <= due_head;
      copy_last_count_q <= (due_copies == 4'd0) ? 4'd0 : due_copies - 4'd1;
    end
  end

  // Read the count while a copy waits
  assign rc_rd_valid = due_valid & !due_discard;
  assign rc_rd_head = due_head;

  // Write the new count after the head read
  // The copy that finds copies-1 already sent is the last one and clears it.
  // The limit is formed at the start, so only a compare follows the read.
  assign count_is_last = rc_sent >= copy_last_count_q;
  assign rc_wr_valid = rd_valid_q & rd_first_q & !rd_discard_q;
  assign rc_wr_head = copy_head_q;
  assign rc_wr_value = count_is_last ? 4'd0 : rc_sent + 4'd1;
  assign last_copy_now = rd_discard_q | count_is_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_copy_q <= 1'b0;
    end else if (rd_valid_q & rd_first_q) begin
      last_copy_q <= last_copy_now;
    end
  end

  // Free each cell of the last copy
  assign free_now = rd_valid_q & (rd_first_q ? last_copy_now : last_copy_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_free_valid <= 1'b0;
    end else begin
      eg_free_valid <= free_now;
    end
  end

  always_ff @(posedge clk) begin
    eg_free_cell <= rd_cell_q;
  end

  // Form the beat
  // A beat carries its byte count, and the output register expands it into
  // the keep bits. So a link just read passes no decoder on its way into
  // the FIFO. The top side bit marks a loaded beat, which keeps the keep bits
  // low after reset.
  assign beat_in = rd_valid_q & !rd_discard_q;
  assign beat_bytes = link.last ? link.bytes : 6'd63;
  assign beat = {1'b1, link.last, beat_bytes, eg_rd_data};

  // Pass beats through the FIFO to the output register
  assign out_free = !out_valid_q | m_axis_tready;
  assign load_from_fifo = out_free & ports_open & fifo_valid_q[0];
  assign bypass = out_free & ports_open & !fifo_valid_q[0] & beat_in;
  assign push = beat_in & !bypass;
  assign out_load = load_from_fifo | bypass;
  assign accepted = out_valid_q & m_axis_tready;

  always_comb begin
    fifo_valid_next = fifo_valid_q;
    if (load_from_fifo) begin
      for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
        fifo_valid_next[i] = fifo_valid_q[i + 1];
      end
      fifo_valid_next[FIFO_DEPTH - 1] = 1'b0;
    end
    fifo_filled = {fifo_valid_next, 1'b1};
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_fill[i] = push && !fifo_valid_next[i] && fifo_filled[i];
    end
    if (push) begin
      fifo_valid_next = {fifo_valid_next[FIFO_DEPTH-2:0], 1'b1};
    end
  end

  // Load an entry on a shift or a push
  // An entry takes the one above it when that one is full, and the new beat
  // otherwise. The choice comes from registers, so the stream ready only
  // reaches the gate enables.
  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_load[i] = fifo_fill[i];
      fifo_beat_next[i] = beat;
    end
    for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
      fifo_load[i] = fifo_fill[i] | load_from_fifo;
      if (fifo_valid_q[i + 1]) begin
        fifo_beat_next[i] = fifo_beat_q[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid_q <= '0;
      out_valid_q <= 1'b0;
      beats_held_q <= '0;
    end else begin
      fifo_valid_q <= fifo_valid_next;
      if (out_free) begin
        out_valid_q <= load_from_fifo | bypass;
      end
      beats_held_q <= beats_held_q + 2'(read_counts) - 2'(accepted);
    end
  end

  // Gate each FIFO entry
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : entries
    logic [BEAT_BITS-1:0] entry_q;

    tpb_clock_gate u_gate_fifo (
      .clk(clk),
      .enable(fifo_load[i]),
      .test_enable(scan_en),
      .gated_clock(fifo_clock[i])
    );

    always_ff @(posedge fifo_clock[i]) begin
      entry_q <= fifo_beat_next[i];
    end

    assign fifo_beat_q[i] = entry_q;
  end

  // Gate the output register
  // The side bands reset through their own gate, which is held open in reset.
  tpb_clock_gate u_gate_out_side (
    .clk(clk),
    .enable(out_load | !rst_n),
    .test_enable(scan_en),
    .gated_clock(out_side_clock)
  );

  tpb_clock_gate u_gate_out_data (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clock(out_data_clock)
  );

  // Keep the side bands known after reset
  // The output loads from the FIFO whenever it holds a beat, so the select is
  // a register and the stream ready only reaches the gate enables.
  always_ff @(posedge out_side_clock) begin
    if (!rst_n) begin
      out_side_q <= '0;
    end else if (fifo_valid_q[0]) begin
      out_side_q <= fifo_beat_q[0][BEAT_BITS-1:DATA_BITS];
    end else begin
      out_side_q <= beat[BEAT_BITS-1:DATA_BITS];
    end
  end

  always_ff @(posedge out_data_clock) begin
    if (fifo_valid_q[0]) begin
      out_data_q <= fifo_beat_q[0][DATA_BITS-1:0];
    end else begin
      out_data_q <= eg_rd_data;
    end
  end

  assign m_axis_tvalid = out_valid_q;
  // Expand the byte count
  always_comb begin
    for (int i = 0; i < KEEP_BITS; i++) begin
      m_axis_tkeep[i] = out_side_q[7] & (i <= int'(out_side_q[5:0]));
    end
  end

  assign m_axis_tlast = out_side_q[6];
  assign m_axis_tdata = out_data_q;
  assign egress_busy = out_valid_q;

  // Pulse the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_cell_out <= 1'b0;
      ev_copy_out <= 1'b0;
    end else begin
      ev_cell_out <= accepted;
      ev_copy_out <= accepted & out_side_q[6];
    end
  end

endmodule
