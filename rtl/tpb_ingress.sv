// Ingress writer

module tpb_ingress
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Ingress stream
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [DATA_BITS-1:0] s_axis_tdata,
  input  logic [KEEP_BITS-1:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [35:0] s_axis_tuser,

  input  logic [TIME_BITS-1:0] now,
  input  logic cfg_enable,
  input  logic ports_open,

  // Descriptor headroom
  input  logic [5:0] desc_credit,
  input  logic [4:0] si_promise,
  input  logic si_waiting,
  output logic si_room,
  output logic [10:0] desc_headroom,

  // Packet places in the enqueue unit
  input  logic packet_room,
  output logic place_take,
  output logic place_return,

  // Cell writes
  output logic in_wr_valid,
  output logic [NUM_BANKS-1:0] in_wr_avoid,
  output logic [DATA_BITS-1:0] in_wr_data,
  input  logic in_wr_grant,
  input  cell_t in_wr_cell,

  // Link writes
  output logic in_lk_valid,
  output cell_t in_lk_cell,
  output logic [LINK_DATA_BITS-1:0] in_lk_data,
  input  logic [NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] in_lk_count,
  input  logic [NUM_BANKS-1:0] in_lk_written,

  // Complete packets
  output logic in_pkt_valid,
  input  logic in_pkt_ready,
  output cell_t in_pkt_head,
  output logic [TIME_BITS-1:0] in_pkt_release,
  output logic [3:0] in_pkt_copies,
  output logic [5:0] in_pkt_last_bytes,
  output logic [7:0] in_pkt_cells,
  output logic in_pkt_discard,

  // Events
  output logic ev_pkt_in,
  output logic ev_cell_in,
  output logic ev_drop_copy0,
  output logic ev_drop_delay,
  output logic ev_drop_oversize
);

  localparam int RECORD_DEPTH = 8;
  localparam int INTAKE_DEPTH = 2;
  localparam int DELAY_GROUPS = 8;

  typedef struct packed {
    cell_t head;
    logic [TIME_BITS-1:0] release_time;
    logic [3:0] copies;
    logic [5:0] last_bytes;
    logic [7:0] cells;
    logic discard;
  } record_t;

  // Intake registers
  logic ready_q;
  logic [1:0] a_valid_q;
  logic [INTAKE_DEPTH-1:0][DATA_BITS-1:0] a_data_q;
  logic [INTAKE_DEPTH-1:0] a_last_q;
  logic [INTAKE_DEPTH-1:0][5:0] a_bytes_q;
  logic [INTAKE_DEPTH-1:0][35:0] a_user_q;
  logic [INTAKE_DEPTH-1:0] a_far_q;
  logic [INTAKE_DEPTH-1:0] a_fold_q;
  logic a_write_q;
  logic a_read_q;
  logic [INTAKE_DEPTH-1:0] a_load;
  logic [INTAKE_DEPTH-1:0] a_clock;
  logic [DATA_BITS-1:0] oldest_data;
  logic oldest_last;
  logic [5:0] oldest_bytes;
  logic [35:0] oldest_user;
  logic oldest_far;
  logic oldest_fold;
  logic [DELAY_GROUPS-1:0] intake_below;
  logic [DELAY_GROUPS-1:0] intake_equal;
  logic [1:0] intake_high;
  logic [1:0] a_valid_next;
  logic take;
  logic taken_open_q;
  logic open_next;

  // Packet classification
  logic in_packet_q;
  logic drop_q;
  logic [8:0] beats_q;
  (* keep *) logic [8:0] beats_next;
  logic head_first;
  logic head_drop_tag;
  logic head_skip;
  logic head_cut;
  logic head_write;
  logic admit;
  logic consume;

  // Descriptor headroom
  logic [10:0] headroom_q;
  logic [10:0] headroom_kept;
  logic [10:0] headroom_taken;
  logic [4:0] head_promise;
  logic [5:0] promise_needed;
  logic room;
  logic promise_now;
  logic si_room_q;
  logic [4:0] oversize_release_q;
  logic load_write;

  // Write register
  logic b_write_q;
  logic b_close_q;
  logic b_first_q;
  logic b_last_q;
  logic [5:0] b_bytes_q;
  logic [DATA_BITS-1:0] b_data_q;
  logic b_data_clock;
  logic b_free;
  logic [NUM_BANKS-1:0] avoid_previous_q;
  logic [NUM_BANKS-1:0] link_full_q;

  // Packet state
  logic [TIME_BITS-1:0] pkt_release_q;
  logic [3:0] pkt_copies_q;
  cell_t pkt_head_q;
  logic [7:0] pkt_cells_q;
  logic [BANK_BITS-1:0] last_bank_q;
  logic open_valid_q;
  cell_t open_cell_q;
  logic grant;
  logic [BANK_BITS-1:0] grant_bank;
  logic [7:0] cells_now;
  logic end_grant;
  logic end_close;
  logic packet_end;
  logic predecessor_link;

  // Link entry pipeline
  logic held_valid_q;
  cell_t held_cell_q;
  logic [5:0] held_bytes_q;
  logic out_valid_q;
  cell_t out_cell_q;
  logic [LINK_DATA_BITS-1:0] out_data_q;
  logic [NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] outstanding;
  logic [NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] remaining;
  logic [NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] outstanding_plus;
  logic [RECORD_DEPTH-1:0] last_here;
  logic [RECORD_DEPTH-1:0] close_here;

  // Packet records
  record_t new_record;
  record_t [RECORD_DEPTH-1:0] record_q;
  logic [RECORD_DEPTH-1:0] record_load;
  logic [RECORD_DEPTH-1:0] record_clock;
  logic [RECORD_DEPTH-1:0][NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] record_remaining_q;
  logic [2:0] record_write_q;
  logic [2:0] record_read_q;
  logic [3:0] record_count_q;
  logic record_done;
  logic record_pop;
  record_t pkt_q;
  logic pkt_valid_q;
  logic packet_clock;

  // Take a beat
  assign s_axis_tready = ready_q;
  assign take = s_axis_tvalid & ready_q;

  // Take a place in the enqueue unit with every first beat
  // A first beat is accepted only while a place is spare, so that no packet
  // waits for one behind the intake. A packet dropped by its tag gives its
  // place back.
  assign place_take = take & !taken_open_q;
  assign place_return = consume & head_drop_tag;
  assign open_next = take ? !s_axis_tlast : taken_open_q;

  // Classify the oldest beat
  assign head_first = !in_packet_q;
  assign head_drop_tag = head_first & ((oldest_user[35:32] == 4'd0) | oldest_far);
  assign head_skip = !head_first & drop_q;
  assign head_cut = !head_first & !drop_q & (beats_q == 9'(MAX_PACKET_CELLS));
  assign head_write = !head_drop_tag & !head_skip & !head_cut;

  // Admit a packet only with its promise covered and a record to spare
  // The staging-in engine's last promise reaches the headroom a cycle late, so
  // the test leaves room for it too. While that engine waits for headroom, no
  // ingress packet is admitted, so that it can't be held off for good.
  assign head_promise = {oldest_user[35:32], 1'b1};
  assign promise_needed = 6'(head_promise) + 6'(si_promise);
  assign room = headroom_q >= 11'(promise_needed);
  assign admit = !head_first | (room & !si_waiting & (record_count_q <= 4'(RECORD_DEPTH - 2)));

  // Move a beat into the write register
  // The write register frees in the cycle of its grant, so the intake pops on
  // the grant that the arbiter gives in this same cycle.
  assign b_free = !b_write_q | in_wr_grant;
  assign load_write = a_valid_q[0] & (head_write | head_cut) & b_free & admit;
  assign consume = a_valid_q[0] & (head_drop_tag | head_skip | ((head_write | head_cut) & b_free & admit));

  // Count the descriptor headroom
  // The headroom is the free descriptors less those promised to admitted
  // packets and to far packets on the far lists. Returns reach it a cycle or
  // two late, which only holds an admission back. The admission, which
  // follows the late bank grant, only selects between two sums formed ahead.
  assign promise_now = load_write & head_first;
  assign headroom_kept = headroom_q + 11'(desc_credit) + 11'(oversize_release_q) - 11'(si_promise);
  assign headroom_taken = headroom_kept - 11'(head_promise);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom_q <= 11'(NUM_DESC - FAR_LISTS);
      si_room_q <= 1'b0;
    end else begin
      headroom_q <= promise_now ? headroom_taken : headroom_kept;
      si_room_q <= promise_now ? (headroom_taken >= 11'(STAGE_IN_ROOM)) : (headroom_kept >= 11'(STAGE_IN_ROOM));
    end
  end

  assign si_room = si_room_q;
  assign desc_headroom = headroom_q;

  // Count the beats ahead of the pop
  // The next count is kept as a net, so that the late bank grant behind the
  // pop only enables the register and stays off the incrementer.
  assign beats_next = head_first ? 9'd1 : (head_write ? beats_q + 9'd1 : beats_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      drop_q <= 1'b0;
      beats_q <= '0;
    end else if (consume) begin
      in_packet_q <= !oldest_last;
      drop_q <= !oldest_last & (head_drop_tag | head_skip | head_cut);
      beats_q <= beats_next;
    end
  end

  // Shift the intake buffer
  always_comb begin
    a_valid_next = a_valid_q;
    if (consume) begin
      a_valid_next = {1'b0, a_valid_q[1]};
    end
    if (take) begin
      a_valid_next = {a_valid_next[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= '0;
      taken_open_q <= 1'b0;
      ready_q <= 1'b0;
      a_write_q <= 1'b0;
      a_read_q <= 1'b0;
    end else begin
      a_valid_q <= a_valid_next;
      taken_open_q <= open_next;
      ready_q <= !a_valid_next[1] & ports_open & cfg_enable & (open_next | packet_room);
      if (take) begin
        a_write_q <= !a_write_q;
      end
      if (consume) begin
        a_read_q <= !a_read_q;
      end
    end
  end

  // Compare the release time with the time base in groups
  // A delay is taken as a signed count, so only 2^30 up to 2^31-1 drops. The
  // low 30 bits are compared in groups of four as the beat is taken, and the
  // top two bits are resolved for both values of the borrow out of them. Each
  // entry then finishes the compare with a short tree.
  always_comb begin
    logic [DELAY_GROUPS*4-1:0] release_low;
    logic [DELAY_GROUPS*4-1:0] now_low;
    release_low = (DELAY_GROUPS*4)'(s_axis_tuser[MAX_DELAY_BITS-1:0]);
    now_low = (DELAY_GROUPS*4)'(now[MAX_DELAY_BITS-1:0]);
    for (int g = 0; g < DELAY_GROUPS; g++) begin
      intake_below[g] = release_low[g*4 +: 4] < now_low[g*4 +: 4];
      intake_equal[g] = release_low[g*4 +: 4] == now_low[g*4 +: 4];
    end
    intake_high = s_axis_tuser[TIME_BITS-1:MAX_DELAY_BITS] - now[TIME_BITS-1:MAX_DELAY_BITS];
  end

  // Write the intake entries in turn
  // The entries form a ring. An entry loads only with the beat taken into
  // it, which keeps the bank grant out of its gate enable.
  for (genvar i = 0; i < INTAKE_DEPTH; i++) begin : entries
    logic [DATA_BITS-1:0] data_q;
    logic last_q;
    logic [KEEP_BITS-1:0] keep_q;
    logic [35:0] user_q;
    logic [DELAY_GROUPS-1:0] below_q;
    logic [DELAY_GROUPS-1:0] equal_q;
    logic far_plain_q;
    logic far_borrow_q;
    logic fold_plain_q;
    logic fold_borrow_q;
    logic borrow;

    assign a_load[i] = take & (a_write_q == 1'(i));

    tpb_clock_gate u_gate_intake (
      .clk(clk),
      .enable(a_load[i]),
      .test_enable(scan_en),
      .gated_clock(a_clock[i])
    );

    always_ff @(posedge a_clock[i]) begin
      data_q <= s_axis_tdata;
      last_q <= s_axis_tlast;
      keep_q <= s_axis_tkeep;
      user_q <= s_axis_tuser;
      below_q <= intake_below;
      equal_q <= intake_equal;
      far_plain_q <= intake_high == 2'b01;
      far_borrow_q <= intake_high == 2'b10;
      fold_plain_q <= intake_high == 2'b10;
      fold_borrow_q <= intake_high == 2'b11;
    end

    assign a_data_q[i] = data_q;
    assign a_last_q[i] = last_q;
    assign a_bytes_q[i] = highest_set(keep_q);
    assign a_user_q[i] = user_q;
    assign borrow = group_below(below_q, equal_q);
    assign a_far_q[i] = borrow ? far_borrow_q : far_plain_q;
    assign a_fold_q[i] = borrow ? fold_borrow_q : fold_plain_q;
  end

  assign oldest_data = a_data_q[a_read_q];
  assign oldest_last = a_last_q[a_read_q];
  assign oldest_bytes = a_bytes_q[a_read_q];
  assign oldest_user = a_user_q[a_read_q];
  assign oldest_far = a_far_q[a_read_q];
  assign oldest_fold = a_fold_q[a_read_q];

  // Load the write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write_q <= 1'b0;
      b_close_q <= 1'b0;
    end else if (load_write) begin
      b_write_q <= head_write;
      b_close_q <= head_cut;
    end else if (b_free) begin
      b_write_q <= 1'b0;
      b_close_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      b_first_q <= head_first;
      b_last_q <= oldest_last;
      b_bytes_q <= oldest_last ? oldest_bytes : 6'd63;
    end
  end

  // Load the write data and tag whenever the write register frees
  // Both are used only with a written first beat, so they may load a beat
  // that is then dropped. Only the grant reaches these enables, and the drop
  // and delay checks of the oldest beat stay off them.
  tpb_clock_gate u_gate_write_data (
    .clk(clk),
    .enable(b_free),
    .test_enable(scan_en),
    .gated_clock(b_data_clock)
  );

  always_ff @(posedge b_data_clock) begin
    b_data_q <= oldest_data;
  end

  // Move a release more than 2^30 cycles back forward by 2^29 cycles
  // The enqueue unit measures the distance again some cycles after the first
  // beat, and a delay near -2^31 would by then have passed -2^31 and read as
  // far ahead. The moved release is still behind for every copy.
  always_ff @(posedge clk) begin
    if (b_free & head_first) begin
      pkt_release_q <= {oldest_user[TIME_BITS-1:29] + {2'b00, oldest_fold}, oldest_user[28:0]};
      pkt_copies_q <= oldest_user[35:32];
    end
  end

  assign in_wr_valid = b_write_q;
  assign in_wr_data = b_data_q;
  assign in_wr_avoid = avoid_previous_q | link_full_q;

  // Follow the granted cells
  assign grant = b_write_q & in_wr_grant;
  assign grant_bank = in_wr_cell[CELL_BITS-1:INDEX_BITS];
  assign cells_now = b_first_q ? 8'd0 : pkt_cells_q + 8'd1;
  assign end_grant = grant & b_last_q;
  assign end_close = b_close_q;
  assign packet_end = end_grant | end_close;
  assign predecessor_link = grant & open_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid_q <= 1'b0;
      last_bank_q <= '0;
      avoid_previous_q <= '0;
    end else begin
      if (grant) begin
        open_valid_q <= !b_last_q;
        last_bank_q <= grant_bank;
      end else if (end_close) begin
        open_valid_q <= 1'b0;
      end
      if (load_write) begin
        avoid_previous_q <= head_first ? '0 : bank_mask(grant ? grant_bank : last_bank_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      open_cell_q <= in_wr_cell;
      pkt_cells_q <= cells_now;
    end
    if (grant & b_first_q) begin
      pkt_head_q <= in_wr_cell;
    end
  end

  // Queue the link entries
  // A cell's pointer goes out the cycle after its successor is granted, and a
  // last cell's entry waits one more cycle in the held register. The two
  // never meet, because the cell granted after a last cell starts a packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      held_valid_q <= packet_end;
      out_valid_q <= predecessor_link | held_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      held_cell_q <= end_close ? open_cell_q : in_wr_cell;
      held_bytes_q <= end_close ? 6'd63 : b_bytes_q;
    end
    if (predecessor_link) begin
      out_cell_q <= open_cell_q;
      out_data_q <= {6'd63, 1'b0, in_wr_cell};
    end else begin
      out_cell_q <= held_cell_q;
      out_data_q <= {held_bytes_q, 1'b1, CELL_BITS'(0)};
    end
  end

  assign in_lk_valid = out_valid_q;
  assign in_lk_cell = out_cell_q;
  assign in_lk_data = out_data_q;

  // Count the entries bound for each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      outstanding[b] = in_lk_count[b];
      outstanding[b] = outstanding[b] + LINK_COUNT_BITS'(out_valid_q && (out_cell_q[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(b)));
      outstanding[b] = outstanding[b] + LINK_COUNT_BITS'(held_valid_q && (held_cell_q[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(b)));
      outstanding[b] = outstanding[b] + LINK_COUNT_BITS'(open_valid_q && (open_cell_q[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(b)));
      outstanding_plus[b] = outstanding[b] + 1'b1;
      remaining[b] = (end_grant && (grant_bank == BANK_BITS'(b))) ? outstanding_plus[b] : outstanding[b];
    end
  end

  // Keep a bank whose link queue may fill out of the next grant
  // The register lags one cycle, so it leaves a place for a grant in that
  // cycle as well as for the cells already bound for the bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_full_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_full_q[b] <= outstanding[b] > LINK_COUNT_BITS'(LINK_QUEUE_DEPTH - 2);
      end
    end
  end

  // Record the finished packet
  // An oversize packet ends at its 256th cell and goes out as one discard.
  always_comb begin
    new_record.head = (end_grant & b_first_q) ? in_wr_cell : pkt_head_q;
    new_record.release_time = pkt_release_q;
    new_record.copies = end_close ? 4'd1 : pkt_copies_q;
    new_record.last_bytes = end_close ? 6'd63 : b_bytes_q;
    new_record.cells = end_close ? pkt_cells_q : cells_now;
    new_record.discard = end_close;
  end

  // Complete the oldest record once its links are written
  always_comb begin
    record_done = record_count_q != 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (record_remaining_q[record_read_q][b] > LINK_COUNT_BITS'(in_lk_written[b])) begin
        record_done = 1'b0;
      end
    end
  end

  assign record_pop = record_done & (!pkt_valid_q | in_pkt_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_q <= '0;
      record_read_q <= '0;
      record_count_q <= '0;
    end else begin
      if (packet_end) begin
        record_write_q <= record_write_q + 3'd1;
      end
      if (record_pop) begin
        record_read_q <= record_read_q + 3'd1;
      end
      record_count_q <= record_count_q + 4'(packet_end) - 4'(record_pop);
    end
  end

  // Count down the links still to be written
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORD_DEPTH; r++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (record_load[r]) begin
          record_remaining_q[r][b] <= remaining[b];
        end else if (in_lk_written[b] && (record_remaining_q[r][b] != '0)) begin
          record_remaining_q[r][b] <= record_remaining_q[r][b] - 1'b1;
        end
      end
    end
  end

  // Gate each record entry
  // The bank grant reaches eight gate enables here instead of every record bit.
  for (genvar r = 0; r < RECORD_DEPTH; r++) begin : records
    record_t entry_q;

    assign last_here[r] = b_last_q & (record_write_q == 3'(r));
    assign close_here[r] = b_close_q & (record_write_q == 3'(r));
    assign record_load[r] = (grant & last_here[r]) | close_here[r];

    tpb_clock_gate u_gate_record (
      .clk(clk),
      .enable(record_load[r]),
      .test_enable(scan_en),
      .gated_clock(record_clock[r])
    );

    always_ff @(posedge record_clock[r]) begin
      entry_q <= new_record;
    end

    assign record_q[r] = entry_q;
  end

  // Hand the packet to the enqueue unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid_q <= 1'b0;
    end else if (!pkt_valid_q | in_pkt_ready) begin
      pkt_valid_q <= record_done;
    end
  end

  // Gate the packet register
  tpb_clock_gate u_gate_packet (
    .clk(clk),
    .enable(record_pop),
    .test_enable(scan_en),
    .gated_clock(packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    pkt_q <= record_q[record_read_q];
  end

  assign in_pkt_valid = pkt_valid_q;
  assign in_pkt_head = pkt_q.head;
  assign in_pkt_release = pkt_q.release_time;
  assign in_pkt_copies = pkt_q.copies;
  assign in_pkt_last_bytes = pkt_q.last_bytes;
  assign in_pkt_cells = pkt_q.cells;
  assign in_pkt_discard = pkt_q.discard;

  // Return the promise of the copies that a cut packet no longer has
  // The cut packet leaves as one discard, which takes what one copy takes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oversize_release_q <= '0;
    end else begin
      oversize_release_q <= end_close ? {pkt_copies_q - 4'd1, 1'b0} : 5'd0;
    end
  end

  // Pulse the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_pkt_in <= 1'b0;
      ev_cell_in <= 1'b0;
      ev_drop_copy0 <= 1'b0;
      ev_drop_delay <= 1'b0;
      ev_drop_oversize <= 1'b0;
    end else begin
      ev_pkt_in <= pkt_valid_q & in_pkt_ready & !pkt_q.discard;
      ev_cell_in <= grant;
      ev_drop_copy0 <= consume & head_first & (oldest_user[35:32] == 4'd0);
      ev_drop_delay <= consume & head_first & (oldest_user[35:32] != 4'd0) & oldest_far;
      ev_drop_oversize <= end_close;
    end
  end

  // Index of the highest set bit, 0 when none is set
  function automatic logic [5:0] highest_set(input logic [KEEP_BITS-1:0] keep);
    logic [KEEP_BITS-1:0] window;
    logic [5:0] index;
    window = keep;
    for (int k = 5; k >= 0; k--) begin
      index[k] = |(window >> (1 << k));
      if (index[k]) begin
        window = window >> (1 << k);
      end
    end
    return index;
  endfunction

  // Combine group compares into a < b, as a tree
  function automatic logic group_below(input logic [DELAY_GROUPS-1:0] below_in,
                                       input logic [DELAY_GROUPS-1:0] equal_in);
    logic [DELAY_GROUPS-1:0] below;
    logic [DELAY_GROUPS-1:0] equal;
    below = below_in;
    equal = equal_in;
    for (int span = 1; span < DELAY_GROUPS; span = span * 2) begin
      for (int g = 0; g + span < DELAY_GROUPS; g = g + 2 * span) begin
        below[g] = below[g + span] | (equal[g + span] & below[g]);
        equal[g] = equal[g + span] & equal[g];
      end
    end
    return below[0];
  endfunction

  function automatic logic [NUM_BANKS-1:0] bank_mask(input logic [BANK_BITS-1:0] bank);
    logic [NUM_BANKS-1:0] mask;
    for (int b = 0; b < NUM_BANKS; b++) begin
      mask[b] = bank == BANK_BITS'(b);
    end
    return mask;
  endfunction

endmodule
