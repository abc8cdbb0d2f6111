// Staging-in engine

module tpb_stage_in
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_enable,
  input  logic ports_open,

  // Descriptor headroom
  input  logic si_room,
  output logic [4:0] si_promise,
  output logic si_waiting,

  // Staging read channel
  input  logic stg_rd_valid,
  output logic stg_rd_ready,
  input  logic [DATA_BITS-1:0] stg_rd_data,
  input  logic stg_rd_last,
  input  stage_desc_t stg_rd_desc,

  // Cell writes
  output logic si_wr_valid,
  output logic [NUM_BANKS-1:0] si_wr_avoid,
  output logic [DATA_BITS-1:0] si_wr_data,
  input  logic si_wr_grant,
  input  cell_t si_wr_cell,

  // Deferred link writes
  output logic si_lk_valid,
  output cell_t si_lk_cell,
  output logic [LINK_DATA_BITS-1:0] si_lk_data,
  input  logic si_lk_room,
  input  logic [NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] bank_si_lk_count,

  // Returned packets to the enqueue unit
  output logic si_pkt_valid,
  input  logic si_pkt_ready,
  output cell_t si_pkt_head,
  output logic [TIME_BITS-1:0] si_pkt_release,
  output logic [3:0] si_pkt_copies,
  output logic [5:0] si_pkt_last_bytes,
  output logic [7:0] si_pkt_cells,

  // Status
  output logic far_returned,
  output logic ev_far_in
);

  localparam int BEAT_DEPTH = 2;
  localparam int LINK_DEPTH = 3;
  localparam int READ_COPIES = 4;
  localparam int SLICE_BITS = DATA_BITS / READ_COPIES;

  logic [DATA_BITS-1:0] beat_data_q [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0] beat_last_q;
  stage_desc_t beat_desc_q [BEAT_DEPTH];
  logic [1:0] beat_count_q;
  logic [1:0] beat_after_pop;
  logic [1:0] beat_count_next;
  logic beat_push;
  logic beat_pop;
  logic beat_write_q;
  logic beat_read_q;
  logic [BEAT_DEPTH-1:0] beat_load;
  logic [BEAT_DEPTH-1:0] beat_clock;
  logic [DATA_BITS-1:0] oldest_data;
  logic oldest_last;
  stage_desc_t oldest_desc;
  logic ready_q;

  logic previous_valid_q;
  cell_t previous_cell_q;
  cell_t packet_head_q;
  logic granted;
  logic first_cell;
  logic end_cell;

  logic done_valid_q;
  logic done_pushed_q;
  cell_t done_head_q;
  stage_desc_t done_desc_q;
  logic done_clock;
  logic [LINK_COUNT_BITS-1:0] behind_q [NUM_BANKS];
  logic final_leaves;
  logic links_written;

  cell_t link_cell_q [LINK_DEPTH];
  logic [LINK_DATA_BITS-1:0] link_data_q [LINK_DEPTH];
  logic [1:0] link_count_q;
  logic link_pop;
  logic [1:0] link_after_pop;
  logic [1:0] link_push_count;
  cell_t push_cell [2];
  link_t push_link [2];
  logic [1:0] push_valid;

  logic handoff;
  logic handoff_ready;
  logic [4:0] promise_q;
  logic waiting_q;
  logic pkt_valid_q;
  cell_t pkt_head_q;
  /* verilator lint_off UNUSEDSIGNAL */
  stage_desc_t pkt_desc_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic returned_q;

  // Accept beats into two entries
  assign stg_rd_ready = ready_q && ports_open;
  assign beat_push = stg_rd_valid && stg_rd_ready;
  assign beat_pop = granted;
  assign beat_after_pop = beat_count_q - 2'(beat_pop);
  assign beat_count_next = beat_after_pop + 2'(beat_push);

  // Open for a beat only with room for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
      ready_q <= 1'b0;
      beat_write_q <= 1'b0;
      beat_read_q <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      ready_q <= cfg_enable && (beat_count_next <= 2'd1);
      if (beat_push) begin
        beat_write_q <= !beat_write_q;
      end
      if (beat_pop) begin
        beat_read_q <= !beat_read_q;
      end
    end
  end

  // Write the beat entries in turn
  // The entries form a ring, and the entry at the write pointer is free
  // whenever the port is ready. It loads in every such cycle, and only a beat
  // that is pushed moves the pointer, so the gate enable comes from registers.
  // With stg_rd_valid in the enable, the port missed the gate's early clock
  // after the clock tree (R15).
  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : entries
    logic [DATA_BITS-1:0] data_q;
    logic last_q;
    stage_desc_t desc_q;

    assign beat_load[i] = ready_q && (beat_write_q == 1'(i));

    tpb_clock_gate u_gate_beat (
      .clk(clk),
      .enable(beat_load[i]),
      .test_enable(scan_en),
      .gated_clock(beat_clock[i])
    );

    always_ff @(posedge beat_clock[i]) begin
      data_q <= stg_rd_data;
      last_q <= stg_rd_last;
      desc_q <= stg_rd_desc;
    end

    assign beat_data_q[i] = data_q;
    assign beat_last_q[i] = last_q;
    assign beat_desc_q[i] = desc_q;
  end

  // Copy the read pointer for each slice of the data select
  // Each copy is kept from merging and drives a quarter of the 512 selects,
  // so the pointer needs no deep buffer tree on its way to the banks.
  for (genvar k = 0; k < READ_COPIES; k++) begin : read_copies
    logic pointer_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q <= 1'b0;
      end else if (beat_pop) begin
        pointer_q <= !pointer_q;
      end
    end

    assign oldest_data[k*SLICE_BITS +: SLICE_BITS] = pointer_q ? beat_data_q[1][k*SLICE_BITS +: SLICE_BITS] : beat_data_q[0][k*SLICE_BITS +: SLICE_BITS];
  end

  assign oldest_last = beat_last_q[beat_read_q];
  assign oldest_desc = beat_desc_q[beat_read_q];

  // Request a cell for the oldest beat
  // The last cell of a packet waits while the packet before it waits for its
  // links, because the completion registers hold one packet.
  assign si_wr_valid = (beat_count_q != 2'd0) && (link_count_q <= 2'd1) && !(oldest_last && done_valid_q);
  assign si_wr_data = oldest_data;
  assign granted = si_wr_valid && si_wr_grant;
  assign first_cell = !previous_valid_q;
  assign end_cell = granted && oldest_last;

  always_comb begin
    si_wr_avoid = '0;
    if (previous_valid_q) begin
      si_wr_avoid[previous_cell_q[CELL_BITS-1:INDEX_BITS]] = 1'b1;
    end
  end

  // Link the previous cell to this one, and close the last
  always_comb begin
    push_valid = '0;
    push_cell[0] = previous_cell_q;
    push_link[0] = '{zero: '0, bytes: 6'd63, last: 1'b0, next: si_wr_cell};
    push_cell[1] = si_wr_cell;
    push_link[1] = '{zero: '0, bytes: oldest_desc.last_bytes, last: 1'b1, next: '0};
    if (granted) begin
      push_valid[0] = previous_valid_q;
      push_valid[1] = oldest_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid_q <= 1'b0;
    end else if (granted) begin
      previous_valid_q <= !oldest_last;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      previous_cell_q <= si_wr_cell;
      if (first_cell) begin
        packet_head_q <= si_wr_cell;
      end
    end
  end

  // Hold the written packet until its links are written
  // A gate takes the late grant, so it reaches one enable and not every bit.
  tpb_clock_gate u_gate_done (
    .clk(clk),
    .enable(end_cell),
    .test_enable(scan_en),
    .gated_clock(done_clock)
  );

  always_ff @(posedge done_clock) begin
    done_head_q <= first_cell ? si_wr_cell : packet_head_q;
    done_desc_q <= oldest_desc;
  end

  // Queue the link entries
  assign si_lk_valid = (link_count_q != 2'd0) && si_lk_room;
  assign si_lk_cell = link_cell_q[0];
  assign si_lk_data = link_data_q[0];
  assign link_pop = si_lk_valid;
  assign link_after_pop = link_count_q - 2'(link_pop);
  assign link_push_count = 2'(push_valid[0]) + 2'(push_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count_q <= '0;
    end else begin
      link_count_q <= link_after_pop + link_push_count;
    end
  end

  always_ff @(posedge clk) begin
    if (link_pop) begin
      for (int i = 0; i < LINK_DEPTH - 1; i++) begin
        link_cell_q[i] <= link_cell_q[i + 1];
        link_data_q[i] <= link_data_q[i + 1];
      end
    end
    if (push_valid[0]) begin
      link_cell_q[link_after_pop] <= push_cell[0];
      link_data_q[link_after_pop] <= push_link[0][LINK_DATA_BITS-1:0];
    end
    if (push_valid[1]) begin
      link_cell_q[link_after_pop + 2'(push_valid[0])] <= push_cell[1];
      link_data_q[link_after_pop + 2'(push_valid[0])] <= push_link[1][LINK_DATA_BITS-1:0];
    end
  end

  // Count the entries queued behind the packet's last link in each bank.
  // A bank writes its queue in order, so the packet's links are written once
  // no bank holds more entries than were queued behind them. The bank counts
  // are registered and match these counts a cycle after each entry leaves.
  assign final_leaves = si_lk_valid && si_lk_data[LINK_LAST_BIT] && done_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_pushed_q <= 1'b0;
    end else begin
      if (end_cell) begin
        done_valid_q <= 1'b1;
        done_pushed_q <= 1'b0;
      end else begin
        if (handoff) begin
          done_valid_q <= 1'b0;
        end
        if (final_leaves) begin
          done_pushed_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (final_leaves) begin
        behind_q[b] <= '0;
      end else if (si_lk_valid && (si_lk_cell[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(b))
                   && (behind_q[b] < LINK_COUNT_BITS'(LINK_QUEUE_DEPTH))) begin
        behind_q[b] <= behind_q[b] + 1'b1;
      end
    end
  end

  always_comb begin
    links_written = done_pushed_q;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_si_lk_count[b] > behind_q[b]) begin
        links_written = 1'b0;
      end
    end
  end

  // Hand the packet to the enqueue unit once its promise is covered
  // Handoffs are at least two cycles apart, because the completion registers
  // are empty in the cycle after each one. The headroom rule relies on this,
  // since the ingress sees each promise a cycle late.
  assign handoff_ready = done_valid_q && links_written;
  assign handoff = handoff_ready && si_room && (!pkt_valid_q || si_pkt_ready);

  // Promise the packet's descriptors, and report a wait for headroom
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promise_q <= '0;
      waiting_q <= 1'b0;
    end else begin
      promise_q <= handoff ? {done_desc_q.copies, 1'b1} : 5'd0;
      waiting_q <= handoff_ready && !si_room;
    end
  end

  assign si_promise = promise_q;
  assign si_waiting = waiting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid_q <= 1'b0;
      returned_q <= 1'b0;
    end else begin
      if (handoff) begin
        pkt_valid_q <= 1'b1;
      end else if (si_pkt_ready) begin
        pkt_valid_q <= 1'b0;
      end
      returned_q <= pkt_valid_q && si_pkt_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      pkt_head_q <= done_head_q;
      pkt_desc_q <= done_desc_q;
    end
  end

  assign si_pkt_valid = pkt_valid_q;
  assign si_pkt_head = pkt_head_q;
  assign si_pkt_release = pkt_desc_q.release_time;
  assign si_pkt_copies = pkt_desc_q.copies;
  assign si_pkt_last_bytes = pkt_desc_q.last_bytes;
  assign si_pkt_cells = pkt_desc_q.cells;
  assign far_returned = returned_q;
  assign ev_far_in = returned_q;

endmodule
