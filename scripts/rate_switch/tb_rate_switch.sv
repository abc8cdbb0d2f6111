// Rate switch under traffic

`timescale 1ps/1fs

module tb_rate_switch;

  // Line clocks and the pulse limit, in ps
  localparam real HI_HALF = 470.588;
  localparam real LO_HALF = 775.7575;
  localparam real PULSE_LIMIT = 470.588;

  // Allow half a femtosecond for real arithmetic on the 1 fs grid
  localparam real PULSE_TOLERANCE = 0.0005;

  localparam int SWITCHES = 20;
  localparam int MESSAGE_LIMIT = 8;

  typedef struct packed {
    logic [25:0] epoch;
    logic [63:0] desc;
    logic last;
    logic [511:0] data;
  } staged_beat_t;

  // Clocks
  logic clk_line_hi = 1'b0;
  logic clk_line_lo = 1'b0;
  logic apb_pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic partner_rate = 1'b1;
  logic partner_clock;

  // Block ports
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [35:0] s_axis_tuser = '0;
  logic [31:0] s_axis_time;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic stg_wr_valid;
  logic stg_wr_ready = 1'b0;
  logic [511:0] stg_wr_data;
  logic stg_wr_last;
  logic [63:0] stg_wr_desc;
  logic [25:0] stg_wr_epoch;
  logic stg_rq_valid;
  logic stg_rq_ready = 1'b0;
  logic [25:0] stg_rq_epoch;
  logic stg_rd_valid = 1'b0;
  logic stg_rd_ready;
  logic [511:0] stg_rd_data = '0;
  logic stg_rd_last = 1'b0;
  logic [63:0] stg_rd_desc = '0;
  logic apb_presetn = 1'b0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic core_rst_n = 1'b0;
  logic rate_sel = 1'b1;
  logic rate_ack;
  logic rate_peer = 1'b1;
  logic [15:0] scan_out;

  // Results
  int pulse_errors;
  int handshake_errors;
  int lost_copies;
  int repeated_copies;
  int corrupt_beats;
  int switch_errors;
  int quiet_switches;
  int messages;

  // Run the clocks at unrelated phases
  always #(HI_HALF) clk_line_hi = ~clk_line_hi;

  initial begin
    #(311.111);
    forever #(LO_HALF) clk_line_lo = ~clk_line_lo;
  end

  initial begin
    #(1700.0);
    forever #(5000.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    #(2900.0);
    forever #(5000.0) scan_clk = ~scan_clk;
  end

  assign partner_clock = partner_rate ? clk_line_hi : clk_line_lo;

  tigress_pb dut (
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_time(s_axis_time),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .stg_wr_valid(stg_wr_valid),
    .stg_wr_ready(stg_wr_ready),
    .stg_wr_data(stg_wr_data),
    .stg_wr_last(stg_wr_last),
    .stg_wr_desc(stg_wr_desc),
    .stg_wr_epoch(stg_wr_epoch),
    .stg_rq_valid(stg_rq_valid),
    .stg_rq_ready(stg_rq_ready),
    .stg_rq_epoch(stg_rq_epoch),
    .stg_rd_valid(stg_rd_valid),
    .stg_rd_ready(stg_rd_ready),
    .stg_rd_data(stg_rd_data),
    .stg_rd_last(stg_rd_last),
    .stg_rd_desc(stg_rd_desc),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'hf),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk_line_hi(clk_line_hi),
    .clk_line_lo(clk_line_lo),
    .core_rst_n(core_rst_n),
    .rate_sel(rate_sel),
    .rate_ack(rate_ack),
    .rate_peer(rate_peer),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  function automatic void report(string text);
    messages++;
    if (messages <= 40) begin
      $display("rate_switch: %0.3f ns ERROR %s", now_ns(), text);
    end
  endfunction

  // Random numbers from a fixed seed
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value >> 16);
    result = result * 32'h7FEB352D;
    result = result ^ (result >> 15);
    result = result * 32'h846CA68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  // Word 0 carries the packet number, so a one-cell packet has at least 8 bytes
  function automatic logic [511:0] cell_data(int id, int index);
    logic [511:0] data;
    data[31:0] = id;
    data[63:32] = {index[15:0], id[15:0] ^ 16'hA5C3};
    for (int w = 2; w < 16; w++) begin
      data[32*w +: 32] = scramble(id * 32'h9E3779B1 + index * 32'h85EBCA77 + w);
    end
    return data;
  endfunction

  function automatic logic [63:0] keep_of(int bytes);
    if (bytes >= 64) begin
      return '1;
    end
    return (64'd1 << bytes) - 64'd1;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int b = 0; b < 64; b++) begin
      mask[8*b +: 8] = {8{keep[b]}};
    end
    return mask;
  endfunction

  // Measure every core clock pulse at the OR output
  real last_clock_change = -1.0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real min_high_time;
  real min_low_time;
  longint pulses;
  real last_core_rise = -1.0;

  always @(dut.core_clock) begin
    real width;
    string level;
    if (dut.core_clock === 1'b0 || dut.core_clock === 1'b1) begin
      if (last_clock_change >= 0.0) begin
        width = $realtime - last_clock_change;
        pulses++;
        if (dut.core_clock === 1'b0 && width < min_high) begin
          min_high = width;
          min_high_time = $realtime;
        end
        if (dut.core_clock === 1'b1 && width < min_low) begin
          min_low = width;
          min_low_time = $realtime;
        end
        if (width < PULSE_LIMIT - PULSE_TOLERANCE) begin
          pulse_errors++;
          level = dut.core_clock === 1'b1 ? "low" : "high";
          report($sformatf("core clock %s pulse of %0.3f ps ending here (limit %0.3f ps)", level,
                           width, PULSE_LIMIT));
        end
      end
      last_clock_change = $realtime;
    end
    if (dut.core_clock === 1'b1) begin
      last_core_rise = $realtime;
    end
  end

  // Packets sent and copies seen
  int packet_cells[int];
  int packet_bytes[int];
  int packet_copies[int];
  int copies_seen[int];
  int next_id = 1;
  longint cells_in;
  longint cells_out;
  longint packets_in;
  longint copies_out;
  longint copies_expected;
  longint cells_expected;
  int far_packets;
  bit traffic_on;

  // Ingress source state
  bit in_fire;
  bit in_active;
  int in_id;
  int in_beat;
  int in_cells;
  int in_bytes;
  int in_copies;
  logic [31:0] in_release;

  task automatic drive_ingress();
    int delay;
    logic [511:0] data;
    logic [511:0] noise;
    logic [63:0] keep;
    bit last;

    // Advance past an accepted beat, else hold a raised one
    if (in_fire) begin
      in_fire = 0;
      s_axis_tvalid = 1'b0;
      in_beat++;
      if (in_beat == in_cells) begin
        in_active = 0;
      end
    end else if (s_axis_tvalid) begin
      return;
    end

    // Start a packet with a near or far release
    if (!in_active) begin
      if (!traffic_on || random_range(0, 99) < 85) begin
        return;
      end
      in_id = next_id;
      next_id++;
      in_beat = 0;
      in_cells = random_range(0, 9) == 0 ? random_range(8, 24) : random_range(1, 6);
      in_bytes = random_range(in_cells == 1 ? 8 : 1, 64);
      in_copies = random_range(0, 19) < 10 ? 1 : random_range(0, 9) < 7 ? 2 : 3;
      if (random_range(0, 99) < 12) begin
        delay = random_range(1200, 2400);
        far_packets++;
      end else begin
        delay = random_range(20, 600);
      end
      packet_cells[in_id] = in_cells;
      packet_bytes[in_id] = in_bytes;
      packet_copies[in_id] = in_copies;
      copies_seen[in_id] = 0;
      in_release = s_axis_time + 32'(delay);
      in_active = 1;
    end

    // Leave some cycles empty inside a packet
    if (random_range(0, 99) < 10) begin
      return;
    end

    // Fill the bytes past the packet's end with noise
    last = in_beat == in_cells - 1;
    keep = last ? keep_of(in_bytes) : '1;
    for (int w = 0; w < 16; w++) begin
      noise[32*w +: 32] = random_next();
    end
    data = (cell_data(in_id, in_beat) & byte_mask(keep)) | (noise & ~byte_mask(keep));
    if (in_beat == 0) begin
      s_axis_tuser = {in_copies[3:0], in_release};
    end else begin
      s_axis_tuser = {noise[35:32], noise[31:0]};
    end
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
  endtask

  task automatic sample_ingress();
    in_fire = s_axis_tvalid && s_axis_tready;
    if (in_fire) begin
      cells_in++;
      if (in_beat == 0) begin
        packets_in++;
      end
      if (s_axis_tlast) begin
        copies_expected += in_copies;
        cells_expected += in_cells * in_copies;
      end
    end
  endtask

  // Egress sink and scoreboard
  bit out_fire;
  bit out_held;
  logic [511:0] out_held_data;
  logic [63:0] out_held_keep;
  logic out_held_last;
  int out_id;
  int out_index;
  bit out_known;
  bit out_reported;
  longint copies_good;

  task automatic drive_egress();
    m_axis_tready = random_range(0, 99) < 85;
  endtask

  task automatic egress_beat(logic [511:0] data, logic [63:0] keep, logic last);
    logic [511:0] expected;
    logic [63:0] expected_keep;
    bit expected_last;

    cells_out++;

    // Name the packet from the first beat
    if (out_index == 0) begin
      out_id = int'(data[31:0]);
      out_known = packet_copies.exists(out_id);
      if (!out_known) begin
        corrupt_beats++;
        report($sformatf("egress copy starts with unknown packet number %0d", out_id));
      end
    end

    // Compare the beat with the cell sent
    if (out_known) begin
      expected_last = out_index == packet_cells[out_id] - 1;
      expected_keep = expected_last ? keep_of(packet_bytes[out_id]) : '1;
      expected = cell_data(out_id, out_index);
      if (last !== expected_last || keep !== expected_keep
          || ((data ^ expected) & byte_mask(expected_keep)) != '0) begin
        corrupt_beats++;
        if (!out_reported) begin
          report($sformatf("packet %0d (%0d cells) beat %0d carries packet %0d cell %0d, last %b, keep %h",
                           out_id, packet_cells[out_id], out_index, data[31:0], data[63:48], last, keep));
        end
        out_reported = 1;
      end
    end

    // Close the copy on its last beat
    out_index++;
    if (last) begin
      if (out_known) begin
        copies_seen[out_id]++;
        copies_out++;
        if (copies_seen[out_id] <= packet_copies[out_id]) begin
          copies_good++;
        end else begin
          repeated_copies++;
          report($sformatf("packet %0d sent %0d times, %0d copies asked", out_id,
                           copies_seen[out_id], packet_copies[out_id]));
        end
      end
      out_index = 0;
      out_reported = 0;
    end
  endtask

  task automatic sample_egress();
    if (out_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== out_held_data
                     || m_axis_tkeep !== out_held_keep || m_axis_tlast !== out_held_last)) begin
      handshake_errors++;
      report("m_axis dropped or changed a beat before it was accepted");
    end
    out_fire = m_axis_tvalid && m_axis_tready;
    if (out_fire) begin
      egress_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast);
    end
    out_held = m_axis_tvalid && !m_axis_tready;
    out_held_data = m_axis_tdata;
    out_held_keep = m_axis_tkeep;
    out_held_last = m_axis_tlast;
  endtask

  // Staging controller
  staged_beat_t open_burst[$];
  staged_beat_t stored[$];
  staged_beat_t returning[$];
  int bursts_out;
  int bursts_in;
  int requests;
  bit wr_fire;
  bit wr_held;
  staged_beat_t wr_held_beat;
  bit rq_fire;
  bit rq_held;
  logic [25:0] rq_held_epoch;
  bit rd_fire;

  task automatic drive_staging();
    stg_wr_ready = random_range(0, 99) < 90;
    stg_rq_ready = random_range(0, 99) < 80;

    // Advance the read channel, else hold a raised beat
    if (rd_fire) begin
      rd_fire = 0;
      stg_rd_valid = 1'b0;
      void'(returning.pop_front());
    end else if (stg_rd_valid) begin
      return;
    end
    if (returning.size() != 0 && random_range(0, 99) < 90) begin
      stg_rd_data = returning[0].data;
      stg_rd_desc = returning[0].desc;
      stg_rd_last = returning[0].last;
      stg_rd_valid = 1'b1;
    end
  endtask

  task automatic sample_staging();
    staged_beat_t beat;
    staged_beat_t kept[$];

    beat = '{epoch: stg_wr_epoch, desc: stg_wr_desc, last: stg_wr_last, data: stg_wr_data};
    if (wr_held && (stg_wr_valid !== 1'b1 || beat !== wr_held_beat)) begin
      handshake_errors++;
      report("stg_wr dropped or changed a beat before it was accepted");
    end
    if (rq_held && (stg_rq_valid !== 1'b1 || stg_rq_epoch !== rq_held_epoch)) begin
      handshake_errors++;
      report("stg_rq dropped or changed a request before it was accepted");
    end

    // Return the bursts of a requested epoch whose last beat came earlier
    rq_fire = stg_rq_valid && stg_rq_ready;
    if (rq_fire) begin
      requests++;
      foreach (stored[i]) begin
        if (stored[i].epoch == stg_rq_epoch) begin
          returning.push_back(stored[i]);
          if (stored[i].last) begin
            bursts_in++;
          end
        end else begin
          kept.push_back(stored[i]);
        end
      end
      stored = kept;
    end

    // Keep each written burst
    wr_fire = stg_wr_valid && stg_wr_ready;
    if (wr_fire) begin
      open_burst.push_back(beat);
      if (stg_wr_last) begin
        bursts_out++;
        foreach (open_burst[i]) begin
          stored.push_back(open_burst[i]);
        end
        open_burst.delete();
      end
    end

    rd_fire = stg_rd_valid && stg_rd_ready;
    wr_held = stg_wr_valid && !stg_wr_ready;
    wr_held_beat = beat;
    rq_held = stg_rq_valid && !stg_rq_ready;
    rq_held_epoch = stg_rq_epoch;
  endtask

  // Partners on the line clock that rate_ack names
  real edge_time;
  real partner_half;
  bit transfer_pending;
  int follow_count;
  int follow_wait;
  int confirm_count = -1;

  always begin
    @(posedge partner_clock);
    edge_time = $realtime;
    partner_half = partner_rate ? HI_HALF : LO_HALF;

    // Drive a little after the edge
    #(partner_half * 0.3);
    if (transfer_pending && (last_core_rise < edge_time - PULSE_TOLERANCE
                             || last_core_rise > edge_time + PULSE_TOLERANCE)) begin
      handshake_errors++;
      report($sformatf("transfer at a partner edge (%0.3f ns) without a core clock edge",
                       edge_time / 1000.0));
    end
    if (confirm_count > 0) begin
      confirm_count--;
    end else if (confirm_count == 0) begin
      rate_peer = partner_rate;
      confirm_count = -1;
    end
    if (core_rst_n) begin
      drive_ingress();
      drive_egress();
      drive_staging();
    end

    // Sample just before the next edge
    #(partner_half * 1.4);
    transfer_pending = 0;
    if (core_rst_n) begin
      sample_ingress();
      sample_egress();
      sample_staging();
      transfer_pending = in_fire || out_fire || wr_fire || rq_fire || rd_fire;
      if (transfer_pending && (rate_ack !== partner_rate || rate_peer !== partner_rate)) begin
        handshake_errors++;
        report($sformatf("transfer with rate_ack %b, rate_peer %b, partners at %b", rate_ack,
                         rate_peer, partner_rate));
      end
    end

    // Follow a new rate_ack after a few cycles, between clock pulses
    if (core_rst_n && rate_ack !== partner_rate && confirm_count < 0) begin
      if (follow_count == 0) begin
        follow_wait = random_range(2, 8);
      end
      follow_count++;
      if (follow_count >= follow_wait) begin
        if (transfer_pending) begin
          handshake_errors++;
          report("transfer pending while the partners change clock");
        end
        wait (!clk_line_hi && !clk_line_lo);
        partner_rate = rate_ack;
        follow_count = 0;
        confirm_count = random_range(2, 8);
      end
    end else begin
      follow_count = 0;
    end
  end

  // Count rate changes seen at the port
  int switches;
  bit counting;

  always @(rate_ack) begin
    if (counting) begin
      switches++;
    end
  end

  task automatic wait_settled(string label, real limit_ns);
    real start;
    start = now_ns();
    while (!(rate_ack === rate_sel && rate_peer === rate_sel && dut.ports_open === 1'b1)) begin
      #(1000.0);
      if (now_ns() - start > limit_ns) begin
        switch_errors++;
        report($sformatf("%s: ports not open at rate %0d after %0.0f ns (rate_ack %b, rate_peer %b)",
                         label, rate_sel, limit_ns, rate_ack, rate_peer));
        return;
      end
    end
  endtask

  function automatic string rate_name(logic rate);
    return rate ? "400G" : "100G";
  endfunction

  function automatic void verdict(bit passed, string name, string detail);
    $display("rate_switch: %s %s (%s)", passed ? "PASS" : "FAIL", name, detail);
  endfunction

  // Run the sequence
  initial begin
    int seed;
    int attempt;
    longint window_in;
    longint window_out;
    real start;
    int passed;
    int failed;
    bit ok;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = scramble(32'(seed)) | 32'd1;
    $display("rate_switch: seed %0d", seed);

    // Start in 400G
    $display("rate_switch: power-up reset at 400G");
    #(20000.0);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_settled("power-up", 100000.0);
    counting = 1;
    traffic_on = 1;
    $display("rate_switch: %0.3f ns ports open, traffic started", now_ns());

    // Switch under traffic
    attempt = 0;
    while (switches < SWITCHES && switch_errors == 0) begin
      window_in = cells_in;
      window_out = cells_out;
      #(1000.0 * random_range(1500, 4000) + 0.001 * random_range(0, 999));
      if (cells_in == window_in || cells_out == window_out) begin
        quiet_switches++;
        report($sformatf("no traffic before switch %0d (%0d cells in, %0d out)", attempt,
                         cells_in - window_in, cells_out - window_out));
      end
      rate_sel = ~rate_sel;
      $display("rate_switch: %0.3f ns switch %0d to %s requested", now_ns(), attempt, rate_name(rate_sel));

      // Change the mind twice in a few switches
      if (attempt % 6 == 2) begin
        #(1000.0 * random_range(2, 30) + 0.25);
        rate_sel = ~rate_sel;
        #(1000.0 * random_range(2, 30) + 0.5);
        rate_sel = ~rate_sel;
      end
      wait_settled($sformatf("switch %0d", attempt), 50000.0);
      $display("rate_switch: %0.3f ns switch %0d to %s done, %0d rate changes, %0d cells held, %0d in, %0d out",
               now_ns(), attempt, rate_name(rate_sel), switches, dut.cells_used,
               cells_in - window_in, cells_out - window_out);
      attempt++;
    end

    // Stop the source and drain
    #(2000000.0);
    traffic_on = 0;
    $display("rate_switch: %0.3f ns source stopped, draining", now_ns());
    start = now_ns();
    while ((in_active || copies_good < copies_expected) && now_ns() - start < 200000.0) begin
      #(1000.0);
    end
    #(20000.0);
    counting = 0;

    // Count what never came out
    foreach (packet_copies[id]) begin
      if (copies_seen[id] < packet_copies[id]) begin
        lost_copies += packet_copies[id] - copies_seen[id];
        if (lost_copies <= MESSAGE_LIMIT) begin
          report($sformatf("packet %0d (%0d cells) came out %0d of %0d times", id, packet_cells[id],
                           copies_seen[id], packet_copies[id]));
        end
      end
    end

    // Report
    $display("rate_switch: narrowest core clock pulse: high %0.3f ps at %0.3f ns, low %0.3f ps at %0.3f ns, limit %0.3f ps, %0d pulses",
             min_high, min_high_time / 1000.0, min_low, min_low_time / 1000.0, PULSE_LIMIT, pulses);
    $display("rate_switch: rate switches %0d (%0d requested)", switches, attempt);
    $display("rate_switch: packets in %0d (%0d far), cells in %0d", packets_in, far_packets, cells_in);
    $display("rate_switch: copies out %0d (%0d of %0d asked), cells out %0d of %0d", copies_out,
             copies_good, copies_expected, cells_out, cells_expected);
    $display("rate_switch: staging bursts out %0d, back %0d, epoch requests %0d, left in the controller %0d beats",
             bursts_out, bursts_in, requests, stored.size());

    passed = 0;
    failed = 0;
    ok = pulse_errors == 0 && pulses > 0;
    verdict(ok, "core clock pulses", $sformatf("%0d below %0.3f ps", pulse_errors, PULSE_LIMIT));
    passed += ok;
    failed += !ok;
    ok = switches >= SWITCHES && switch_errors == 0;
    verdict(ok, "rate switches", $sformatf("%0d of %0d, %0d stuck", switches, SWITCHES, switch_errors));
    passed += ok;
    failed += !ok;
    ok = quiet_switches == 0 && attempt > 0;
    verdict(ok, "traffic at every switch", $sformatf("%0d without", quiet_switches));
    passed += ok;
    failed += !ok;
    ok = lost_copies == 0 && copies_good == copies_expected;
    verdict(ok, "no cell lost", $sformatf("%0d copies missing", lost_copies));
    passed += ok;
    failed += !ok;
    ok = repeated_copies == 0 && cells_out <= cells_expected;
    verdict(ok, "no cell repeated", $sformatf("%0d copies repeated", repeated_copies));
    passed += ok;
    failed += !ok;
    ok = corrupt_beats == 0;
    verdict(ok, "cell data intact", $sformatf("%0d beats differ", corrupt_beats));
    passed += ok;
    failed += !ok;
    ok = handshake_errors == 0;
    verdict(ok, "port handshakes", $sformatf("%0d errors", handshake_errors));
    passed += ok;
    failed += !ok;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2.0e9);
    $display("rate_switch: ERROR watchdog at %0.3f ns", now_ns());
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
