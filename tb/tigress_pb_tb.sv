// Tigress-PB testbench

module tigress_pb_tb;

  import tpb_bench_pkg::*;
  import tpb_reference_pkg::*;
  import tpb_scoreboard_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TIMING = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_NOW = 12'h010;
  localparam logic [11:0] ADDR_FREE_CELLS = 12'h014;
  localparam logic [11:0] ADDR_FREE_DESC = 12'h018;
  localparam logic [11:0] ADDR_DESC_ROOM = 12'h01C;
  localparam logic [11:0] ADDR_PKTS_IN = 12'h020;
  localparam logic [11:0] ADDR_PKTS_OUT = 12'h024;
  localparam logic [11:0] ADDR_DROP_COPY0 = 12'h028;
  localparam logic [11:0] ADDR_DROP_DELAY = 12'h02C;
  localparam logic [11:0] ADDR_DROP_OVERSIZE = 12'h030;
  localparam logic [11:0] ADDR_LATE = 12'h034;
  localparam logic [11:0] ADDR_FAR_OUT = 12'h038;
  localparam logic [11:0] ADDR_FAR_IN = 12'h03C;
  localparam logic [11:0] ADDR_CELLS_IN = 12'h040;
  localparam logic [11:0] ADDR_CELLS_OUT = 12'h044;

  // Clocks
  real hi_period_ns = 0.941176;
  real lo_period_ns = 1.551515;
  logic clk_line_hi = 0;
  logic clk_line_lo = 0;
  logic apb_pclk = 0;
  logic scan_clk = 0;
  bit hi_running = 1;
  bit partner_rate = 1;
  logic partner_clock;

  // Block ports
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [35:0]  s_axis_tuser;
  logic [31:0]  s_axis_time;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         stg_wr_valid;
  logic         stg_wr_ready;
  logic [511:0] stg_wr_data;
  logic         stg_wr_last;
  logic [63:0]  stg_wr_desc;
  logic [25:0]  stg_wr_epoch;
  logic         stg_rq_valid;
  logic         stg_rq_ready;
  logic [25:0]  stg_rq_epoch;
  logic         stg_rd_valid;
  logic         stg_rd_ready;
  logic [511:0] stg_rd_data;
  logic         stg_rd_last;
  logic [63:0]  stg_rd_desc;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         core_rst_n = 1;
  logic         rate_sel = 1;
  logic         rate_ack;
  logic         rate_peer = 1;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  string test_name = "workload";
  longint watchdog_ns = 60000;
  int follow_delay = 6;
  int confirm_delay = 6;
  int switches_done;
  bit reset_write_busy;
  bit reset_read_busy;

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", hi_period_ns));
    partner_period_ns = hi_period_ns;
    forever begin
      #(hi_period_ns * 0.5ns);
      if (hi_running) begin
        clk_line_hi = ~clk_line_hi;
      end
    end
  end

  initial begin
    #(0.3ns);
    forever begin
      #(lo_period_ns * 0.5ns);
      clk_line_lo = ~clk_line_lo;
    end
  end

  initial begin
    #(1.7ns);
    forever begin
      #(5ns);
      apb_pclk = ~apb_pclk;
    end
  end

  initial begin
    #(2.9ns);
    forever begin
      #(5ns);
      scan_clk = ~scan_clk;
    end
  end

  assign partner_clock = partner_rate ? clk_line_hi : clk_line_lo;

  tigress_pb dut (
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_time   (s_axis_time),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .stg_wr_valid  (stg_wr_valid),
    .stg_wr_ready  (stg_wr_ready),
    .stg_wr_data   (stg_wr_data),
    .stg_wr_last   (stg_wr_last),
    .stg_wr_desc   (stg_wr_desc),
    .stg_wr_epoch  (stg_wr_epoch),
    .stg_rq_valid  (stg_rq_valid),
    .stg_rq_ready  (stg_rq_ready),
    .stg_rq_epoch  (stg_rq_epoch),
    .stg_rd_valid  (stg_rd_valid),
    .stg_rd_ready  (stg_rd_ready),
    .stg_rd_data   (stg_rd_data),
    .stg_rd_last   (stg_rd_last),
    .stg_rd_desc   (stg_rd_desc),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_line_hi   (clk_line_hi),
    .clk_line_lo   (clk_line_lo),
    .core_rst_n    (core_rst_n),
    .rate_sel      (rate_sel),
    .rate_ack      (rate_ack),
    .rate_peer     (rate_peer),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tpb_stream_source source (
    .clock         (partner_clock),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_time   (s_axis_time)
  );

  tpb_stream_sink sink (
    .clock         (partner_clock),
    .core_rst_n    (core_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .s_axis_time   (s_axis_time)
  );

  tpb_memory_model memory (
    .clock        (partner_clock),
    .core_rst_n   (core_rst_n),
    .stg_wr_valid (stg_wr_valid),
    .stg_wr_ready (stg_wr_ready),
    .stg_wr_data  (stg_wr_data),
    .stg_wr_last  (stg_wr_last),
    .stg_wr_desc  (stg_wr_desc),
    .stg_wr_epoch (stg_wr_epoch),
    .stg_rq_valid (stg_rq_valid),
    .stg_rq_ready (stg_rq_ready),
    .stg_rq_epoch (stg_rq_epoch),
    .stg_rd_valid (stg_rd_valid),
    .stg_rd_ready (stg_rd_ready),
    .stg_rd_data  (stg_rd_data),
    .stg_rd_last  (stg_rd_last),
    .stg_rd_desc  (stg_rd_desc)
  );

  tpb_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Check that every core port stays closed through a core reset, clock or no clock
  always @(negedge core_rst_n) begin
    bit reported;
    reported = 0;
    #(1ps);
    while (!core_rst_n) begin
      if (!reported && (s_axis_tready || m_axis_tvalid || stg_wr_valid || stg_rq_valid
                        || stg_rd_ready)) begin
        fail($sformatf("core port open in core reset (tready %b, tvalid %b, wr %b, rq %b, rd %b)",
                       s_axis_tready, m_axis_tvalid, stg_wr_valid, stg_rq_valid, stg_rd_ready));
        reported = 1;
      end
      #(50ps);
    end
  end

  // Check that no transfer happens while the partners run at another rate
  always begin
    @(posedge partner_clock);
    #(partner_period_ns * 0.7ns);
    if (core_rst_n && (rate_ack !== rate_peer || partner_rate !== rate_ack)) begin
      if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)
          || (stg_wr_valid && stg_wr_ready) || (stg_rq_valid && stg_rq_ready)
          || (stg_rd_valid && stg_rd_ready)) begin
        fail($sformatf("transfer with rate_ack %b, rate_peer %b, partners at %b", rate_ack,
                       rate_peer, partner_rate));
      end
    end
  end

  // Follow rate_ack with the partners' clock, then confirm on rate_peer
  always begin
    @(posedge partner_clock);
    #(partner_period_ns * 0.7ns);
    if (core_rst_n && rate_ack !== partner_rate) begin
      repeat (follow_delay) @(posedge partner_clock);
      while (clk_line_hi || clk_line_lo) begin
        @(clk_line_hi or clk_line_lo);
      end
      partner_rate = rate_ack;
      partner_period_ns = partner_rate ? hi_period_ns : lo_period_ns;
      $display("[%0d] partners now run at %s", current_now, partner_rate ? "400G" : "100G");
      repeat (confirm_delay) @(posedge partner_clock);
      #(partner_period_ns * 0.15ns);
      rate_peer = partner_rate;
      switches_done++;
    end
  end

  // Check every idle egress cycle while a phase asks for the strict idle check
  bit strict_idle;

  always begin
    @(posedge partner_clock);
    #(partner_period_ns * 0.7ns);
    if (strict_idle && core_rst_n && !m_axis_tvalid) begin
      reference.settled_idle(longint'(s_axis_time));
    end
  end

  // Stop a hung run
  initial begin
    #(1ns);
    #(watchdog_ns * 1ns);
    $display("watchdog: no progress by %0d ns in run %s", watchdog_ns, test_name);
    $display("watchdog: now %0d, s_axis_tready %b, m_axis_tvalid %b, stg_wr_valid %b ready %b epoch %0d, stg_rq_valid %b epoch %0d, stg_rd_valid %b ready %b, rate_sel %b rate_ack %b",
             current_now, s_axis_tready, m_axis_tvalid, stg_wr_valid, stg_wr_ready, stg_wr_epoch,
             stg_rq_valid, stg_rq_epoch, stg_rd_valid, stg_rd_ready, rate_sel, rate_ack);
    $display("watchdog: controller holds %0d beats in %0d bursts, last request %0d, %0d copies due",
             memory.beats_held(), memory.stored_count(), memory.last_requested,
             reference.outstanding_due(current_now));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge partner_clock);
  endtask

  // Wait for a drive point just after a partner clock edge
  task automatic drive_point();
    @(posedge partner_clock);
    #(partner_period_ns * 0.15ns);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb.read(address, data, error);
    if (error) begin
      fail($sformatf("read of %h gave pslverr", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb.write(address, data, 4'hF, error);
    if (error) begin
      fail($sformatf("write of %h to %h gave pslverr", data, address));
    end
  endtask

  task automatic strobe_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
    logic error;
    apb.write(address, data, strobe, error);
    if (error) begin
      fail($sformatf("write of %h to %h with strobes %b gave pslverr", data, address, strobe));
    end
  endtask

  // Check the wait states of the last read of a local register
  function automatic void expect_local_wait(string name);
    if (apb.last_wait != SPEC_LOCAL_WAITS) begin
      fail($sformatf("%s read took %0d wait states, expected %0d", name, apb.last_wait,
                     SPEC_LOCAL_WAITS));
    end
  endfunction

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    end else begin
      $display("[%0d] %s = %h", current_now, name, data);
    end
  endtask

  // Poll STATUS until the block is idle
  task automatic wait_idle(int polls = 400);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_register(ADDR_STATUS, status);
      if (status[0]) begin
        return;
      end
      cycles(20);
    end
    fail($sformatf("block not idle after %0d polls of STATUS (%h)", polls, status));
  endtask

  task automatic set_timing(int shift, int gap);
    logic [31:0] value;
    wait_idle();
    value = {21'h0, 3'(gap), 6'h0, 2'(shift)};
    write_register(ADDR_TIMING, value);
    expect_register(ADDR_TIMING, value, 32'h0000_0703, "TIMING");
    tick_shift = shift;
    dup_gap = gap;
    $display("[%0d] TICK_SHIFT %0d, DUP_GAP %0d", current_now, shift, gap);
  endtask

  function automatic tpb_packet packet(int cells, int last_bytes, int copies,
                                       release_mode_t mode, longint value);
    tpb_packet result;
    result = new_packet(cells, last_bytes, copies);
    result.mode = mode;
    result.value = value;
    return result;
  endfunction

  function automatic void send(tpb_packet item);
    source.push(item);
  endfunction

  function automatic int random_size();
    return $urandom_range(1, 24);
  endfunction

  function automatic int random_bytes();
    return $urandom_range(1, 64);
  endfunction

  // Wait until every copy due within the horizon has left
  task automatic drain(int limit = 8000, int horizon = 16);
    int waited;
    while (source.busy() || reference.outstanding_due(current_now + horizon) != 0 || scoreboard.in_copy
           || memory.returning.size() != 0 || memory.sending != null) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain did not finish in %0d cycles: %0d copies due, source busy %0b",
                       limit, reference.outstanding_due(current_now + horizon), source.busy()));
        void'(reference.lost(current_now, 0));
        return;
      end
    end
    cycles(8);
    $display("[%0d] drained: %0d copies sent, %0d waiting for later releases", current_now,
             reference.copies_sent, reference.outstanding());
  endtask

  // Raise a core reset between a drive and a sample point
  task automatic enter_core_reset();
    drive_point();
    #(partner_period_ns * 0.15ns);
    core_rst_n = 0;
    reference.core_reset();
    scoreboard.core_reset();
    $display("[%0d] core reset asserted", current_now);
  endtask

  // Release the core reset and count the cycles until each port opens
  task automatic leave_core_reset(output int closed_cycles);
    int ingress_open;
    int read_open;
    int request_open;
    int waited;
    @(posedge partner_clock);
    #(partner_period_ns * 0.08ns);
    core_rst_n = 1;
    ingress_open = -1;
    read_open = -1;
    request_open = -1;
    while (ingress_open < 0 || read_open < 0) begin
      #(partner_period_ns * 0.55ns);

      // Note each port as it opens, since the readies need not rise together
      if (s_axis_tready && ingress_open < 0) begin
        ingress_open = waited;
      end
      if (stg_rd_ready && read_open < 0) begin
        read_open = waited;
      end
      if (stg_rq_valid && request_open < 0) begin
        request_open = waited;
      end

      // Expect nothing held before the reset to leave
      if (ingress_open < 0 && read_open < 0 && (m_axis_tvalid || stg_wr_valid)) begin
        fail($sformatf("output valid before any input opened after the core reset (tvalid %b, wr %b)",
                       m_axis_tvalid, stg_wr_valid));
      end
      if (waited > 5000) begin
        fail($sformatf("ports still closed 5000 cycles after the core reset (tready %b, rd %b)",
                       s_axis_tready, stg_rd_ready));
        break;
      end
      waited++;
      @(posedge partner_clock);
    end
    closed_cycles = ingress_open;
    $display("[%0d] core reset released, s_axis_tready after %0d cycles, stg_rd_ready after %0d, stg_rq_valid after %0d",
             current_now, ingress_open, read_open, request_open);

    // Keep every port closed for the sweep
    if (ingress_open >= 0 && ingress_open < SPEC_SWEEP_CYCLES) begin
      fail($sformatf("s_axis_tready rose %0d cycles after the core reset, before the sweep ended",
                     ingress_open));
    end
    if (read_open >= 0 && read_open < SPEC_SWEEP_CYCLES) begin
      fail($sformatf("stg_rd_ready rose %0d cycles after the core reset, before the sweep ended",
                     read_open));
    end
    if (request_open >= 0 && request_open < SPEC_SWEEP_CYCLES) begin
      fail($sformatf("stg_rq_valid rose %0d cycles after the core reset, before the sweep ended",
                     request_open));
    end
    if (rate_ack !== rate_sel) begin
      fail($sformatf("rate_ack %b when the ports opened with rate_sel %b", rate_ack, rate_sel));
    end
  endtask

  // Change rate_sel and wait until the partners confirm the new rate
  task automatic switch_rate(bit rate, int limit = 4000);
    int waited;
    egress_exempt = 1;
    #(0.37ns);
    rate_sel = rate;
    $display("[%0d] rate_sel -> %s", current_now, rate ? "400G" : "100G");
    while (rate_ack !== rate || rate_peer !== rate) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("rate switch to %0d not done in %0d cycles (rate_ack %b, rate_peer %b)",
                       rate, limit, rate_ack, rate_peer));
        break;
      end
    end
    cycles(64);
    reference.quiet(current_now + 64);
    egress_exempt = 0;
    $display("[%0d] rate switch to %s done", current_now, rate ? "400G" : "100G");
  endtask

  // Queue steady random traffic
  task automatic queue_traffic(int cells_total, int far_percent, int copies_max, int delay_low,
                               int delay_high, int far_low, int far_high);
    int cells;
    tpb_packet item;
    while (cells < cells_total) begin
      if ($urandom_range(99) < far_percent) begin
        item = packet(random_size(), random_bytes(), $urandom_range(1, copies_max),
                      RELEASE_DELAY, $urandom_range(far_low, far_high));
      end else begin
        item = packet(random_size(), random_bytes(), $urandom_range(1, copies_max),
                      RELEASE_DELAY, $urandom_range(delay_low, delay_high));
      end
      send(item);
      cells += item.cells;
    end
  endtask

  task automatic wait_now(longint end_now);
    while (current_now < end_now) begin
      cycles(1);
    end
  endtask

  // Sustained near traffic
  task automatic run_workload();
    int delay;
    int cells;
    int stretch;
    int choice;
    real in_rate;
    real out_rate;
    tpb_packet item;

    delay = 400;
    hold_finish = 1;
    $display("[%0d] workload: TICK_SHIFT 2, delay %0d cycles, one copy", current_now, delay);
    queue_backlog(48, current_now + delay + 64);
    cells = 48;

    // Queue sizes 1 to 24 with stretches of one-cell packets and of 65-byte frames
    while (cells < delay + 5200) begin
      choice = $urandom_range(19);
      stretch = (choice < 2) ? $urandom_range(20, 60) : 1;
      for (int i = 0; i < stretch; i++) begin
        if (choice == 0) begin
          item = packet(1, random_bytes(), 1, RELEASE_DELAY, delay);
        end else if (choice == 1) begin
          item = packet(2, 1, 1, RELEASE_DELAY, delay);
        end else begin
          item = packet(random_size(), random_bytes(), 1, RELEASE_DELAY, delay);
        end
        send(item);
        cells += item.cells;
      end
    end
    $display("[%0d] workload: %0d cells queued", current_now, cells);

    // Measure both rates over the steady window
    wait_now(current_now + delay + 300);
    $display("[%0d] workload: steady window opens", current_now);
    measure_rates(4000, in_rate, out_rate);
    $display("[%0d] workload: steady window closes", current_now);
    $display("FIGURE in_cells_per_cycle %0.4f", in_rate);
    $display("FIGURE out_cells_per_cycle %0.4f", out_rate);
    release_finish();
    if (in_rate < 0.999 || out_rate < 0.999) begin
      fail($sformatf("workload rates %0.4f in, %0.4f out, below 0.999", in_rate, out_rate));
    end
    drain();
  endtask

  // Send packets one at a time so that each release meets an idle egress
  task automatic single_releases(int count, int delay);
    tpb_packet item;
    for (int i = 0; i < count; i++) begin
      item = packet($urandom_range(1, 16), random_bytes(), 1, RELEASE_DELAY, delay + i % 8);
      item.idle_before = 40 + $urandom_range(0, 7);
      send(item);
    end
    drain();
  endtask

  // Two or three packets in one tick, appended in reverse release order
  task automatic reversed_pairs(int pairs);
    longint tick;
    int period;
    tpb_packet first;
    tpb_packet second;
    tpb_packet third;
    period = 1 << tick_shift;
    for (int i = 0; i < pairs; i++) begin
      wait_now(current_now + 1);

      // Lead by at least 64 cycles and at most 64 ticks, so that the pair stays near
      tick = (current_now >> tick_shift) + ((tick_shift < 2) ? (64 >> tick_shift) : 20);
      first = packet($urandom_range(1, 6), random_bytes(), 1, RELEASE_ABSOLUTE,
                     (tick << tick_shift) - ((period > 2) ? i % 2 : 0));
      second = packet($urandom_range(1, 6), random_bytes(), 1, RELEASE_ABSOLUTE,
                      ((tick - 1) << tick_shift) + 1);
      send(first);
      send(second);
      if (i % 3 == 2) begin
        third = packet(1, random_bytes(), 1, RELEASE_ABSOLUTE, ((tick - 1) << tick_shift) + 1);
        send(third);
      end
      drain(20000, 400);
      if (second.copy_start_now <= first.copy_start_now) begin
        fail($sformatf("packet %0d left before packet %0d, which was appended first", second.id,
                       first.id));
      end
      $display("[%0d] release order: packet %0d (release %0d) at %0d, packet %0d (release %0d) at %0d",
               current_now, first.id, first.release_time, first.copy_start_now, second.id,
               second.release_time, second.copy_start_now);
    end
  endtask

  // Send one-cell packets released from now to now + 3 ticks
  task automatic near_releases(int rounds);
    int period;
    int step;
    tpb_packet item;
    period = 1 << tick_shift;
    step = (period >= 4) ? period / 4 : 1;
    $display("[%0d] releases at now to now + 3 ticks, TICK_SHIFT %0d", current_now, tick_shift);
    for (int round = 0; round < rounds; round++) begin
      for (int delay = 0; delay < 4 * period; delay += step) begin
        send(packet(1, 16, 1 + delay % 2, RELEASE_DELAY, delay + round));
      end
      item = packet(2, 64, 1, RELEASE_DELAY, 3 * period);
      item.idle_before = 5 + round;
      send(item);
    end
    drain(20000, 100);
  endtask

  // Send late copies in falling release order while a backlog holds the slot in service
  // Each one-cell packet is released a tick before the last, already passed but ahead of the slot
  // in service. A copy that issues as a slot closes must hold the jump over its slot, else it
  // leaves a lap of 256 ticks late. The egress must not idle in any cycle while a copy that was
  // appended in time is due. The counts assume TICK_SHIFT 0.
  task automatic late_behind_backlog(int rounds);
    longint backlog_release;
    longint late_release;
    int cells;
    tpb_packet item;
    $display("[%0d] release: late copies behind a backlog", current_now);
    for (int round = 0; round < rounds; round++) begin
      wait_now(current_now + 1);
      strict_idle = 1;

      // Queue a backlog of one release, ending in short packets so that its walk ends late
      cells = 16 * (5 + round % 3) + 6;
      backlog_release = current_now + cells + 20;
      for (int i = 0; i < cells - 6; i += 16) begin
        send(packet(16, 64, 1, RELEASE_ABSOLUTE, backlog_release));
      end
      for (int i = 0; i < 6; i++) begin
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, backlog_release));
      end

      // Follow it with releases that fall by a tick a packet, every other cycle
      late_release = backlog_release + cells - 10;
      for (int i = 0; i < 64; i++) begin
        item = packet(1, 16, 1, RELEASE_ABSOLUTE, late_release - i);
        item.idle_before = (i == 0) ? round % 4 : 1;
        send(item);
      end
      while (!item.done) begin
        cycles(1);
      end
      drain(20000, 100);
      strict_idle = 0;
      $display("[%0d] release: late round %0d drained", current_now, round);
    end
  endtask

  // Catch up one slot a cycle while late copies join the slot before the slot in service
  // One-cell copies fall due in 32 consecutive slots, and the egress is held for 300 ticks, so
  // the slot in service trails the tick by more than 255 slots. Late one-cell packets, released
  // 400 cycles back so that they stay near, then arrive one a cycle, and each copy is bound to
  // the slot before the slot in service as the closes move it on. Such a copy in the lookup or
  // write stage must not hold a close, so once the egress is let go the 32 copies must leave
  // back to back. The counts assume TICK_SHIFT 0.
  task automatic catch_up_beside_late_stream();
    localparam int SLOTS = 32;
    longint base_tick;
    longint let_go;
    longint span;
    tpb_packet first;
    tpb_packet last;
    $display("[%0d] release: catch-up one slot a cycle beside late copies a lap ahead", current_now);
    wait_now(current_now + 1);
    base_tick = (current_now >> tick_shift) + 60;
    let_go = (base_tick + 300) << tick_shift;

    // Queue one copy in each slot
    first = packet(1, 64, 1, RELEASE_ABSOLUTE, base_tick << tick_shift);
    send(first);
    for (int i = 1; i < SLOTS - 1; i++) begin
      send(packet(1, 64, 1, RELEASE_ABSOLUTE, (base_tick + i) << tick_shift));
    end
    last = packet(1, 64, 1, RELEASE_ABSOLUTE, (base_tick + SLOTS - 1) << tick_shift);
    send(last);

    // Hold the egress, and start the late packets a little before the let-go
    wait_now((base_tick << tick_shift) - 1);
    egress_exempt = 1;
    sink.paused = 1;
    wait_now(let_go - 16);
    for (int i = 0; i < SLOTS + 32; i++) begin
      send(packet(1, 64, 1, RELEASE_DELAY, -400));
    end
    wait_now(let_go);
    sink.paused = 0;
    egress_exempt = 0;
    strict_idle = 1;
    drain(20000, 0);
    strict_idle = 0;

    // Check that the copies left back to back
    span = last.copy_start_now - first.copy_start_now;
    $display("[%0d] release: %0d copies left over %0d cycles from %0d beside late copies", current_now,
             SLOTS, span + 1, first.copy_start_now);
    if (span != SLOTS - 1) begin
      fail($sformatf("%0d copies in consecutive slots took %0d cycles beside late copies a lap ahead",
                     SLOTS, span + 1));
    end
  endtask

  // Follow a backlog with two copies in one slot and one copy 2 to 9 ticks later
  // All one-cell copies are due before the backlog has left, so the egress must send them on
  // consecutive cycles (Egress stream). The pair's slot ends a block of eight, so the distances
  // reach every slot of the next block and one past it. The counts assume TICK_SHIFT 0.
  task automatic slots_after_backlog();
    longint backlog_tick;
    longint pair_tick;
    longint span;
    tpb_packet first;
    tpb_packet last;
    int count;
    $display("[%0d] release: a slot 2 to 9 ticks past a backlog", current_now);
    for (int distance = 2; distance <= 9; distance++) begin
      wait_now(current_now + 1);
      backlog_tick = current_now + 120;
      pair_tick = backlog_tick + 15 - backlog_tick % 8;
      count = 35;

      // Queue 32 copies in one slot, two in the pair's slot and the last one
      first = packet(1, 64, 1, RELEASE_ABSOLUTE, backlog_tick);
      send(first);
      for (int i = 1; i < count - 3; i++) begin
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, backlog_tick));
      end
      send(packet(1, 64, 1, RELEASE_ABSOLUTE, pair_tick));
      send(packet(1, 64, 1, RELEASE_ABSOLUTE, pair_tick));
      last = packet(1, 64, 1, RELEASE_ABSOLUTE, pair_tick + distance);
      send(last);
      drain(2000, 100);

      // Check that the copies left back to back
      span = last.copy_start_now - first.copy_start_now + 1;
      $display("[%0d] release: slot %0d ticks on, %0d copies from %0d over %0d cycles", current_now,
               distance, count, first.copy_start_now, span);
      if (span != count) begin
        fail($sformatf("%0d due copies took %0d cycles with the last slot %0d ticks on", count,
                       span, distance));
      end
    end
  endtask

  // Follow a long copy with short copies that end a few slots before the live tick's slot
  // One copy of many cells is due first, seven one-cell copies two slots apart behind it, and a
  // last one-cell copy gap slots after the seventh. The long copy is sized so that, as the short
  // copies leave, the live tick lies in the group of the last copy's slot and at or past it. The
  // egress must send every copy back to back, so the last one leaves right behind the seventh.
  // The rounds run at the TICK_SHIFT in use, for gaps of 9 to 15 slots and four offsets of the
  // last slot within its group.
  task automatic short_copies_into_tick_group();
    longint first_tick;
    longint last_tick;
    longint leave;
    longint span;
    int cells;
    int rounds;
    tpb_packet first;
    tpb_packet last;
    $display("[%0d] release: short copies ending 9 to 15 slots before the live tick's slot, TICK_SHIFT %0d",
             current_now, tick_shift);
    strict_idle = 1;
    for (int gap = 9; gap <= 15; gap++) begin
      for (int offset = 0; offset < 4; offset++) begin
        wait_now(current_now + 1);

        // Place the last copy's slot at the offset in its group
        first_tick = (current_now >> tick_shift) + 8;
        first_tick += (offset - (first_tick + 13 + gap) % 8 + 8) % 8;
        last_tick = first_tick + 13 + gap;

        // Size the long copy so that the live tick reaches the last slot's group as the seventh leaves
        cells = 0;
        for (int n = 13 << tick_shift; n <= 256 && cells == 0; n++) begin
          leave = (first_tick << tick_shift) + SPEC_RELEASE_LATENCY + n + 7;
          if ((last_tick << tick_shift) + SPEC_RELEASE_LATENCY < leave
              && ((leave >> tick_shift) >> 3) == (last_tick >> 3)) begin
            cells = n;
          end
        end
        if (cells == 0) begin
          continue;
        end
        rounds++;

        // Move the round on by whole groups until every packet can arrive in time
        while ((first_tick << tick_shift) < current_now + cells + 60) begin
          first_tick += 8;
          last_tick += 8;
        end

        // Queue the copies
        first = packet(cells, 64, 1, RELEASE_ABSOLUTE, first_tick << tick_shift);
        send(first);
        for (int i = 0; i < 7; i++) begin
          send(packet(1, 64, 1, RELEASE_ABSOLUTE, (first_tick + 1 + 2 * i) << tick_shift));
        end
        last = packet(1, 64, 1, RELEASE_ABSOLUTE, last_tick << tick_shift);
        send(last);
        wait_now(first_tick << tick_shift);
        drain(4000, 100);

        // Check that the copies left back to back from the long copy's due cycle
        span = last.copy_start_now - first.copy_start_now;
        if (first.copy_start_now != (first_tick << tick_shift) + SPEC_RELEASE_LATENCY) begin
          fail($sformatf("long copy of %0d cells due at %0d left at %0d", cells,
                         first_tick << tick_shift, first.copy_start_now));
        end
        if (span != cells + 7) begin
          fail($sformatf("last copy in slot %0d, %0d slots after the seventh, left %0d cycles after the long copy of %0d cells, not %0d",
                         last_tick % 256, gap, span, cells, cells + 7));
        end
        $display("[%0d] release: gap %0d, last slot %0d, long copy of %0d cells, last copy %0d cycles behind it",
                 current_now, gap, last_tick % 256, cells, span);
      end
    end
    strict_idle = 0;
    if (rounds == 0) begin
      fail("no round of short copies fit the live tick's group");
    end
  endtask

  // Follow a long copy with six short copies and a last one twelve slots on, at TICK_SHIFT 1
  // A copy of 40 cells is due in slot 107, one-cell copies in every other slot from 108 to 118
  // and the last one-cell copy in slot 130. While the short copies leave, the live tick enters
  // group 16, so the closes after slot 118 must reach slot 130 across the empty group 15 without
  // an idle egress cycle. The round starts a whole number of laps after cycle 16,086.
  task automatic short_copies_past_empty_group();
    longint base;
    longint expected;
    logic [31:0] late_before;
    logic [31:0] late_after;
    tpb_packet long_copy;
    tpb_packet short_copies[$];
    tpb_packet last;
    $display("[%0d] release: six short copies, then one twelve slots on in the live tick's group, TICK_SHIFT %0d",
             current_now, tick_shift);
    wait_now(current_now + 1);
    read_register(ADDR_LATE, late_before);
    base = current_now + 100 + ((16086 - current_now - 100) % 512 + 512) % 512;

    // Queue the long copy, the short copies and the last copy
    long_copy = packet(40, 64, 1, RELEASE_ABSOLUTE, base);
    send(long_copy);
    for (int i = 0; i < 6; i++) begin
      short_copies.push_back(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 2 + 4 * i));
      send(short_copies[$]);
    end
    last = packet(1, 64, 1, RELEASE_ABSOLUTE, base + 46);
    send(last);
    wait_now(base);
    strict_idle = 1;
    drain(4000, 100);
    strict_idle = 0;

    // Check that every copy left back to back from the long copy's due cycle
    expected = base + SPEC_RELEASE_LATENCY;
    if (long_copy.copy_start_now != expected) begin
      fail($sformatf("copy of 40 cells due at %0d left at %0d, not at %0d", base,
                     long_copy.copy_start_now, expected));
    end
    expected += 40;
    foreach (short_copies[i]) begin
      if (short_copies[i].copy_start_now != expected + i) begin
        fail($sformatf("short copy %0d due at %0d left at %0d, not at %0d", i, base + 2 + 4 * i,
                       short_copies[i].copy_start_now, expected + i));
      end
    end
    expected += 6;
    if (last.copy_start_now != expected) begin
      fail($sformatf("copy due at %0d in slot %0d left at %0d, not at %0d right behind the short copies",
                     base + 46, ((base + 46) >> 1) % 256, last.copy_start_now, expected));
    end
    read_register(ADDR_LATE, late_after);
    if (late_after != late_before) begin
      fail($sformatf("LATE rose by %0d for copies appended ahead of their release", late_after - late_before));
    end
    $display("[%0d] release: long copy at %0d, short copies from %0d, last copy due at %0d left at %0d",
             current_now, long_copy.copy_start_now, short_copies[0].copy_start_now, base + 46,
             last.copy_start_now);
  endtask

  // Follow a long copy with 3 to 7 short copies and a last one 9 to 15 slots on
  // The short copies lie one or two slots apart, and the long copy is sized so that the last short
  // copy leaves from 8 cycles before to 4 cycles after the last copy is due. Every copy
  // must leave at its release or right behind the copy before it, with no idle egress cycle while
  // a copy is due and no copy counted late.
  task automatic random_short_copies(int rounds);
    longint first_tick;
    longint tick;
    longint last_tick;
    longint expected;
    int count;
    int gap;
    int cells;
    int missed;
    logic [31:0] late_before;
    logic [31:0] late_after;
    longint due[$];
    tpb_packet items[$];
    $display("[%0d] release: %0d rounds of short copies before a slot of the live tick's group, TICK_SHIFT %0d",
             current_now, rounds, tick_shift);
    read_register(ADDR_LATE, late_before);
    strict_idle = 1;
    for (int round = 0; round < rounds; round++) begin
      wait_now(current_now + 1);
      items.delete();
      due.delete();
      count = $urandom_range(3, 7);
      gap = $urandom_range(9, 15);

      // Place the short copies and the last one
      first_tick = (current_now >> tick_shift) + 8;
      tick = first_tick;
      for (int i = 0; i < count; i++) begin
        tick += $urandom_range(1, 2);
        due.push_back(tick);
      end
      last_tick = tick + gap;

      // Size the long copy so that the last short copy leaves a few cycles before or after the last copy is due
      cells = ((last_tick - first_tick) << tick_shift) + $urandom_range(0, 12) - 8 - count + 1;
      if (cells < 1 || cells > 256) begin
        continue;
      end

      // Move the round on by whole groups until every packet can arrive in time
      while ((first_tick << tick_shift) < current_now + cells + 60) begin
        first_tick += 8;
        last_tick += 8;
        foreach (due[i]) begin
          due[i] += 8;
        end
      end

      // Queue the copies
      items.push_back(packet(cells, 64, 1, RELEASE_ABSOLUTE, first_tick << tick_shift));
      send(items[$]);
      foreach (due[i]) begin
        items.push_back(packet(1, 64, 1, RELEASE_ABSOLUTE, due[i] << tick_shift));
        send(items[$]);
      end
      due.push_front(first_tick);
      due.push_back(last_tick);
      items.push_back(packet(1, 64, 1, RELEASE_ABSOLUTE, last_tick << tick_shift));
      send(items[$]);
      wait_now(first_tick << tick_shift);
      drain(4000, 100);

      // Check that every copy left at its release or right behind the copy before it
      expected = 0;
      foreach (items[i]) begin
        if (expected < (due[i] << tick_shift) + SPEC_RELEASE_LATENCY) begin
          expected = (due[i] << tick_shift) + SPEC_RELEASE_LATENCY;
        end
        if (items[i].copy_start_now != expected) begin
          missed++;
          fail($sformatf("round %0d: copy %0d of %0d due at %0d in slot %0d left at %0d, not at %0d",
                         round, i, count + 2, due[i] << tick_shift, due[i] % 256,
                         items[i].copy_start_now, expected));
        end
        expected += items[i].cells;
      end
      $display("[%0d] release: round %0d, long copy of %0d cells, %0d short copies, last slot %0d, %0d slots on, left at %0d",
               current_now, round, cells, count, last_tick % 256, gap, items[$].copy_start_now);
    end
    strict_idle = 0;
    read_register(ADDR_LATE, late_after);
    if (late_after != late_before) begin
      fail($sformatf("LATE rose by %0d for copies appended ahead of their release", late_after - late_before));
    end
    $display("[%0d] release: %0d rounds of short copies, %0d copies off their cycle", current_now,
             rounds, missed);
  endtask

  // Offer a late packet behind far ones in the last cycles before a copy falls due
  // A one-cell packet P is due 200 cycles on. One or two far one-cell packets, then a one-cell
  // packet L whose release has passed, arrive one a cycle, L 14 to 18 cycles before P is due.
  // L may leave first, but the egress must not idle while P is due: P leaves L cycles after its
  // release, or a cycle later right behind L. Only the L packets count in LATE. The far packets
  // share a release after the last round, so they come back after the rounds.
  task automatic late_behind_far_at_due();
    longint due;
    longint far_release;
    logic [31:0] late_before;
    logic [31:0] late_after;
    int rounds;
    tpb_packet first;
    tpb_packet late;
    tpb_packet far_items[$];
    $display("[%0d] release: a late packet behind far ones just before a copy is due, TICK_SHIFT %0d",
             current_now, tick_shift);
    read_register(ADDR_LATE, late_before);
    far_release = ((((current_now + 10 * 230) >> tick_shift) + 256 + 8) << tick_shift);
    strict_idle = 1;
    for (int far_count = 1; far_count <= 2; far_count++) begin
      for (int ahead = 14; ahead <= 18; ahead++) begin
        wait_now(current_now + 1);
        due = (((current_now + 200) >> tick_shift) + 1) << tick_shift;
        first = packet(1, 64, 1, RELEASE_ABSOLUTE, due);
        send(first);

        // Send the far packets and L on consecutive cycles, L at the chosen distance before P is due
        wait_now(due - ahead - far_count - 1);
        for (int i = 0; i < far_count; i++) begin
          far_items.push_back(packet(1, 64, 1, RELEASE_ABSOLUTE, far_release));
          send(far_items[$]);
        end
        late = packet(1, 64, 1, RELEASE_DELAY, -20);
        send(late);
        while ((first.copy_start_now < 0 || late.copy_start_now < 0) && current_now < due + 100) begin
          cycles(1);
        end
        rounds++;

        // Check that P left on time, or right behind L when L left at P's time
        if (late.start_now != due - ahead) begin
          fail($sformatf("late packet %0d accepted at %0d, %0d cycles before the copy due at %0d, not %0d",
                         late.id, late.start_now, due - late.start_now, due, ahead));
        end
        if (late.copy_start_now >= 0 && late.copy_start_now < first.copy_start_now) begin
          if (late.copy_start_now > due + SPEC_RELEASE_LATENCY
              || first.copy_start_now != ((late.copy_start_now < due + SPEC_RELEASE_LATENCY)
                                          ? due + SPEC_RELEASE_LATENCY : late.copy_start_now + 1)) begin
            fail($sformatf("copy due at %0d left at %0d behind late packet %0d at %0d, not at %0d or right behind it",
                           due, first.copy_start_now, late.id, late.copy_start_now,
                           due + SPEC_RELEASE_LATENCY));
          end
        end else if (first.copy_start_now != due + SPEC_RELEASE_LATENCY) begin
          fail($sformatf("copy due at %0d left at %0d, ahead of late packet %0d at %0d, not at %0d",
                         due, first.copy_start_now, late.id, late.copy_start_now,
                         due + SPEC_RELEASE_LATENCY));
        end
        $display("[%0d] release: %0d far, late packet %0d cycles ahead of the due cycle %0d, copy due left at %0d, late copy at %0d",
                 current_now, far_count, ahead, due, first.copy_start_now, late.copy_start_now);
      end
    end

    // Let the far packets come back and leave
    wait_now(far_release);
    drain(4000, 100);
    strict_idle = 0;
    foreach (far_items[i]) begin
      if (far_items[i].copy_start_now < 0) begin
        fail($sformatf("far packet %0d due at %0d never left", far_items[i].id, far_release));
      end
    end
    read_register(ADDR_LATE, late_after);
    if (late_after - late_before != 32'(rounds)) begin
      fail($sformatf("LATE rose by %0d over %0d late packets", late_after - late_before, rounds));
    end
  endtask

  // Leave the first slots of a group empty behind a busy end of the group before it
  // One-cell copies fall due one a slot for 16 slots, so the slot in service trails the tick by
  // a slot. The last two slots before the empty run hold two or three copies each, which lets the
  // tick run a few slots ahead. The run of empty slots starts at offset tail + 1 of its group and
  // ends at offset first of the next group, where one-cell copies go on one a slot. The lookahead
  // must step past the next group's empty first slots, so that no close lands on them while a copy
  // is due, and the egress must send every copy back to back.
  task automatic copies_past_group_start();
    longint base;
    longint due;
    longint last_due;
    int rounds;
    tpb_packet resumed;
    tpb_packet ending;
    $display("[%0d] release: copies past the empty first slots of a group, TICK_SHIFT %0d",
             current_now, tick_shift);
    strict_idle = 1;
    for (int tail = 3; tail <= 6; tail++) begin
      for (int first = 1; first <= 4; first++) begin
        for (int extra = 1; extra <= 3; extra++) begin
          wait_now(current_now + 1);
          base = (((current_now >> tick_shift) + 110) | 7) + 1;

          // Queue the run-in, the busy end of the group and the copies after the gap
          wait_now((base - 16 - 70) << tick_shift);
          for (longint slot = base - 16; slot <= base + tail; slot++) begin
            int count;
            count = (slot >= base + tail - 1) ? extra + 1 : 1;
            if (slot == base + tail) begin
              count--;
            end
            for (int i = 0; i < count; i++) begin
              send(packet(1, 64, 1, RELEASE_ABSOLUTE, slot << tick_shift));
            end
          end
          ending = packet(1, 64, 1, RELEASE_ABSOLUTE, (base + tail) << tick_shift);
          send(ending);
          resumed = packet(1, 64, 1, RELEASE_ABSOLUTE, (base + 8 + first) << tick_shift);
          send(resumed);
          for (longint slot = base + 9 + first; slot < base + 16 + first; slot++) begin
            send(packet(1, 64, 1, RELEASE_ABSOLUTE, slot << tick_shift));
          end
          wait_now((base + 16 + first) << tick_shift);
          drain(4000, 100);
          rounds++;

          // Check that the first copy after the gap left on time or right behind the busy end
          due = (base + 8 + first) << tick_shift;
          last_due = due + SPEC_RELEASE_LATENCY;
          if (ending.copy_start_now + 1 > last_due) begin
            last_due = ending.copy_start_now + 1;
          end
          if (resumed.copy_start_now != last_due) begin
            fail($sformatf("copy due at %0d in slot %0d left at %0d, not at %0d, %0d slots after a busy slot at offset %0d",
                           due, (base + 8 + first) % 256, resumed.copy_start_now, last_due,
                           8 + first - tail, tail));
          end
          $display("[%0d] release: busy end at offset %0d with %0d copies, gap to offset %0d of the next group, copy after it left at %0d",
                   current_now, tail, extra + 1, first, resumed.copy_start_now);
        end
      end
    end
    strict_idle = 0;
    $display("[%0d] release: %0d rounds past the empty first slots of a group", current_now, rounds);
  endtask

  // Mix late and far packets into near traffic that falls due in most slots
  // Packets of one or two cells arrive at about 0.7 a cycle with delays of 24 to 150 cycles, one
  // in six already released and one in twelve far. At TICK_SHIFT 0 copies then fall due in most
  // slots, the slot in service trails the tick while late copies join it, and the far packets
  // come back among them. The egress must not idle while a copy appended in time is due.
  task automatic mixed_late_and_far(int count);
    int choice;
    tpb_packet item;
    $display("[%0d] release: late and far packets among near ones, TICK_SHIFT %0d", current_now,
             tick_shift);
    strict_idle = 1;
    for (int i = 0; i < count; i++) begin
      choice = $urandom_range(11);
      if (choice < 2) begin
        item = packet(1, random_bytes(), 1, RELEASE_DELAY, -$urandom_range(1, 40));
      end else if (choice == 2) begin
        item = packet($urandom_range(1, 2), random_bytes(), 1, RELEASE_DELAY,
                      $urandom_range(260, 330) << tick_shift);
      end else begin
        item = packet($urandom_range(1, 2), random_bytes(), 1, RELEASE_DELAY, $urandom_range(24, 150));
      end
      item.idle_before = $urandom_range(0, 1);
      send(item);
    end
    while (source.busy()) begin
      cycles(1);
    end
    wait_now(current_now + (340 << tick_shift));
    drain(20000, 400);
    strict_idle = 0;
    $display("[%0d] release: mixed traffic drained", current_now);
  endtask

  // Offer a copy due ahead of a stream of late appends
  // Each round sends 30 one-cell packets already 20 cycles late, one every other cycle, so that
  // appends to the slot in service never stop, then a one-cell packet released 120 cycles on.
  // The late copies may go first, but once the later copy is due the egress must not idle, and
  // only the late packets count in LATE. The counts assume TICK_SHIFT 2.
  task automatic late_stream_before_due(int rounds);
    tpb_packet item;
    tpb_packet ahead[$];
    logic [31:0] late_before;
    logic [31:0] late_after;
    int on_time;
    int behind_late;
    $display("[%0d] release: copies due behind a stream of late appends", current_now);
    read_register(ADDR_LATE, late_before);
    strict_idle = 1;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 30; i++) begin
        item = packet(1, 64, 1, RELEASE_DELAY, -20);
        item.idle_before = 1;
        send(item);
      end
      item = packet(1, 64, 1, RELEASE_DELAY, 120);
      item.idle_before = 1;
      send(item);
      ahead.push_back(item);
    end
    drain(20000, 200);
    strict_idle = 0;

    // Count the copies that left at their latency
    foreach (ahead[i]) begin
      if (ahead[i].copy_start_now == (tick_of(ahead[i].release_time, tick_shift) << tick_shift)
                                     + SPEC_RELEASE_LATENCY) begin
        on_time++;
      end else begin
        behind_late++;
      end
    end
    $display("[%0d] release: %0d of %0d copies due ahead left at L, %0d behind late copies",
             current_now, on_time, ahead.size(), behind_late);
    read_register(ADDR_LATE, late_after);
    if (late_after - late_before != 32'(30 * rounds)) begin
      fail($sformatf("LATE rose by %0d over %0d late packets", late_after - late_before,
                     30 * rounds));
    end
  endtask

  // Offer copies due ahead of late packets mixed with far ones
  // Every third packet of a round is 5 cycles late and the others go to external memory, spaced
  // so that the far lists keep up. The packet that ends each round is due 300 to 340 cycles on.
  // The counts assume TICK_SHIFT 3.
  task automatic late_among_far(int rounds);
    tpb_packet item;
    longint last_far;
    $display("[%0d] release: copies due behind late and far packets", current_now);
    strict_idle = 1;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 12; i++) begin
        item = packet(1, 64, 1, RELEASE_DELAY, (i % 3 == 2) ? -5 : $urandom_range(1800, 1900));
        item.idle_before = $urandom_range(0, 12);
        send(item);
      end
      item = packet(1, 64, 1, RELEASE_DELAY, $urandom_range(300, 340));
      send(item);
    end
    drain(20000, 400);
    strict_idle = 0;
    last_far = current_now + 1900;
    wait_now(last_far);
    drain(20000, 400);
  endtask

  // Drain a backlog of sparse slots once the egress is let go
  // Forty packets of up to cells_max cells and copies_max copies fall due one to three slots
  // apart from 60 cycles on, so the last ones arrive late. The egress is held for 150 ticks from
  // the first release while the other packets arrive, and it must then send a beat in every
  // cycle until no copy is due. The counts assume TICK_SHIFT 0.
  task automatic backlog_catch_up(int cells_max, int copies_max, int others);
    longint release_time;
    tpb_packet item;
    $display("[%0d] release: catch-up after a backlog of sparse slots, up to %0d cells and %0d copies",
             current_now, cells_max, copies_max);
    wait_now(current_now + 1);
    release_time = current_now + 60;
    for (int i = 0; i < 40; i++) begin
      send(packet($urandom_range(1, cells_max), random_bytes(), $urandom_range(1, copies_max),
                  RELEASE_ABSOLUTE, release_time));
      release_time += $urandom_range(1, 3);
    end
    wait_now(current_now + 59);
    egress_exempt = 1;
    sink.paused = 1;
    for (int i = 0; i < others; i++) begin
      item = packet($urandom_range(1, 6), random_bytes(), 1, RELEASE_DELAY, $urandom_range(100, 180));
      item.idle_before = $urandom_range(0, 8);
      send(item);
    end
    cycles(150);
    sink.paused = 0;
    egress_exempt = 0;
    strict_idle = 1;
    drain(20000, 0);
    strict_idle = 0;
    $display("[%0d] release: backlog drained", current_now);
    drain(20000, 600);
  endtask

  // Drain a backlog of one-cell copies spread over long gaps
  // One-cell packets of one copy fall due from 24 cycles on, every other one 9 or more slots
  // after the last and the others one or two slots after it, so the walk crosses one or more
  // groups of eight slots between most copies. The egress is held until the last is due, and it
  // must then send a beat in every cycle until no copy is due. Every span stays within 128 ticks,
  // so that no packet goes far. The counts assume TICK_SHIFT 0.
  task automatic spread_catch_up(int rounds);
    longint release_time;
    longint first_release;
    int count;
    int long_gap;
    $display("[%0d] release: catch-up over one-cell copies 9 or more slots apart", current_now);
    for (int round = 0; round < rounds; round++) begin
      wait_now(current_now + 1);
      long_gap = (round % 2 == 0) ? 11 : 19;
      count = (round % 2 == 0) ? 16 : 10;

      // Queue the copies, the long gaps first in odd rounds
      first_release = current_now + 24;
      release_time = first_release;
      for (int i = 0; i < count; i++) begin
        send(packet(1, random_bytes(), 1, RELEASE_ABSOLUTE, release_time));
        if ((i + round) % 2 == 0) begin
          release_time += $urandom_range(9, long_gap);
        end else begin
          release_time += $urandom_range(1, 2);
        end
      end

      // Hold the egress from the first release until every copy is due
      wait_now(first_release - 1);
      egress_exempt = 1;
      sink.paused = 1;
      wait_now(release_time + 8);
      sink.paused = 0;
      egress_exempt = 0;
      strict_idle = 1;
      drain(20000, 0);
      strict_idle = 0;
      $display("[%0d] release: spread round %0d drained, %0d copies over %0d ticks", current_now,
               round, count, release_time - first_release);
    end
    drain(20000, 600);
  endtask

  // Drain a backlog of sparse slots while later copies wait to issue
  // Packets of 1 to cells_max cells fall due 1 to gap_max slots apart from 24 cycles on, and the
  // egress is held until the last is due. Packets of fifteen copies released 100 cycles after
  // the let-go arrive just before it, so the enqueue unit issues a copy in most cycles of the
  // catch-up. Their slots lie past every slot that the catch-up crosses, so they must not hold a
  // crossing back, and the egress must send a beat in every cycle until no copy is due. The
  // counts assume TICK_SHIFT 0.
  task automatic sparse_catch_up(int rounds, int cells_max, int gap_max);
    longint release_time;
    longint first_release;
    longint let_go;
    int count;
    $display("[%0d] release: catch-up over slots up to %0d apart while copies issue", current_now,
             gap_max);
    for (int round = 0; round < rounds; round++) begin
      wait_now(current_now + 1 + round % 7);
      count = 12 + round % 5;

      // Queue the sparse copies
      first_release = current_now + 24;
      release_time = first_release;
      for (int i = 0; i < count; i++) begin
        send(packet($urandom_range(1, cells_max), random_bytes(), 1, RELEASE_ABSOLUTE,
                    release_time));
        release_time += $urandom_range(1, gap_max);
      end
      let_go = release_time + 8;

      // Hold the egress from the first release until every copy is due
      wait_now(first_release - 1);
      egress_exempt = 1;
      sink.paused = 1;

      // Offer copies to issue through the catch-up
      wait_now(let_go - 14);
      for (int i = 0; i < 4; i++) begin
        send(packet(1, random_bytes(), 15, RELEASE_ABSOLUTE, let_go + 100 + 8 * i));
      end
      wait_now(let_go);
      sink.paused = 0;
      egress_exempt = 0;
      strict_idle = 1;
      drain(20000, 0);
      strict_idle = 0;
      $display("[%0d] release: sparse round %0d drained, %0d copies over %0d ticks", current_now,
               round, count, release_time - first_release);

      // Let the issued copies leave before the next round
      drain(20000, 140);
    end
  endtask

  // Step onto a due slot in the cycle before the close that jumps to it
  // A busy slot of 16 one-cell copies paces the egress with its walk, a later slot holds a pair
  // of copies, and one copy lies step + 1 slots past the pair. The pair moves by a slot a round,
  // so that in one round the live tick reaches the last copy's slot just as the pair's walk
  // ends. The close onto the pair cannot lead there, so the lookahead must step over the empty
  // slots in the pair's first walk cycle and offer the jump at once. The egress must send the
  // copies back to back, so the last one leaves right behind the pair or at its own release.
  // The counts assume TICK_SHIFT 0.
  task automatic step_onto_due_slot();
    localparam int BUSY = 16;
    longint busy_tick;
    longint pair_tick;
    longint last_tick;
    longint expected;
    int rounds;
    tpb_packet pair_second;
    tpb_packet last;
    $display("[%0d] release: a step of 1 to 8 slots onto a due slot before the close", current_now);
    strict_idle = 1;
    for (int step = 1; step <= 8; step++) begin
      for (int offset = -3; offset <= 5; offset++) begin
        wait_now(current_now + 1);
        busy_tick = (current_now >> tick_shift) + 60;
        pair_tick = busy_tick + BUSY - step + offset;
        last_tick = pair_tick + step + 1;

        // Queue the busy slot, the pair and the last copy
        for (int i = 0; i < BUSY; i++) begin
          send(packet(1, 64, 1, RELEASE_ABSOLUTE, busy_tick << tick_shift));
        end
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, pair_tick << tick_shift));
        pair_second = packet(1, 64, 1, RELEASE_ABSOLUTE, pair_tick << tick_shift);
        send(pair_second);
        last = packet(1, 64, 1, RELEASE_ABSOLUTE, last_tick << tick_shift);
        send(last);
        wait_now(last_tick << tick_shift);
        drain(4000, 100);
        rounds++;

        // Check that the last copy left at its release or right behind the pair
        expected = (last_tick << tick_shift) + SPEC_RELEASE_LATENCY;
        if (pair_second.copy_start_now + 1 > expected) begin
          expected = pair_second.copy_start_now + 1;
        end
        if (last.copy_start_now != expected) begin
          fail($sformatf("copy due at %0d, %0d slots past a pair that left at %0d, left at %0d, not at %0d",
                         last_tick << tick_shift, step + 1, pair_second.copy_start_now,
                         last.copy_start_now, expected));
        end
      end
    end
    strict_idle = 0;
    $display("[%0d] release: %0d rounds of steps onto a due slot", current_now, rounds);
  endtask

  // Lead the close of a held slot into group 9 while copies wait to issue into group 10
  // On a lap of 256 one-cycle ticks, twelve one-cell copies fall due in slot 62, one in slot 63 and
  // one in slot 75, the fourth slot of group 9. The egress is held from slot 62 until 68 to 72
  // cycles into the lap, so that slot 62 closes once slot 75 is due, and two packets of fifteen
  // copies for slot 87 in group 10 issue through that close. Group 9 stops the scan of the group
  // summaries before the issue's group, so the close must lead past the empty group 8 to slot 75,
  // and the egress must send a beat in every cycle until no copy is due.
  task automatic lead_past_waiting_issue();
    int offsets[3] = '{68, 70, 72};
    longint base;
    longint let_go;
    set_timing(0, 0);
    $display("[%0d] release: lead into group 9 while copies wait to issue into group 10", current_now);
    foreach (offsets[round]) begin
      wait_now(current_now + 1);
      base = ((current_now + 200) / 256 + 1) * 256;
      let_go = base + offsets[round];

      // Queue the held slot, the slot after it and the copy in group 9
      wait_now(base + 2);
      for (int i = 0; i < 12; i++) begin
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 62));
      end
      send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 63));
      send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 75));

      // Offer the copies for group 10 so that they issue through the close of slot 62
      wait_now(let_go - 27);
      send(packet(1, 64, 15, RELEASE_ABSOLUTE, base + 87));
      send(packet(1, 64, 15, RELEASE_ABSOLUTE, base + 87));

      // Hold the egress from slot 62 until the let-go
      wait_now(base + 61);
      egress_exempt = 1;
      sink.paused = 1;
      wait_now(let_go);
      sink.paused = 0;
      egress_exempt = 0;
      strict_idle = 1;
      drain(4000, 0);
      strict_idle = 0;
      $display("[%0d] release: lead round %0d drained, let go %0d cycles into the lap", current_now,
               round, offsets[round]);
      drain(4000, 300);
    end
  endtask

  // Chain the close within group 9 while copies wait to issue into group 10
  // As in the lead phase, twelve one-cell copies fall due in slot 62 and one in slot 63 of a lap
  // of one-cycle ticks, and two packets of fifteen copies for slot 87 issue through the close of
  // slot 62. The copy in group 9 lies in slot 76 to 79, and the egress is let go 61 to 68 cycles
  // into the lap, so that the close onto group 9's empty first slot must chain to that copy
  // within its group. The egress must send a beat in every cycle until no copy is due.
  task automatic chain_past_waiting_issue();
    longint base;
    longint let_go;
    int rounds;
    set_timing(0, 0);
    $display("[%0d] release: chain within group 9 while copies wait to issue into group 10", current_now);
    for (int slot = 76; slot <= 79; slot++) begin
      for (int offset = 61; offset <= 68; offset++) begin
        wait_now(current_now + 1);
        base = ((current_now + 200) / 256 + 1) * 256;
        let_go = base + offset;

        // Queue the held slot, the slot after it and the copy in group 9
        wait_now(base + 2);
        for (int i = 0; i < 12; i++) begin
          send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 62));
        end
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 63));
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + slot));

        // Offer the copies for group 10 so that they issue through the close of slot 62
        wait_now(let_go - 27);
        send(packet(1, 64, 15, RELEASE_ABSOLUTE, base + 87));
        send(packet(1, 64, 15, RELEASE_ABSOLUTE, base + 87));

        // Hold the egress from slot 62 until the let-go
        wait_now(base + 61);
        egress_exempt = 1;
        sink.paused = 1;
        wait_now(let_go);
        sink.paused = 0;
        egress_exempt = 0;
        strict_idle = 1;
        drain(4000, 0);
        strict_idle = 0;
        drain(4000, 300);
        rounds++;
      end
    end
    $display("[%0d] release: %0d rounds of a chain within group 9", current_now, rounds);
  endtask

  // Chain into the group of copies waiting to issue, short of their slot
  // The egress is held from slot 62 of a lap of one-cycle ticks, and one-cell copies fall due in
  // every other slot from 63 to 99, two in slot 101 and one each in slots 102, 104 and 106, so the
  // slot in service catches up to a slot or two behind the tick. Three packets of fifteen copies
  // for slot 111 wait to issue while the close onto slot 102 chains to slot 104, into their group
  // but short of their slot. The egress must send a beat in every cycle until no copy is due.
  task automatic chain_short_of_waiting_issue();
    longint base;
    longint let_go;
    int rounds;
    set_timing(0, 0);
    $display("[%0d] release: chain into group 13 while copies wait to issue into its slot 111", current_now);
    for (int offset = 61; offset <= 65; offset += 2) begin
      for (int lead = 24; lead <= 40; lead += 8) begin
        wait_now(current_now + 1);
        base = ((current_now + 200) / 256 + 1) * 256;
        let_go = base + offset;

        // Queue the held slot and the copies that the catch-up crosses
        wait_now(base + 2);
        for (int i = 0; i < 12; i++) begin
          send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 62));
        end
        for (int slot = 63; slot < 100; slot += 2) begin
          send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + slot));
        end
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 101));
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 101));
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 102));
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 104));
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 106));

        // Hold the egress from slot 62 until the let-go
        wait_now(base + 61);
        egress_exempt = 1;
        sink.paused = 1;
        wait_now(let_go);
        sink.paused = 0;
        egress_exempt = 0;
        strict_idle = 1;

        // Offer the copies for slot 111 so that they issue through the close of slot 101
        wait_now(base + 111 - lead);
        for (int i = 0; i < 3; i++) begin
          send(packet(1, 64, 15, RELEASE_ABSOLUTE, base + 111));
        end
        drain(4000, 0);
        strict_idle = 0;
        drain(4000, 300);
        rounds++;
      end
    end
    $display("[%0d] release: %0d rounds of a chain short of copies waiting to issue", current_now, rounds);
  endtask

  // Lead the close of a held slot into group 9, short of copies waiting to issue into that group
  // Twelve one-cell copies fall due in slot 62 of a lap of one-cycle ticks, one in slot 63 and one
  // in slot 72, 73 or 74 of group 9. The egress is held from slot 62 until 62 to 66 cycles into the
  // lap, so that slot 62 closes once group 9's copy is due, and two packets of fifteen copies for
  // slot 79 issue through that close. The close onto slot 63 must lead past the empty group 8 into
  // group 9, short of their slot, and the egress must send a beat in every cycle until no copy is
  // due.
  task automatic lead_short_of_waiting_issue();
    longint base;
    longint let_go;
    int rounds;
    set_timing(0, 0);
    $display("[%0d] release: lead into group 9 while copies wait to issue into its slot 79", current_now);
    for (int slot = 72; slot <= 74; slot++) begin
      for (int offset = 62; offset <= 66; offset += 2) begin
        wait_now(current_now + 1);
        base = ((current_now + 200) / 256 + 1) * 256;
        let_go = base + offset;

        // Queue the held slot, the slot after it and the copy in group 9
        wait_now(base + 2);
        for (int i = 0; i < 12; i++) begin
          send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 62));
        end
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + 63));
        send(packet(1, 64, 1, RELEASE_ABSOLUTE, base + slot));

        // Offer the copies for slot 79 so that they issue through the close of slot 62
        wait_now(let_go - 27);
        send(packet(1, 64, 15, RELEASE_ABSOLUTE, base + 79));
        send(packet(1, 64, 15, RELEASE_ABSOLUTE, base + 79));

        // Hold the egress from slot 62 until the let-go
        wait_now(base + 61);
        egress_exempt = 1;
        sink.paused = 1;
        wait_now(let_go);
        sink.paused = 0;
        egress_exempt = 0;
        strict_idle = 1;
        drain(4000, 0);
        strict_idle = 0;
        drain(4000, 300);
        rounds++;
      end
    end
    $display("[%0d] release: %0d rounds of a lead short of copies waiting to issue", current_now, rounds);
  endtask

  // Check that every copy of a round left within the backlog ahead of it
  // A copy is ready at its due cycle, once its packet can be appended and once the egress is let
  // go. From then on it may wait only for the cells of copies that leave before it, so a copy
  // that misses its slot and waits a lap of 256 ticks fails here.
  function automatic int judge_backlog_waits(tpb_packet items[$], longint let_go, int slack,
                                             string where);
    longint ready;
    longint due;
    longint ahead;
    longint excess;
    int worst;
    string note;
    foreach (items[i]) begin
      if (items[i].copy_starts.size() != items[i].copies) begin
        fail($sformatf("%s: packet %0d sent %0d of %0d copies", where, items[i].id,
                       items[i].copy_starts.size(), items[i].copies));
        continue;
      end
      for (int c = 0; c < items[i].copies; c++) begin
        due = (tick_of(items[i].release_time, tick_shift) + c * dup_gap) << tick_shift;
        ready = due + SPEC_RELEASE_LATENCY;
        if (items[i].done_now + SPEC_APPEND_CYCLES + SPEC_RELEASE_LATENCY > ready) begin
          ready = items[i].done_now + SPEC_APPEND_CYCLES + SPEC_RELEASE_LATENCY;
        end
        if (let_go > ready) begin
          ready = let_go;
        end

        // Count the cells that left ahead of this copy
        ahead = 0;
        foreach (items[j]) begin
          foreach (items[j].copy_starts[k]) begin
            if (items[j].copy_starts[k] < items[i].copy_starts[c]) begin
              ahead += items[j].cells;
            end
          end
        end
        excess = items[i].copy_starts[c] - ready - ahead;
        if (excess > worst) begin
          worst = int'(excess);
        end
        if (excess > slack) begin
          note = "";
          if (items[i].copy_starts[c] - due >= (256 << tick_shift) - 64) begin
            note = ", about a lap late";
          end
          fail($sformatf("%s: packet %0d copy %0d due at %0d left at %0d, %0d cycles after it was ready at %0d with %0d cells ahead%s",
                         where, items[i].id, c, due, items[i].copy_starts[c],
                         items[i].copy_starts[c] - ready, ready, ahead, note));
        end
        if (c > 0 && items[i].copy_starts[c] <= items[i].copy_starts[c - 1]) begin
          fail($sformatf("%s: packet %0d copy %0d left before copy %0d", where, items[i].id, c, c - 1));
        end
      end
    end
    return worst;
  endfunction

  // Append late copies into slots that the catch-up after a backlog crosses
  // A backlog holds the slot in service while the egress is held, and one-cell copies fall due
  // in every gap-th slot after it until the egress is let go. Once the backlog has left, the
  // closes cross one gap a cycle by a chain, a long step or a lead. Late packets, already
  // released, arrive one a cycle as well, each into the gap a few gaps past the last one, and the
  // offset of their first beat moves their lookups and writes across the closes. With DUP_GAP 2
  // each late packet has three copies two slots apart. Every copy must leave within the cells
  // ahead of it, and none a lap late. The counts assume TICK_SHIFT 0 or 2, and every slot stays
  // within 128 ticks, so that none goes far.
  task automatic late_into_crossing(int rounds);
    int gaps[13] = '{2, 3, 4, 5, 6, 7, 8, 9, 11, 14, 17, 20, 25};
    int gap;
    int backlog;
    int filled;
    int offset;
    int ahead;
    int copies;
    int worst;
    int round_worst;
    longint release_time;
    longint first_tick;
    longint let_go;
    longint send_at;
    longint late_tick;
    tpb_packet item;
    tpb_packet items[$];
    copies = (dup_gap == 0) ? 1 : 3;
    $display("[%0d] %s: late copies into the slots crossed after a backlog, TICK_SHIFT %0d, DUP_GAP %0d",
             current_now, test_name, tick_shift, dup_gap);
    for (int round = 0; round < rounds; round++) begin
      wait_now(current_now + 1);
      items.delete();
      gap = gaps[round % 13];
      backlog = 4 + 12 * (round % 4);
      filled = (108 / gap < 24) ? 108 / gap : 24;
      ahead = (round / 13) % 4;
      offset = backlog + ahead + (round * 3) % 9 - 3;

      // Queue the backlog of one release and the copies in every gap-th slot after it
      release_time = current_now + 40 + backlog;
      first_tick = tick_of(32'(release_time), tick_shift);
      for (int cells = 0; cells < backlog; cells += 8) begin
        item = packet((backlog - cells < 8) ? backlog - cells : 8, 64, 1, RELEASE_ABSOLUTE, release_time);
        items.push_back(item);
        send(item);
      end
      for (int k = 0; k < filled; k++) begin
        item = packet(1, 64, 1, RELEASE_ABSOLUTE, (first_tick + 1 + k * gap) << tick_shift);
        items.push_back(item);
        send(item);
      end
      let_go = ((first_tick + 1 + (filled - 1) * gap) << tick_shift) + 8;

      // Hold the egress from the backlog's release until every filled slot is due
      wait_now(release_time - 1);
      egress_exempt = 1;
      sink.paused = 1;
      send_at = let_go - 12 + offset;
      wait_now((send_at < let_go) ? send_at : let_go);
      if (send_at >= let_go) begin
        sink.paused = 0;
        egress_exempt = 0;
        wait_now(send_at);
      end

      // Offer a late packet a cycle, each inside a gap a few gaps past the last one offered
      for (int j = 0; j + ahead < filled - 1; j++) begin
        late_tick = first_tick + 1 + (j + ahead) * gap + 1 + (round + j) % ((gap > 2) ? gap - 1 : 1);
        item = packet(1, 64, copies, RELEASE_ABSOLUTE, late_tick << tick_shift);
        items.push_back(item);
        send(item);
      end
      wait_now(let_go);
      sink.paused = 0;
      egress_exempt = 0;
      drain(20000, 100);
      round_worst = judge_backlog_waits(items, let_go, 16, "late into crossing");
      worst = (round_worst > worst) ? round_worst : worst;
      $display("[%0d] %s: round %0d, gap %0d, backlog %0d, %0d filled slots, offset %0d, longest extra wait %0d cycles",
               current_now, test_name, round, gap, backlog, filled, offset, round_worst);
    end
    $display("[%0d] %s: late copies into crossed slots, longest extra wait %0d cycles", current_now,
             test_name, worst);
  endtask

  // Late copies into crossed slots at TICK_SHIFT 0 and 2, one copy and three
  task automatic late_crossing_phases();
    set_timing(0, 0);
    late_into_crossing(52);
    set_timing(0, 2);
    late_into_crossing(26);
    set_timing(2, 0);
    late_into_crossing(26);
    set_timing(2, 2);
    late_into_crossing(26);
  endtask

  // Release latency with an idle egress
  task automatic run_release();
    hold_finish = 1;
    $display("[%0d] release: single packets at TICK_SHIFT 2", current_now);
    single_releases(24, 120);
    single_releases(8, 470);
    set_timing(3, 0);
    single_releases(12, 140);
    set_timing(0, 0);
    single_releases(12, 100);
    set_timing(1, 0);
    single_releases(12, 110);

    // Print the figures before the order cases, which can still fail
    if (reference.uncontended == 0) begin
      fail("no release met an idle egress");
    end else begin
      $display("[%0d] release: %0d uncontended releases, latency %0d to %0d", current_now,
               reference.uncontended, reference.latency_min, reference.latency_max);
      $display("FIGURE release_cycles %0d", reference.latency_max);
      $display("FIGURE release_jitter_cycles %0d", reference.latency_max - reference.latency_min);
    end
    release_finish();

    $display("[%0d] release: reversed order in one tick at TICK_SHIFT 1", current_now);
    reversed_pairs(3);
    short_copies_into_tick_group();
    short_copies_past_empty_group();
    random_short_copies(56);
    late_behind_far_at_due();
    set_timing(3, 0);
    $display("[%0d] release: reversed order in one tick at TICK_SHIFT 3", current_now);
    reversed_pairs(6);
    near_releases(3);
    short_copies_into_tick_group();
    random_short_copies(56);
    late_behind_far_at_due();
    set_timing(0, 0);
    reversed_pairs(2);
    slots_after_backlog();
    short_copies_into_tick_group();
    random_short_copies(56);
    late_behind_far_at_due();
    backlog_catch_up(6, 2, 20);
    backlog_catch_up(1, 1, 0);
    spread_catch_up(8);
    lead_past_waiting_issue();
    chain_past_waiting_issue();
    chain_short_of_waiting_issue();
    lead_short_of_waiting_issue();
    sparse_catch_up(12, 2, 16);
    step_onto_due_slot();
    set_timing(2, 0);
    short_copies_into_tick_group();
    random_short_copies(56);
    late_behind_far_at_due();
    late_stream_before_due(40);
    set_timing(3, 1);
    late_among_far(20);
    if (reference.latency_misses != 0) begin
      fail($sformatf("%0d of %0d uncontended releases missed L = %0d, latency %0d to %0d",
                     reference.latency_misses, reference.uncontended, reference.latency,
                     reference.latency_min, reference.latency_max));
    end

    set_timing(0, 0);
    late_behind_backlog(8);
    catch_up_beside_late_stream();
    copies_past_group_start();
    mixed_late_and_far(1500);
  endtask

  // Copy counts 1, 2 and 15 at several gaps
  task automatic run_copies();
    int counts[6] = '{1, 2, 15, 2, 1, 15};
    int gaps[4] = '{0, 1, 4, 2};
    tpb_packet item;
    foreach (gaps[g]) begin
      set_timing(1, gaps[g]);
      $display("[%0d] copies: DUP_GAP %0d", current_now, gaps[g]);
      for (int i = 0; i < 12; i++) begin
        item = packet($urandom_range(1, 9), random_bytes(), counts[i % 6], RELEASE_DELAY,
                      $urandom_range(150, 240));
        item.idle_before = $urandom_range(0, 12);
        send(item);
      end
      item = packet($urandom_range(2, 9), random_bytes(), 15, RELEASE_DELAY, 640);
      send(item);
      item = packet(1, random_bytes(), 2, RELEASE_DELAY, 700);
      send(item);
      drain();
    end
    copies_behind_burst(0, 1, 40, 16);
    copies_behind_burst(0, 4, 40, 16);
    copies_behind_burst(2, 3, 40, 16);
    copies_behind_burst(1, 2, 16, 8);
    copies_behind_burst(0, 1, 40, 16, 15);
    copies_behind_burst(0, 1, 40, 30, 15, 500);
    copies_behind_burst(2, 3, 16, 40, 3, 500);
    copies_behind_burst(0, 1, 16, 1, 15, 50);
    copies_behind_burst(0, 1, 40, 6, 15, 120);
    near_behind_late_packets(2);
    near_behind_late_packets(0);
    near_behind_late_packets(3);
    near_behind_late_rest(2);
    near_behind_late_rest(0);
    near_behind_far_packets();
    near_behind_issuing_far_packets();
    copies_past_full_store();
    far_packet_turned_near();
    late_stream_past_rest(0);
    late_stream_past_rest(1);
    interleaved_copies(1);
    interleaved_copies(2);
    copies_taken_after_tick(4);
    copies_high_heads();
    late_crossing_phases();
  endtask

  // Send two-cell copies back to back from cells high in each bank
  // Held packets take the first 40 cells or so of every bank, so that the heads that follow sit
  // past index 32. Copies of a two-cell packet in one slot start two cycles apart, so each copy
  // reads the count that the one before writes in that cycle and must take it by forwarding. A
  // wrong count either frees a chain early, which the scoreboard sees in the data, or never
  // frees it, which FREE_CELLS shows once the block is idle. The counts assume TICK_SHIFT 1.
  task automatic copies_high_heads();
    logic [31:0] free_cells;
    tpb_packet item;
    $display("[%0d] copies: two-cell copies back to back from heads past index 32", current_now);
    set_timing(1, 0);

    // Hold about 40 cells of every bank
    for (int i = 0; i < 10; i++) begin
      send(packet(16, 64, 1, RELEASE_DELAY, 340));
    end

    // Send packets of two cells and two to six copies, released together
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        item = packet(2, random_bytes(), 2 + (i + round) % 5, RELEASE_DELAY, 120);
        send(item);
      end
      drain();
    end
    wait_now(current_now + 360);
    drain();
    wait_idle();
    read_register(ADDR_FREE_CELLS, free_cells);
    $display("[%0d] copies: FREE_CELLS %0d at rest", current_now, free_cells[10:0]);
    if (free_cells[10:0] != 11'd1024) begin
      fail($sformatf("FREE_CELLS reads %0d at rest after back-to-back copies, expected 1024",
                     free_cells[10:0]));
    end
  endtask

  // Follow a burst of copies for one later tick with a packet due sooner
  // One-cell packets of four copies, or of the given count, are released 400 cycles on, and a
  // packet released 16 or 40 cycles after its first beat comes right behind them. Its append must
  // not wait for their copies, so with the egress idle its first copy leaves at due + L and none
  // is late. The shorter delay leaves the append no cycle to wait. Thirty packets of 15 copies
  // come close to the descriptor headroom, so that burst is released later to leave its own
  // copies time to issue.
  task automatic copies_behind_burst(int gap, int last_copies, int delay, int burst,
                                     int burst_copies = 4, int burst_delay = 400);
    longint burst_release;
    longint due;
    logic [31:0] late_count;
    tpb_packet last;
    set_timing(2, gap);
    $display("[%0d] copies: %0d copies due %0d cycles on behind %0d copies due %0d cycles on, DUP_GAP %0d",
             current_now, last_copies, delay, burst_copies * burst, burst_delay, gap);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    burst_release = current_now + burst_delay;
    for (int i = 0; i < burst; i++) begin
      send(packet(1, 64, burst_copies, RELEASE_ABSOLUTE, burst_release));
    end
    last = packet(1, 64, last_copies, RELEASE_DELAY, delay);
    send(last);
    while (!last.done) begin
      cycles(1);
    end
    due = tick_of(last.release_time, tick_shift) << tick_shift;
    while (last.copy_start_now < 0 && current_now < due + 200) begin
      cycles(1);
    end
    $display("[%0d] copies: last beat at %0d, due at %0d, first copy left at %0d", current_now,
             last.done_now, due, last.copy_start_now);
    if (last.copy_start_now != due + SPEC_RELEASE_LATENCY) begin
      fail($sformatf("packet %0d due at %0d behind %0d later copies left at %0d, expected %0d",
                     last.id, due, burst_copies * burst, last.copy_start_now,
                     due + SPEC_RELEASE_LATENCY));
    end
    wait_now(burst_release + 16);
    drain();
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d", current_now, late_count);
    if (late_count != 0) begin
      fail($sformatf("%0d copies counted late behind a burst of later copies", late_count));
    end
  endtask

  // Follow late packets of 15 copies with a packet due later
  // Eight one-cell packets of 15 copies, released 20 cycles before their first beat, arrive one a
  // cycle, and a one-cell packet released 100 cycles after its beat follows at once. The 120 late
  // copies take 120 issue cycles, but the last packet counts as due before them once its tick
  // lies within 16 cycles of the write tick. So it must leave at due + L, ahead of the late copies
  // issued after its tick, and LATE must count the 120 late copies alone.
  task automatic near_behind_late_packets(int shift);
    longint due;
    logic [31:0] late_count;
    tpb_packet last;
    set_timing(shift, 0);
    $display("[%0d] copies: a packet due 100 cycles on behind 120 late copies", current_now);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    for (int i = 0; i < 8; i++) begin
      send(packet(1, 64, 15, RELEASE_DELAY, -20));
    end
    last = packet(1, 64, 1, RELEASE_DELAY, 100);
    send(last);
    while (!last.done) begin
      cycles(1);
    end
    due = tick_of(last.release_time, tick_shift) << tick_shift;
    while (last.copy_start_now < 0 && current_now < due + 300) begin
      cycles(1);
    end
    $display("[%0d] copies: last beat at %0d, due at %0d, copy left at %0d", current_now,
             last.done_now, due, last.copy_start_now);
    if (last.copy_start_now != due + SPEC_RELEASE_LATENCY) begin
      fail($sformatf("packet %0d due at %0d behind 120 late copies left at %0d, expected %0d",
                     last.id, due, last.copy_start_now, due + SPEC_RELEASE_LATENCY));
    end
    drain();
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d for 120 late copies", current_now, late_count);
    if (late_count != 120) begin
      fail($sformatf("LATE counts %0d, expected the 120 late copies alone", late_count));
    end
  endtask

  // Follow a late packet of 15 copies with a packet due 16 cycles after its beat
  // The late packet's copies issue one a cycle, and the one-cell packet right behind it is due
  // within 16 cycles of the write tick as soon as it reaches the enqueue unit. Its release lies
  // more than 12 cycles after its last beat, so it must not wait for the late copies, and LATE
  // must count the 15 late copies alone. The first beat of its copy may follow late copies of
  // earlier slots, but must leave within 16 cycles of its due cycle.
  task automatic near_behind_late_rest(int shift);
    longint due;
    logic [31:0] late_count;
    tpb_packet last;
    set_timing(shift, 0);
    $display("[%0d] copies: a packet due 16 cycles after its beat behind 15 late copies", current_now);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    send(packet(1, 64, 15, RELEASE_DELAY, -20));
    last = packet(1, 64, 1, RELEASE_DELAY, 16);
    send(last);
    while (!last.done) begin
      cycles(1);
    end
    due = tick_of(last.release_time, tick_shift) << tick_shift;
    while (last.copy_start_now < 0 && current_now < due + 200) begin
      cycles(1);
    end
    $display("[%0d] copies: last beat at %0d, due at %0d, copy left at %0d", current_now,
             last.done_now, due, last.copy_start_now);
    if (last.copy_start_now < 0 || last.copy_start_now > due + 16) begin
      fail($sformatf("packet %0d due at %0d behind 15 late copies left at %0d", last.id, due,
                     last.copy_start_now));
    end
    drain();
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d for 15 late copies", current_now, late_count);
    if (late_count != 15) begin
      fail($sformatf("LATE counts %0d, expected the 15 late copies alone", late_count));
    end
  endtask

  // Let a far packet wait behind late packets until its epoch is near
  // At TICK_SHIFT 0, ten one-cell packets of 15 copies, released 20 cycles before their first
  // beat, start in the first cycles of an epoch, and a one-cell packet of three copies due 16
  // cycles into the third epoch after it follows at once. It is far when it arrives, and it
  // waits for about 150 issue cycles of late copies, by which time its epoch is near. It must be
  // sent as a near packet, never written to the controller, with its copies at due + L and the
  // two cycles after, and LATE must count the 150 late copies alone.
  task automatic far_packet_turned_near();
    longint due;
    longint epoch_start;
    logic [31:0] late_count;
    logic [31:0] far_out_before;
    logic [31:0] far_out_after;
    tpb_packet last;
    set_timing(0, 0);
    $display("[%0d] copies: a far packet behind 150 late copies until its epoch is near", current_now);
    write_register(ADDR_LATE, 32'h0);
    read_register(ADDR_FAR_OUT, far_out_before);
    wait_now(((current_now >> 6) + 1) << 6);
    epoch_start = current_now;
    due = epoch_start + 3 * 64 + 16;
    for (int i = 0; i < 10; i++) begin
      send(packet(1, 64, 15, RELEASE_DELAY, -20));
    end
    last = packet(1, 64, 3, RELEASE_ABSOLUTE, due);
    send(last);
    strict_idle = 1;
    while (last.copy_starts.size() < 3 && current_now < due + 200) begin
      cycles(1);
    end
    strict_idle = 0;
    $display("[%0d] copies: first beat at %0d, due at %0d, copies left at %0d to %0d", current_now,
             last.start_now, due, last.copy_start_now,
             (last.copy_starts.size() == 0) ? -1 : last.copy_starts[last.copy_starts.size() - 1]);
    if (last.copy_starts.size() != 3) begin
      fail($sformatf("packet %0d sent %0d of its 3 copies", last.id, last.copy_starts.size()));
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (last.copy_starts[i] != due + SPEC_RELEASE_LATENCY + i) begin
          fail($sformatf("packet %0d copy %0d due at %0d left at %0d, expected %0d", last.id, i,
                         due, last.copy_starts[i], due + SPEC_RELEASE_LATENCY + i));
        end
      end
    end
    drain();
    read_register(ADDR_LATE, late_count);
    read_register(ADDR_FAR_OUT, far_out_after);
    $display("[%0d] copies: LATE %0d for 150 late copies, FAR_OUT %0d to %0d", current_now,
             late_count, far_out_before, far_out_after);
    if (late_count != 150) begin
      fail($sformatf("LATE counts %0d, expected the 150 late copies alone", late_count));
    end
    if (far_out_after != far_out_before) begin
      fail($sformatf("FAR_OUT rose by %0d for a packet that was near when it issued",
                     far_out_after - far_out_before));
    end
  endtask

  // Follow far packets with a packet due soon
  // Twenty-four one-cell packets of three copies, released 900 cycles after their first beat,
  // are far at TICK_SHIFT 2, and each takes two descriptor writes at the issue stage. A packet of
  // one copy, released 24 cycles after it is offered, follows them at once. Its last beat comes
  // 16 cycles or more before its due cycle, so it must leave at due + L, the egress must not idle
  // while it is due, and LATE must stay 0.
  task automatic near_behind_far_packets();
    longint due;
    longint far_due;
    logic [31:0] late_count;
    tpb_packet far_item;
    tpb_packet last;
    set_timing(2, 0);
    $display("[%0d] copies: a packet due 24 cycles on behind 24 far packets", current_now);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    for (int i = 0; i < 24; i++) begin
      far_item = packet(1, 64, 3, RELEASE_DELAY, 900);
      send(far_item);
    end
    last = packet(1, 64, 1, RELEASE_DELAY, 24);
    send(last);
    strict_idle = 1;
    while (!last.done) begin
      cycles(1);
    end
    due = tick_of(last.release_time, tick_shift) << tick_shift;
    if (last.done_now + SPEC_RELEASE_SETTLE > due) begin
      fail($sformatf("packet %0d due at %0d had its last beat accepted at %0d, too late for the case",
                     last.id, due, last.done_now));
    end
    while (last.copy_start_now < 0 && current_now < due + 200) begin
      cycles(1);
    end
    strict_idle = 0;
    $display("[%0d] copies: last beat at %0d, due at %0d, copy left at %0d", current_now,
             last.done_now, due, last.copy_start_now);
    if (last.copy_start_now != due + SPEC_RELEASE_LATENCY) begin
      fail($sformatf("packet %0d due at %0d behind 24 far packets left at %0d, expected %0d",
                     last.id, due, last.copy_start_now, due + SPEC_RELEASE_LATENCY));
    end
    far_due = tick_of(far_item.release_time, tick_shift) << tick_shift;
    wait_now(far_due + 16);
    drain();
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d behind far packets", current_now, late_count);
    if (late_count != 0) begin
      fail($sformatf("%0d copies counted late behind far packets", late_count));
    end
  endtask

  // Follow far packets that are still issuing with a packet due soon
  // A hundred one-cell packets of three copies, released 900 cycles after they are offered, are
  // far at TICK_SHIFT 0. The intake takes them about one every two cycles, and each holds the
  // write stage for two descriptor words, so they are still issuing from the queue when a packet
  // of one copy, released 16 cycles after it is offered, reaches the enqueue unit right behind
  // them. Its last beat comes 16 cycles before its due cycle, so it must leave at due + L, the
  // egress must not idle while it is due, and LATE must stay 0 until the far packets fall due.
  // Their own copies may be counted late, because they return together.
  task automatic near_behind_issuing_far_packets();
    longint due;
    longint far_due;
    logic [31:0] late_count;
    tpb_packet far_item;
    tpb_packet last;
    set_timing(0, 0);
    $display("[%0d] copies: a packet due 16 cycles on behind 100 issuing far packets", current_now);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    for (int i = 0; i < 100; i++) begin
      far_item = packet(1, 64, 3, RELEASE_DELAY, 900);
      send(far_item);
    end
    last = packet(1, 64, 1, RELEASE_DELAY, 16);
    send(last);
    strict_idle = 1;
    while (!last.done) begin
      cycles(1);
    end
    due = tick_of(last.release_time, tick_shift) << tick_shift;
    if (last.done_now + SPEC_RELEASE_SETTLE > due) begin
      fail($sformatf("packet %0d due at %0d had its last beat accepted at %0d, too late for the case",
                     last.id, due, last.done_now));
    end
    while (last.copy_start_now < 0 && current_now < due + 200) begin
      cycles(1);
    end
    strict_idle = 0;
    $display("[%0d] copies: last beat at %0d, due at %0d, copy left at %0d", current_now,
             last.done_now, due, last.copy_start_now);
    if (last.copy_start_now != due + SPEC_RELEASE_LATENCY) begin
      fail($sformatf("packet %0d due at %0d behind 100 issuing far packets left at %0d, expected %0d",
                     last.id, due, last.copy_start_now, due + SPEC_RELEASE_LATENCY));
    end
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d before the far packets fall due", current_now, late_count);
    if (late_count != 0) begin
      fail($sformatf("%0d copies counted late before the far packets fell due", late_count));
    end
    far_due = tick_of(far_item.release_time, tick_shift) << tick_shift;
    wait_now(far_due + 16);
    drain();
  endtask

  // Follow issuing far packets with a packet that the intake holds back until it is nearly due
  // As near_behind_issuing_far_packets, but the packet of one copy is offered after IDLE empty
  // cycles, while the far packets hold 28 or more places, so the intake holds its only beat back
  // and accepts it 13 to 16 cycles before its due cycle. Its release time then lies more than
  // SPEC_APPEND_CYCLES after its last beat, and nothing is due soon ahead of it, so it must issue
  // within SPEC_APPEND_CYCLES of that beat, stay out of LATE, and leave by its due cycle plus
  // L + 2, from the slot of its write tick at the latest. The egress must not idle while it waits.
  task automatic late_behind_issuing_far_packets(int idle);
    longint due;
    longint lead;
    longint far_due;
    logic [31:0] late_count;
    tpb_packet far_item;
    tpb_packet last;
    set_timing(0, 0);
    $display("[%0d] copies: a packet offered after %0d idle cycles behind 100 issuing far packets",
             current_now, idle);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    for (int i = 0; i < 100; i++) begin
      far_item = packet(1, 64, 3, RELEASE_DELAY, 900);
      send(far_item);
    end
    last = packet(1, 64, 1, RELEASE_DELAY, 16);
    last.idle_before = idle;
    send(last);
    while (!last.done) begin
      cycles(1);
    end
    due = tick_of(last.release_time, tick_shift) << tick_shift;
    lead = due - last.done_now;
    while (last.copy_start_now < 0 && current_now < due + 200) begin
      cycles(1);
    end
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: last beat at due - %0d, copy left at due + %0d, LATE %0d", current_now,
             lead, last.copy_start_now - due, late_count);
    if (lead <= SPEC_APPEND_CYCLES) begin
      fail($sformatf("packet %0d due at %0d had its last beat accepted at %0d, too late for the case",
                     last.id, due, last.done_now));
    end
    if (last.copy_start_now < 0 || last.copy_start_now > due + SPEC_RELEASE_LATENCY + 2) begin
      fail($sformatf("packet %0d due at %0d, last beat at %0d, behind 100 issuing far packets left at %0d",
                     last.id, due, last.done_now, last.copy_start_now));
    end
    if (late_count != 0) begin
      fail($sformatf("packet %0d with its last beat %0d cycles before its due cycle counted late",
                     last.id, lead));
    end
    far_due = tick_of(far_item.release_time, tick_shift) << tick_shift;
    wait_now(far_due + 16);
    drain();
  endtask

  // Follow issuing far packets with packets held back at the intake
  // Run one variant with +idle=N, else IDLE 1 to 3, which from this run's start give last beats
  // 13, 15 and 16 cycles before the due cycle.
  task automatic run_late_behind_far();
    int idle;
    if ($value$plusargs("idle=%d", idle)) begin
      late_behind_issuing_far_packets(idle);
    end else begin
      for (int i = 1; i <= 3; i++) begin
        late_behind_issuing_far_packets(i);
      end
    end
  endtask

  // Send packets due soon behind a hundred waiting packets
  // A hundred one-cell packets of three copies, released 900 cycles on, are far at TICK_SHIFT
  // 2 and take two descriptor writes each at the issue stage. A packet of one copy, released
  // 24 cycles after it is offered, follows them at once and then every 25 cycles. Each one whose
  // last beat is accepted 16 cycles or more before its due cycle must leave at due + L, so the
  // intake must hold a packet back rather than accept it behind the waiting packets. Most of the trailing packets must meet that condition, and LATE
  // may count only those that don't.
  task automatic copies_past_full_store();
    longint burst_release;
    longint due;
    logic [31:0] late_count;
    int timely;
    tpb_packet trailing[$];
    tpb_packet last_burst;
    tpb_packet item;
    set_timing(2, 0);
    $display("[%0d] copies: packets due 24 cycles on behind 300 copies of 100 packets", current_now);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    burst_release = current_now + 900;
    for (int i = 0; i < 100; i++) begin
      last_burst = packet(1, 64, 3, RELEASE_ABSOLUTE, burst_release);
      send(last_burst);
    end
    for (int i = 0; i < 12; i++) begin
      item = packet(1, 64, 1, RELEASE_DELAY, 24);
      item.idle_before = (i == 0) ? 0 : 25;
      trailing.push_back(item);
      send(item);
    end
    while (!item.done || item.copy_start_now < 0) begin
      cycles(1);
      if (current_now > burst_release) begin
        break;
      end
    end

    // Judge each trailing packet against its accepted last beat
    $display("[%0d] copies: last beat of the 100 at %0d", current_now, last_burst.done_now);
    timely = 0;
    foreach (trailing[i]) begin
      due = tick_of(trailing[i].release_time, tick_shift) << tick_shift;
      $display("[%0d] copies: packet %0d last beat at %0d, due at %0d, first copy left at %0d",
               current_now, trailing[i].id, trailing[i].done_now, due, trailing[i].copy_start_now);
      if (trailing[i].done_now + SPEC_RELEASE_SETTLE <= due) begin
        timely++;
        if (trailing[i].copy_start_now != due + SPEC_RELEASE_LATENCY) begin
          fail($sformatf("packet %0d due at %0d behind 100 waiting packets left at %0d, expected %0d",
                         trailing[i].id, due, trailing[i].copy_start_now,
                         due + SPEC_RELEASE_LATENCY));
        end
      end
    end
    if (timely < 8) begin
      fail($sformatf("only %0d of 12 packets were accepted 16 cycles before their due cycle",
                     timely));
    end
    wait_now(burst_release + 16);
    drain();
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d, %0d of 12 trailing packets accepted in time", current_now,
             late_count, timely);
    if (late_count > 12 - timely) begin
      fail($sformatf("%0d copies counted late, but only %0d packets were accepted too late",
                     late_count, 12 - timely));
    end
  endtask

  // Interleave the copies of overlapping packets under the strict idle check
  // One-cell packets of two to five copies arrive about every four cycles with delays of 40 to
  // 160 cycles, so that the copies of many packets share slots and the issue stage moves between
  // packets copy by copy. The reference holds each slot to arrival order, the egress must not
  // idle while a copy appended in time is due, and no copy may be counted late.
  task automatic interleaved_copies(int gap);
    logic [31:0] late_count;
    tpb_packet item;
    set_timing(1, gap);
    $display("[%0d] copies: interleaved copies of 60 packets, DUP_GAP %0d", current_now, gap);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    strict_idle = 1;
    for (int i = 0; i < 60; i++) begin
      item = packet(1, random_bytes(), $urandom_range(2, 5), RELEASE_DELAY, $urandom_range(40, 160));
      item.idle_before = $urandom_range(2, 4);
      send(item);
    end
    while (source.busy()) begin
      cycles(1);
    end
    wait_now(current_now + 200 + (10 * gap << tick_shift));
    drain();
    strict_idle = 0;
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d after interleaved copies", current_now, late_count);
    if (late_count != 0) begin
      fail($sformatf("%0d interleaved copies counted late", late_count));
    end
  endtask

  // Follow a packet that has begun to issue with a stream of late packets
  // At TICK_SHIFT 0 a packet of seven copies, due 55 cycles after its beat, follows a burst of
  // later copies and goes ahead of it. One-cell packets released 40 cycles before their beat then
  // come one a cycle for 70 cycles, each of them due sooner. However they are ordered against the
  // rest of the seven, the rest must not be held back past its release, so LATE counts the stream
  // alone and the seven copies leave soon after the first.
  task automatic late_stream_past_rest(int gap);
    longint burst_release;
    longint due;
    logic [31:0] late_count;
    int stream;
    tpb_packet held;
    tpb_packet item;
    set_timing(0, gap);
    stream = 70;
    $display("[%0d] copies: seven copies due 55 cycles on, then %0d late packets, DUP_GAP %0d",
             current_now, stream, gap);
    write_register(ADDR_LATE, 32'h0);
    wait_now(current_now + 1);
    burst_release = current_now + 600;
    for (int i = 0; i < 4; i++) begin
      send(packet(1, 64, 15, RELEASE_ABSOLUTE, burst_release));
    end
    held = packet(1, 64, 7, RELEASE_DELAY, 55);
    send(held);
    for (int i = 0; i < stream; i++) begin
      item = packet(1, 64, 1, RELEASE_DELAY, -40);
      item.idle_before = (i == 0) ? 3 : 0;
      send(item);
    end
    while (!item.done) begin
      cycles(1);
    end
    due = tick_of(held.release_time, tick_shift) << tick_shift;
    while (held.copy_starts.size() < 7 && current_now < due + 400) begin
      cycles(1);
    end
    $display("[%0d] copies: beat at %0d, due at %0d, copies left at %0d to %0d", current_now,
             held.done_now, due, held.copy_start_now,
             (held.copy_starts.size() == 0) ? -1 : held.copy_starts[held.copy_starts.size() - 1]);
    wait_now(burst_release + 16);
    drain();
    read_register(ADDR_LATE, late_count);
    $display("[%0d] copies: LATE %0d for %0d late packets", current_now, late_count, stream);
    if (late_count != stream) begin
      fail($sformatf("LATE counts %0d, expected the %0d late packets alone", late_count, stream));
    end
    if (held.copy_starts.size() != 7) begin
      fail($sformatf("packet %0d sent %0d of its 7 copies", held.id, held.copy_starts.size()));
    end else if (held.copy_starts[6] > due + SPEC_RELEASE_LATENCY + 6 + stream / 4) begin
      fail($sformatf("packet %0d due at %0d sent its last copy at %0d", held.id, due,
                     held.copy_starts[6]));
    end
  endtask

  // Take waiting packets from the store after their tick has begun
  // At TICK_SHIFT 0 and DUP_GAP 0, twelve one-cell packets of eight copies share one release and
  // arrive one a cycle, the first 20 to 29 cycles before it. The enqueue unit issues a copy a
  // cycle, so most packets wait in the store past the release and are taken from it after the
  // release tick's slot has closed. Every copy of such a packet, the one right after the taken
  // copy included, has begun by its write and must join the slot of its write tick. So every copy
  // must leave within the copies ahead of it, and none a lap of 256 ticks late.
  task automatic copies_taken_after_tick(int rounds);
    longint release_time;
    int worst;
    int round_worst;
    tpb_packet item;
    tpb_packet items[$];
    set_timing(0, 0);
    $display("[%0d] copies: packets taken from the store after their tick", current_now);
    for (int round = 0; round < rounds; round++) begin
      wait_now(current_now + 1);
      items.delete();
      release_time = current_now + 20 + 3 * round;
      for (int i = 0; i < 12; i++) begin
        item = packet(1, 64, 8, RELEASE_ABSOLUTE, release_time);
        items.push_back(item);
        send(item);
      end
      wait_now(release_time);
      drain(4000, 0);
      round_worst = judge_backlog_waits(items, 0, 16, "copies taken after their tick");
      worst = (round_worst > worst) ? round_worst : worst;
      $display("[%0d] copies: round %0d, release %0d cycles after the first offer, longest extra wait %0d cycles",
               current_now, round, 20 + 3 * round, round_worst);
    end
    $display("[%0d] copies: packets taken after their tick, longest extra wait %0d cycles", current_now,
             worst);
  endtask

  // Stream near packets past returned packets that wait for a place
  // At TICK_SHIFT 2, 16 far packets of epoch E/256 + 2 come back as epoch E/256 begins, while 27
  // packets of 15 copies due later hold their places and keep the returned ones waiting for a
  // place behind them. A one-cell packet offered every 9 cycles from E - 11, due 60 cycles on,
  // took its place at admission and must pass the returned packets at the enqueue unit's input,
  // so each one whose last beat came 16 cycles before its due cycle leaves at due + L.
  task automatic stream_past_waiting_returns();
    longint epoch_start;
    longint due;
    int settled;
    int on_time;
    logic [31:0] late_before;
    logic [31:0] late_after;
    tpb_packet item;
    tpb_packet far_items[$];
    tpb_packet held[$];
    tpb_packet stream[$];

    set_timing(2, 0);
    epoch_start = (((current_now + 560) >> 8) + 1) << 8;
    $display("[%0d] staging: near stream past returned packets waiting for a place, epoch start %0d",
             current_now, epoch_start);
    read_register(ADDR_LATE, late_before);
    strict_idle = 1;

    // Stage the far packets of epoch E/256 + 2
    wait_now(epoch_start - 553);
    for (int i = 0; i < 16; i++) begin
      item = packet(1, 64, 1, RELEASE_ABSOLUTE, epoch_start + 542 + (160 * i) / 15);
      far_items.push_back(item);
      send(item);
    end

    // Take 27 places for the copies' whole issue, then start the stream
    wait_now(epoch_start - 47);
    for (int i = 0; i < 27; i++) begin
      item = packet(1, 64, 15, RELEASE_ABSOLUTE, epoch_start + 450);
      held.push_back(item);
      send(item);
    end
    for (int i = 0; i < 24; i++) begin
      item = packet(1, 64, 1, RELEASE_DELAY, 60);
      item.idle_before = 8;
      stream.push_back(item);
      send(item);
    end
    while (stream[$].copy_start_now < 0 && current_now < epoch_start + 600) begin
      cycles(1);
    end

    // Check each settled packet of the stream at due + L
    foreach (stream[i]) begin
      due = tick_of(stream[i].release_time, tick_shift) << tick_shift;
      if (!stream[i].done || due < stream[i].done_now + SPEC_RELEASE_SETTLE) begin
        continue;
      end
      settled++;
      if (stream[i].copy_start_now != due + SPEC_RELEASE_LATENCY) begin
        fail($sformatf("packet %0d, last beat at %0d, due at %0d, left at %0d, not at %0d",
                       stream[i].id, stream[i].done_now, due, stream[i].copy_start_now,
                       due + SPEC_RELEASE_LATENCY));
      end else begin
        on_time++;
      end
    end
    $display("[%0d] staging: %0d of %0d stream packets settled, %0d left at due + L, %0d bursts back",
             current_now, settled, stream.size(), on_time, memory.bursts_in);
    if (settled < 16) begin
      fail($sformatf("only %0d of %0d stream packets were admitted 16 cycles before their due cycle",
                     settled, stream.size()));
    end
    read_register(ADDR_LATE, late_after);
    if (late_after != late_before) begin
      fail($sformatf("LATE rose by %0d for a stream of packets admitted before their release",
                     late_after - late_before));
    end

    // Let the held and returned packets leave
    wait_now(epoch_start + 720);
    drain();
    strict_idle = 0;
    foreach (far_items[i]) begin
      if (!far_items[i].staged || far_items[i].copy_start_now < 0) begin
        fail($sformatf("far packet %0d was not staged or never left", far_items[i].id));
      end
    end
  endtask

  // Write a late copy bound behind a far packet as the far lists merge
  // At TICK_SHIFT 0, 60 far packets due in epochs E/64 + 2 and E/64 + 3 leave both nearest
  // lists full at the epoch change E, so the lists merge once the far packet F accepted at
  // E - 11 has written its two words. The late packet L right behind F is bound to the slot of
  // its write tick, which the merge write must not push past. Packet P, due at E + 6, must then
  // leave at its due cycle plus L, or right behind L's copy, with no idle egress cycle. The
  // second round holds the write channel until E + 16, so that the lists are sure to hold
  // packets at E whatever the staging-out engine's pace. It offers only 8 far packets, 4 of
  // each epoch, because the engine diverts a packet of a requested epoch about every 8 cycles
  // once the channel opens, and 30 of them would leave after their due cycles.
  task automatic late_copy_at_merge();
    longint epoch_start;
    longint due;
    logic [31:0] late_before;
    logic [31:0] late_after;
    tpb_packet first;
    tpb_packet late;
    tpb_packet far_one;
    tpb_packet item;
    tpb_packet far_items[$];

    set_timing(0, 0);
    read_register(ADDR_LATE, late_before);
    strict_idle = 1;
    for (int round = 0; round < 2; round++) begin
      epoch_start = (((current_now + 260) >> 6) + 1) << 6;
      $display("[%0d] staging: late copy behind a far packet at the far lists' merge, epoch start %0d, write channel %s",
               current_now, epoch_start, (round == 0) ? "open" : "held");

      // Fill the two nearest far lists
      wait_now(epoch_start - 246);
      if (round == 1) begin
        memory.write_ready_percent = 0;
      end
      for (int i = 0; i < ((round == 0) ? 60 : 8); i++) begin
        item = packet(1, 64, 1, RELEASE_ABSOLUTE,
                      epoch_start + ((round == 0) ? 132 + (122 * i) / 59 : 132 + 17 * i));
        far_items.push_back(item);
        send(item);
      end

      // Send P, then F and L back to back just before the epoch change
      due = epoch_start + 6;
      wait_now(epoch_start - 84);
      first = packet(1, 64, 1, RELEASE_ABSOLUTE, due);
      send(first);
      wait_now(epoch_start - 12);
      far_one = packet(1, 64, 1, RELEASE_DELAY, 3000);
      far_items.push_back(far_one);
      send(far_one);
      late = packet(1, 64, 1, RELEASE_ABSOLUTE, epoch_start - 53);
      send(late);
      wait_now(epoch_start + 16);
      memory.write_ready_percent = 100;
      while ((first.copy_start_now < 0 || late.copy_start_now < 0) && current_now < due + 100) begin
        cycles(1);
      end
      $display("[%0d] staging: P due at %0d left at %0d, L accepted at %0d left at %0d, %0d bursts out",
               current_now, due, first.copy_start_now, late.start_now, late.copy_start_now,
               memory.bursts_out);

      // Check that P left on time, or right behind L when L left at P's time
      if (late.copy_start_now >= 0 && late.copy_start_now < first.copy_start_now) begin
        if (late.copy_start_now > due + SPEC_RELEASE_LATENCY
            || first.copy_start_now != ((late.copy_start_now < due + SPEC_RELEASE_LATENCY)
                                        ? due + SPEC_RELEASE_LATENCY : late.copy_start_now + 1)) begin
          fail($sformatf("copy due at %0d left at %0d behind late packet %0d at %0d, not at %0d or right behind it",
                         due, first.copy_start_now, late.id, late.copy_start_now,
                         due + SPEC_RELEASE_LATENCY));
        end
      end else if (first.copy_start_now != due + SPEC_RELEASE_LATENCY) begin
        fail($sformatf("copy due at %0d left at %0d, ahead of late packet %0d at %0d, not at %0d",
                       due, first.copy_start_now, late.id, late.copy_start_now,
                       due + SPEC_RELEASE_LATENCY));
      end

      // Let the round's far packets of E/64 + 2 and E/64 + 3 leave before the next round
      wait_now(epoch_start + 300);
      drain(4000, 0);
    end

    // Let the far packets come back and leave
    wait_now(far_one.start_now + 3000);
    drain(4000, 100);
    strict_idle = 0;
    foreach (far_items[i]) begin
      check_on_time(far_items[i], "staged across the merge");
    end
    read_register(ADDR_LATE, late_after);
    if (late_after - late_before != 32'd2) begin
      fail($sformatf("LATE rose by %0d with two late packets", late_after - late_before));
    end
  endtask

  // Far traffic through the memory controller model
  task automatic run_staging();
    longint window_start;
    longint beats_start;
    real in_rate;
    real out_rate;
    real staged_rate;
    real far_rate;
    int diverted_start;
    int covered;
    tpb_packet long_one;
    tpb_packet long_two;
    tpb_packet near_one;
    tpb_packet later_one;
    tpb_packet blocker;
    tpb_packet item;
    longint start_epoch;
    logic [31:0] value;

    stream_past_waiting_returns();
    set_timing(0, 0);

    // Offer far traffic at the specification's far rate and measure it once returns flow
    // The ingress leaves a quarter of its cycles empty, because a fuller stream fills the store
    // with cells waiting for the staging-out engine and the returned bursts then wait for cells.
    // A release 4,000 cycles ahead keeps every packet far until it is written, so the engine
    // diverts nothing and the window sees far traffic alone.
    hold_finish = 1;
    $display("[%0d] staging: far rate at TICK_SHIFT 0", current_now);
    source.gap_percent = 25;
    queue_traffic(9000, 100, 1, 0, 0, 4000, 4200);
    window_start = current_now + 4800;
    wait_now(window_start);
    $display("[%0d] staging: steady window opens, %0d bursts back, longest ingress stall %0d cycles",
             current_now, memory.bursts_in, source.longest_stall);
    beats_start = memory.beats_out;
    diverted_start = reference.far_diverted;
    measure_rates(3000, in_rate, out_rate);
    staged_rate = real'(memory.beats_out - beats_start) / 3000.0;
    far_rate = (in_rate < out_rate) ? in_rate : out_rate;
    far_rate = (staged_rate < far_rate) ? staged_rate : far_rate;
    $display("[%0d] staging: %0.4f cells in, %0.4f staged and %0.4f out a cycle, %0d far packets diverted",
             current_now, in_rate, staged_rate, out_rate, reference.far_diverted - diverted_start);
    $display("FIGURE far_cells_per_cycle %0.4f", far_rate);
    release_finish();
    if (memory.bursts_out == 0 || memory.bursts_in == 0) begin
      fail("no burst went through the memory controller model");
    end
    if (far_rate < 0.5) begin
      fail($sformatf("far rate %0.4f is below half a cell a cycle", far_rate));
    end
    source.queue.delete();
    source.gap_percent = 0;
    wait_now(current_now + 4400);
    drain(20000);

    // Take each request at a stepped offset of an open burst
    $display("[%0d] staging: requests at every burst offset", current_now);
    memory.request_offset = 0;
    memory.sweep_offsets = 1;
    memory.request_wait_limit = 40;
    for (int i = 0; i < 170; i++) begin
      item = packet((i % 3 == 0) ? $urandom_range(1, 12) : 24, random_bytes(), 1, RELEASE_EPOCH,
                    3 + i % 2);
      item.tick_offset = $urandom_range(0, 63);
      send(item);
    end
    drain();
    memory.request_offset = -1;
    memory.sweep_offsets = 0;
    foreach (memory.offsets_hit[k]) begin
      covered++;
    end
    $display("[%0d] staging: %0d requests, %0d inside a burst, %0d beat offsets seen",
             current_now, memory.requests, memory.requests_in_burst, covered);
    if (covered < 24) begin
      fail($sformatf("requests met only %0d of 24 burst offsets", covered));
    end

    // Place packets on both sides of the near and far epoch boundary
    $display("[%0d] staging: packets on both sides of the epoch boundary", current_now);
    for (int i = 0; i < 8; i++) begin
      item = packet($urandom_range(1, 4), random_bytes(), 1 + i % 3, RELEASE_EPOCH, 2);
      item.tick_offset = 63;
      item.idle_before = $urandom_range(0, 40);
      send(item);
      item = packet($urandom_range(1, 4), random_bytes(), 1 + i % 3, RELEASE_EPOCH, 3);
      item.tick_offset = 0;
      send(item);
    end
    drain();
    wait_now(current_now + 5 * 64);
    drain();

    // Put a packet of a near far epoch behind two long packets of a later one
    // The staging writes are held until all three wait on their far lists, because the burst
    // that is open when the nearer packet arrives must end before it can be taken. Its release,
    // six epochs ahead, falls after the first long burst and before the second.
    $display("[%0d] staging: long far packets ahead of a nearer one", current_now);
    memory.write_ready_percent = 0;
    long_one = packet(256, 64, 1, RELEASE_EPOCH, 24);
    long_two = packet(256, 64, 1, RELEASE_EPOCH, 24);
    near_one = packet(1, 64, 1, RELEASE_EPOCH, 6);
    near_one.tick_offset = 63;
    send(long_one);
    send(long_two);
    send(near_one);
    while (!near_one.done) begin
      cycles(1);
    end
    cycles(16);
    memory.write_ready_percent = 100;
    drain();
    wait_now(near_one.done_now + 500);
    if (near_one.copy_start_now < 0) begin
      fail($sformatf("packet %0d behind the long far packets did not leave", near_one.id));
    end else if (near_one.copy_start_now - longint'(near_one.release_time)
                 > reference.latency + 4) begin
      fail($sformatf("packet %0d behind the long far packets left %0d cycles after its release",
                     near_one.id, near_one.copy_start_now - longint'(near_one.release_time)));
    end
    drain();
    wait_now(long_two.done_now + 26 * 64);
    drain();

    // Queue a far packet of a later epoch and then one of S + 4 to S + 6 behind an open burst
    // The nearer epoch is the first of a block of 32 that S + 3 has not reached, so its list
    // follows from an epoch difference that carries across that boundary. The blocking burst
    // ends before the nearer epoch is requested, and the earliest list is taken first, so the
    // nearer packet must be staged ahead of the later one.
    start_epoch = (current_now >> 6) + 8;
    start_epoch += 32 - start_epoch % 32;
    wait_now((start_epoch - 6) << 6);
    $display("[%0d] staging: far lists across epoch %0d", current_now, start_epoch);
    memory.write_ready_percent = 0;
    blocker = packet(64, 64, 1, RELEASE_EPOCH, 24);
    later_one = packet(1, 64, 1, RELEASE_EPOCH, 20);
    near_one = packet(1, 64, 1, RELEASE_ABSOLUTE, (start_epoch << 6) + 63);
    send(blocker);
    send(later_one);
    send(near_one);
    while (!near_one.done) begin
      cycles(1);
    end
    cycles(16);
    memory.write_ready_percent = 100;
    drain();
    wait_now(later_one.done_now + 22 * 64);
    drain();
    late_copy_at_merge();

    // Check the order of the two bursts
    if (!near_one.staged || !later_one.staged) begin
      fail($sformatf("packets %0d and %0d were not both staged", near_one.id, later_one.id));
    end else if (near_one.staged_now > later_one.staged_now) begin
      fail($sformatf("packet %0d of epoch %0d was staged at %0d, after packet %0d of epoch %0d",
                     near_one.id, start_epoch, near_one.staged_now, later_one.id,
                     epoch_of(later_one.release_time, tick_shift)));
    end

    // Compare the staging counters with the model
    read_register(ADDR_FAR_OUT, value);
    if (value != 32'(memory.bursts_out)) begin
      fail($sformatf("FAR_OUT %0d, controller took %0d bursts", value, memory.bursts_out));
    end
    read_register(ADDR_FAR_IN, value);
    if (value != 32'(memory.bursts_in)) begin
      fail($sformatf("FAR_IN %0d, controller returned %0d bursts", value, memory.bursts_in));
    end
    $display("[%0d] staging: %0d bursts out, %0d back, %0d stored", current_now,
             memory.bursts_out, memory.bursts_in, memory.stored_count());
    check_idle_headroom("after the staging run");
  endtask

  // Wait until a packet, a copy and if possible a staging burst are in flight
  task automatic wait_mid_packet();
    for (int i = 0; i < 600; i++) begin
      if (source.current != null && source.beat > 0 && scoreboard.in_copy
          && (i > 300 || memory.open_burst != null)) begin
        break;
      end
      cycles(1);
    end
    $display("[%0d] in flight: ingress beat %0d, egress copy %0b, staging burst %0b", current_now,
             source.beat, scoreboard.in_copy, memory.open_burst != null);
  endtask

  // Check the ports and registers while the core is held in reset
  task automatic check_in_reset();
    logic [31:0] status;
    logic error;
    int waited;
    apb.read(ADDR_STATUS, status, error);
    waited = apb.last_wait;
    if (error || !status[3]) begin
      fail($sformatf("STATUS in core reset reads %h (pslverr %b), bit 3 clear", status, error));
    end
    if (waited != SPEC_LOCAL_WAITS) begin
      fail($sformatf("STATUS read in core reset took %0d wait states", waited));
    end
    expect_register(ADDR_ID, 32'h5450_0100, '1, "ID in core reset");
    if (apb.last_wait != SPEC_LOCAL_WAITS) begin
      fail($sformatf("ID read in core reset took %0d wait states", apb.last_wait));
    end
  endtask

  // Start a write in core reset and check that it ends only after the reset
  // The block is idle after a core reset, so a TIMING write raised in the reset takes effect
  // like a CTRL write. The bench takes the new TIMING when the write ends, before the ports open.
  task automatic write_across_reset(input logic [11:0] address, input logic [31:0] data,
                                    input string name);
    reset_write_busy = 1;
    fork
      begin
        logic error;
        apb.write(address, data, 4'hF, error);
        reset_write_busy = 0;
        if (!core_rst_n || error) begin
          fail($sformatf("%s write started in core reset ended with core_rst_n %b, pslverr %b",
                         name, core_rst_n, error));
        end else begin
          $display("[%0d] %s write started in core reset ended after it, %0d wait states",
                   current_now, name, apb.last_wait);
          if (address == ADDR_TIMING) begin
            tick_shift = int'(data[1:0]);
            dup_gap = int'(data[10:8]);
          end
        end
      end
    join_none
  endtask

  // Stage 2^16 one-cell packets and hold them out, then reset the core
  // Once all are written the block holds no cell, and the outstanding bursts alone keep it
  // from idle. The packets are released 10^6 cycles later, so none comes back in the phase,
  // and the reset drops them.
  task automatic outstanding_past_16_bits();
    localparam int BURSTS = 65536;
    longint bursts_start;
    longint release_time;
    logic [31:0] timing;
    logic [31:0] status;
    logic [31:0] free_cells;
    logic error;
    tpb_packet item;
    longint report_at;
    int closed;

    wait_idle();
    read_register(ADDR_TIMING, timing);
    bursts_start = memory.bursts_out;
    release_time = current_now + 1000000;
    $display("[%0d] core_reset: %0d far packets of one cell, released at %0d", current_now, BURSTS,
             release_time);
    for (int i = 0; i < BURSTS; i++) begin
      item = packet(1, 64, 1, RELEASE_ABSOLUTE, release_time);
      item.untracked = 1;
      send(item);
    end

    // Wait for the last burst and the free of its cell
    report_at = 8192;
    while (memory.bursts_out - bursts_start < BURSTS && current_now < release_time - 200000) begin
      cycles(256);
      if (memory.bursts_out - bursts_start >= report_at) begin
        $display("[%0d] core_reset: %0d bursts written", current_now, memory.bursts_out - bursts_start);
        report_at += 8192;
      end
    end
    cycles(32);
    $display("[%0d] core_reset: %0d bursts written, controller holds %0d", current_now,
             memory.bursts_out - bursts_start, memory.stored_count());
    if (memory.stored_count() != BURSTS) begin
      fail($sformatf("controller holds %0d bursts, expected %0d", memory.stored_count(), BURSTS));
    end
    read_register(ADDR_FREE_CELLS, free_cells);
    if (free_cells != 1024) begin
      fail($sformatf("FREE_CELLS %0d with every packet staged", free_cells));
    end

    // Expect the block busy and a TIMING write refused
    read_register(ADDR_STATUS, status);
    if (status[0]) begin
      fail($sformatf("STATUS %h shows idle with %0d bursts outstanding", status, BURSTS));
    end
    apb.write(ADDR_TIMING, timing ^ 32'h1, 4'hF, error);
    if (!error) begin
      fail($sformatf("TIMING write with %0d bursts outstanding gave no pslverr", BURSTS));
    end
    expect_register(ADDR_TIMING, timing, '1, "TIMING after a write refused for outstanding bursts");

    // Drop the bursts with a core reset
    enter_core_reset();
    cycles(20);
    source.queue.delete();
    leave_core_reset(closed);
    wait_idle();
    $display("[%0d] core_reset: idle again after the reset, controller holds %0d bursts", current_now,
             memory.stored_count());
  endtask

  // Core reset alone, in mid-traffic, at each rate and inside a switch
  task automatic run_core_reset();
    int closed;
    set_timing(1, 1);
    stale_bursts();
    send(packet(2, 64, 0, RELEASE_DELAY, 100));
    queue_traffic(1200, 10, 3, 60, 200, 500, 700);
    cycles(500);
    expect_register(ADDR_DROP_COPY0, 1, '1, "DROP_COPY0 before the reset");
    wait_mid_packet();

    // Reset at 400G with the line clock stopped for a while
    enter_core_reset();
    cycles(10);
    hi_running = 0;
    $display("[%0d] clk_line_hi stopped inside the reset", current_now);
    #(25ns);
    hi_running = 1;
    check_in_reset();
    write_across_reset(ADDR_CTRL, 32'h1, "CTRL");
    source.queue.delete();
    send(packet(3, 40, 2, RELEASE_DELAY, 90));
    queue_traffic(900, 10, 3, 60, 200, 500, 700);
    leave_core_reset(closed);
    wait (!reset_write_busy);
    expect_register(ADDR_DROP_COPY0, 0, '1, "DROP_COPY0 after the reset");
    expect_register(ADDR_TIMING, 32'h101, '1, "TIMING after the reset");
    cycles(700);

    // Reset at 100G
    switch_rate(0);
    cycles(300);
    wait_mid_packet();

    // Raise a TIMING write as the reset begins, before the APB domain can see the reload request
    write_across_reset(ADDR_TIMING, 32'h201, "TIMING");
    wait (apb_psel);
    enter_core_reset();
    cycles(30);
    source.queue.delete();
    send(packet(1, 9, 3, RELEASE_DELAY, 70));
    queue_traffic(700, 10, 3, 60, 200, 500, 700);
    leave_core_reset(closed);
    wait (!reset_write_busy);
    if (rate_ack !== 0) begin
      fail("rate_ack left 100G across a core reset with rate_sel at 100G");
    end
    expect_register(ADDR_TIMING, 32'h201, '1, "TIMING after a write across the reset");
    cycles(500);

    // Reset inside a switch back to 400G
    wait_mid_packet();
    egress_exempt = 1;
    #(0.37ns);
    rate_sel = 1;
    $display("[%0d] rate_sel -> 400G, core reset follows", current_now);
    cycles(4);
    enter_core_reset();
    cycles(40);
    check_in_reset();
    source.queue.delete();
    send(packet(2, 64, 1, RELEASE_DELAY, 80));
    queue_traffic(700, 10, 3, 60, 200, 500, 700);
    leave_core_reset(closed);
    switch_rate(1);
    drain();
    wait_now(current_now + 800);
    drain();
    stale_counts();
    outstanding_past_16_bits();
    resets_under_read();
  endtask

  // Reset the core under a waiting APB read, at TICK_SHIFT 0 and 1
  // The read of PKTS_OUT waits through the reset and is served ahead of the configuration
  // reload, so the reload can come after the sweep. The requests after each reset must start at
  // epoch 2 and rise by one (the controller model checks both) and must have caught up with
  // the service epoch plus two by the middle of the next epoch. Before the ports waited for
  // the scheduler to take the reloaded TICK_SHIFT, epoch 2 was requested twice at TICK_SHIFT
  // 1, and the requests started at epoch 3 at TICK_SHIFT 0.
  task automatic resets_under_read();
    int lengths[5] = '{5, 20, 40, 70, 100};
    int closed;
    longint epoch;
    tpb_packet item;

    for (int shift = 0; shift < 2; shift++) begin
      set_timing(shift, 0);
      foreach (lengths[k]) begin
        drain();
        $display("[%0d] core_reset: %0d ns reset under a read of PKTS_OUT, TICK_SHIFT %0d", current_now,
                 lengths[k], shift);
        reset_read_busy = 1;
        fork
          begin
            logic [31:0] value;
            read_register(ADDR_PKTS_OUT, value);
            reset_read_busy = 0;
          end
        join_none
        wait (apb_psel);
        #($urandom_range(0, 30) * 1ns);
        enter_core_reset();
        #(lengths[k] * 1ns);
        source.queue.delete();
        leave_core_reset(closed);
        wait (!reset_read_busy);

        // Send a packet through the new time base
        item = packet(2, 64, 1, RELEASE_DELAY, 150);
        send(item);

        // Check the requests against the service epoch in the middle of an epoch
        epoch = ((current_now >> shift) >> 6) + 1;
        wait_now(((epoch << 6) + 32) << shift);
        if (!memory.requested_any || memory.last_requested != 26'(epoch + 2)) begin
          fail($sformatf("epoch %0d requested last at now %0d after the reset, expected %0d",
                         memory.last_requested, current_now, epoch + 2));
        end
        drain();
      end
    end
  endtask

  // Hold all but 64 cells, then cycle copies of one-cell packets through the rest
  // Cells are taken lowest index first in each bank, so the held packets leave the last
  // cells of every bank to the copies, among them the heads of the last reference-count
  // words. The held packets fall due at the last tick of the second epoch ahead.
  task automatic fill_with_copies(int count, output tpb_packet last_held);
    longint epoch_start;
    int epoch_shift;
    logic [31:0] held_release;

    epoch_shift = tick_shift + 6;
    epoch_start = ((current_now >> epoch_shift) + 1) << epoch_shift;
    wait_now(epoch_start + 2);
    held_release = 32'(epoch_start + (2 << epoch_shift) + (63 << tick_shift));
    for (int i = 0; i < 60; i++) begin
      last_held = packet(16, 64, 1, RELEASE_ABSOLUTE, held_release);
      send(last_held);
    end
    for (int i = 0; i < count; i++) begin
      send(packet(1, $urandom_range(4, 64), 2 + i % 2, RELEASE_DELAY, 40));
    end
  endtask

  // Reset with copies partly sent, then send copies through the same heads
  // Every copy must leave once with its own data. A count that the sweep leaves behind ends
  // the copies early and frees the cell, and the stalled ingress writes it again at once.
  task automatic stale_counts();
    int closed;
    longint stalls;
    logic [31:0] free_cells;
    tpb_packet last_held;

    set_timing(3, 4);
    $display("[%0d] core_reset: store full of copies in flight", current_now);
    stalls = source.stall_cycles;
    fill_with_copies(400, last_held);
    while (!last_held.done) begin
      cycles(1);
    end
    cycles(250);
    $display("[%0d] core_reset: %0d copies sent, ingress stalled for %0d cycles", current_now,
             reference.copies_sent, source.stall_cycles - stalls);
    if (source.stall_cycles - stalls < 100) begin
      fail("the store did not fill before the reset");
    end
    enter_core_reset();
    cycles(20);
    source.queue.delete();
    leave_core_reset(closed);
    expect_register(ADDR_TIMING, 32'h403, '1, "TIMING after the reset");

    // Send the same traffic again and check every copy
    $display("[%0d] core_reset: copies through the same heads after the reset", current_now);
    stalls = source.stall_cycles;
    fill_with_copies(300, last_held);
    while (!last_held.done) begin
      cycles(1);
    end
    cycles(250);
    $display("[%0d] core_reset: ingress stalled for %0d cycles on the full store", current_now,
             source.stall_cycles - stalls);
    if (source.stall_cycles - stalls < 100) begin
      fail("the store did not fill after the reset");
    end
    drain(20000);
    wait_idle();
    read_register(ADDR_FREE_CELLS, free_cells);
    if (free_cells != 1024) begin
      fail($sformatf("FREE_CELLS %0d when idle after the copies", free_cells));
    end
  endtask

  // APB reset alone, in mid-traffic
  task automatic run_apb_reset();
    logic [31:0] data;
    logic error;
    set_timing(1, 2);
    queue_traffic(1600, 5, 2, 80, 220, 500, 600);
    cycles(500);
    $display("[%0d] APB reset asserted", current_now);
    apb.enter_reset();
    repeat (6) @(posedge apb_pclk);
    apb.leave_reset_and_read(ADDR_TIMING, data, error);
    $display("[%0d] APB reset released, TIMING read in the first cycle: %h", current_now, data);
    if (error || (data & 32'h703) !== 32'h201) begin
      fail($sformatf("TIMING after the APB reset reads %h (pslverr %b), expected 201", data,
                     error));
    end
    expect_register(ADDR_CTRL, 32'h1, 32'h1, "CTRL");
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_TIMING, 32'h201, 32'h703, "TIMING");
    drain();
    $display("[%0d] second APB reset during a read", current_now);
    queue_traffic(400, 0, 2, 80, 220, 0, 0);
    cycles(200);
    apb.enter_reset();
    repeat (3) @(posedge apb_pclk);
    apb.leave_reset_and_read(ADDR_STATUS, data, error);
    if (error) begin
      fail("STATUS read in the first cycle after the APB reset gave pslverr");
    end
    drain();
    expect_register(ADDR_TIMING, 32'h201, 32'h703, "TIMING");
  endtask

  // Switch the rate under traffic
  task automatic run_rate_switch();
    queue_traffic(5000, 8, 2, 80, 480, 900, 1100);
    cycles(400);
    switch_rate(0);
    cycles(300);
    switch_rate(1);
    cycles(200);

    // Hold the partners' confirmation back
    confirm_delay = 300;
    switch_rate(0);
    confirm_delay = 6;
    cycles(200);
    follow_delay = 40;
    switch_rate(1);
    follow_delay = 6;
    cycles(100);
    switch_rate(0);
    cycles(100);
    switch_rate(1);
    drain();
    wait_now(current_now + 1200);
    drain();
    $display("[%0d] rate switch: %0d partner switches", current_now, switches_done);
  endtask

  // Hold or free the egress and the staging writes
  task automatic hold_outputs(bit hold);
    if (hold) begin
      egress_exempt = 1;
      order_exempt = 1;
      sink.paused = 1;
      memory.write_ready_percent = 0;
    end else begin
      sink.paused = 0;
      memory.write_ready_percent = 100;
      cycles(400);
      egress_exempt = 0;
      order_exempt = 0;
      reference.quiet(current_now + 400);
    end
  endtask

  // Drops, edges, full stores and backpressure
  task automatic run_limits();
    tpb_packet item;
    tpb_packet far_edge;
    logic [31:0] value;
    logic [31:0] room;

    // Drops and edge releases
    $display("[%0d] limits: copy count 0 and 15, delay 2^30, oversize, late", current_now);
    send(packet(3, 20, 0, RELEASE_DELAY, 100));
    send(packet(1, 64, 0, RELEASE_DELAY, 100));
    send(packet(5, 64, 15, RELEASE_DELAY, 160));
    send(packet(1, 2, 15, RELEASE_DELAY, 170));
    send(packet(24, 33, 15, RELEASE_DELAY, 180));
    drain();
    item = packet(2, 10, 1, RELEASE_DELAY, 1 << 30);
    item.idle_before = 30;
    send(item);
    send(packet(257, 64, 1, RELEASE_DELAY, 150));
    send(packet(4, 17, 2, RELEASE_DELAY, 150));
    drain();
    send(packet(2, 8, 2, RELEASE_DELAY, -100));
    send(packet(1, 8, 1, RELEASE_DELAY, 0));
    send(packet(1, 8, 1, RELEASE_DELAY, 2));
    send(packet(3, 8, 3, RELEASE_DELAY, -2));
    item = packet(2, 9, 1, RELEASE_DELAY, 60);
    item.last_keep = 64'h0105;
    item.last_bytes = 9;
    send(item);
    drain();
    expect_register(ADDR_DROP_COPY0, 2, '1, "DROP_COPY0");
    expect_register(ADDR_DROP_DELAY, 1, '1, "DROP_DELAY");
    expect_register(ADDR_DROP_OVERSIZE, 1, '1, "DROP_OVERSIZE");

    $display("[%0d] limits: last near tick and first far tick", current_now);
    item = packet(3, 64, 2, RELEASE_EPOCH, 2);
    item.tick_offset = 63;
    send(item);
    item = packet(3, 64, 2, RELEASE_EPOCH, 3);
    item.tick_offset = 0;
    send(item);
    item = packet(1, 64, 1, RELEASE_EPOCH, 3);
    item.tick_offset = 0;
    item.idle_before = 200;
    send(item);
    drain();
    wait_now(current_now + 1100);
    drain();

    // Fill the cell store with the egress and the staging writes held
    $display("[%0d] limits: full cell store", current_now);
    hold_outputs(1);
    for (int i = 0; i < 72; i++) begin
      send(packet(16, 64, 1, RELEASE_DELAY, 60));
    end
    while (source.stall_run < 200 && source.busy()) begin
      cycles(1);
    end
    read_register(ADDR_FREE_CELLS, value);
    $display("[%0d] limits: ingress stalled for %0d cycles, FREE_CELLS %0d", current_now,
             source.stall_run, value);
    if (source.stall_run < 200) begin
      fail("the ingress never stalled on a full cell store");
    end
    if (value > 16) begin
      fail($sformatf("ingress stalled with %0d cells free", value));
    end
    hold_outputs(0);
    drain(8000, 1000);

    // Run out of descriptors with fifteen copies of one-cell packets
    set_timing(3, 0);
    $display("[%0d] limits: descriptor store exhausted", current_now);
    hold_outputs(1);
    for (int i = 0; i < 100; i++) begin
      send(packet(1, 60, 15, RELEASE_DELAY, 64));
    end
    while (source.stall_run < 200 && source.busy()) begin
      cycles(1);
    end
    read_register(ADDR_FREE_DESC, value);
    read_register(ADDR_DESC_ROOM, room);
    $display("[%0d] limits: ingress stalled for %0d cycles, FREE_DESC %0d, DESC_ROOM %0d",
             current_now, source.stall_run, value, room);
    if (source.stall_run < 200) begin
      fail("the ingress never stalled on the descriptor store");
    end
    if (room >= SPEC_MAX_PROMISE) begin
      fail($sformatf("ingress stalled with a headroom of %0d, a packet of 15 copies needs %0d", room,
                     SPEC_MAX_PROMISE));
    end
    if (room != value) begin
      fail($sformatf("headroom %0d differs from the %0d free descriptors with every packet issued",
                     room, value));
    end
    hold_outputs(0);
    drain(8000, 2000);
    set_timing(2, 0);

    // Back-pressure every port
    $display("[%0d] limits: backpressure on every port", current_now);
    reference.slack = 256;
    sink.ready_percent = 55;
    source.gap_percent = 30;
    memory.write_ready_percent = 60;
    memory.read_gap_percent = 40;
    memory.request_offset = 0;
    memory.sweep_offsets = 1;
    memory.request_wait_limit = 24;
    queue_traffic(2500, 20, 4, 100, 500, 900, 1000);
    drain(40000);
    wait_now(current_now + 1300);
    drain(40000);
    sink.ready_percent = 100;
    source.gap_percent = 0;
    memory.write_ready_percent = 100;
    memory.read_gap_percent = 0;
    memory.request_offset = -1;
    memory.sweep_offsets = 0;

    // Return the promise of a cut packet's copies
    $display("[%0d] limits: headroom after a cut packet of four copies", current_now);
    send(packet(260, 64, 4, RELEASE_DELAY, 150));
    drain();
    check_idle_headroom("after the limits");

    delays_near_half_range();

    // Leave one packet a cycle short of the delay limit
    far_edge = packet(2, 64, 1, RELEASE_DELAY, (1 << 30) - 1);
    far_edge.idle_before = 20;
    send(far_edge);
    cycles(600);
    if (far_edge.copy_start_now >= 0) begin
      fail("the packet released 2^30 - 1 cycles ahead has left");
    end
    drain();
  endtask

  // Send packets whose delay lies within a long packet of -2^31
  // The enqueue unit sees each packet some cycles after its first beat, by when R - now has
  // passed -2^31. Each copy must still be appended to the slot in service, leave at once and be
  // counted late, and nothing may be written to the controller.
  task automatic delays_near_half_range();
    longint bursts_start;
    logic [31:0] late_count;
    tpb_packet items[3];
    set_timing(1, 0);
    $display("[%0d] limits: delays of -2^31, -2^31 + 3 and -2^31 + 100 at TICK_SHIFT 1", current_now);
    write_register(ADDR_LATE, 32'h0);
    bursts_start = memory.bursts_out;
    items[0] = packet(1, 64, 1, RELEASE_DELAY, -(longint'(1) << 31));
    items[1] = packet(1, 64, 3, RELEASE_DELAY, -(longint'(1) << 31) + 3);
    items[2] = packet(200, 64, 2, RELEASE_DELAY, -(longint'(1) << 31) + 100);
    foreach (items[i]) begin
      items[i].idle_before = 20;
      send(items[i]);
    end
    drain();
    foreach (items[i]) begin
      $display("[%0d] limits: packet %0d, first beat at %0d, last beat at %0d, left at %0d",
               current_now, items[i].id, items[i].start_now, items[i].done_now,
               items[i].copy_start_now);
      if (items[i].copy_start_now < 0 || items[i].copy_start_now > items[i].done_now + 24) begin
        fail($sformatf("packet %0d with a delay of %0d did not leave within 24 cycles of its last beat",
                       items[i].id, int'(items[i].release_time - 32'(items[i].start_now))));
      end
    end
    read_register(ADDR_LATE, late_count);
    $display("[%0d] limits: LATE %0d, %0d bursts written", current_now, late_count,
             memory.bursts_out - bursts_start);
    if (late_count != 6) begin
      fail($sformatf("LATE counted %0d of the 6 copies released 2^31 cycles back", late_count));
    end
    if (memory.bursts_out != bursts_start) begin
      fail($sformatf("%0d packets released 2^31 cycles back were written to the controller",
                     memory.bursts_out - bursts_start));
    end
    set_timing(2, 0);
  endtask

  // Strand a packet of S + 7 on the later list behind packets of S + 20, under a slow controller
  // At TICK_SHIFT 2 the later list holds packets of S + 20 and then packet P of S + 7. For five
  // epochs the controller takes one write beat in seven and a stream of far packets five and six
  // epochs ahead keeps the nearer lists busy, so the later list moves down unserved and takes
  // the stream's packets of its epoch behind P. P's epoch is requested at S + 5, while P still
  // stands behind the packets of S + 20, and P must leave at its release all the same.
  task automatic later_list_behind_slow_controller();
    longint start_epoch;
    longint epoch_length;
    longint late_start;
    tpb_packet later[3];
    tpb_packet stranded;
    tpb_packet follower;
    tpb_packet item;
    int streamed;
    logic [31:0] value;

    set_timing(2, 0);
    read_register(ADDR_LATE, value);
    late_start = value;
    epoch_length = 64 << tick_shift;
    start_epoch = (current_now / epoch_length) + 1;
    wait_now(start_epoch * epoch_length + 2);
    $display("[%0d] staging_stall: later list behind a slow controller from epoch %0d", current_now,
             start_epoch);
    memory.write_ready_every = 7;

    // Fill the lists of S + 3 to S + 6, then the later list, well inside epoch S
    for (int offset = 3; offset <= 6; offset++) begin
      send(packet(2, 64, 1, RELEASE_EPOCH, offset));
    end
    foreach (later[i]) begin
      later[i] = packet(64, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + 20) * 64 + 9 * i) << tick_shift);
      send(later[i]);
    end
    stranded = packet(1, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + 7) * 64) << tick_shift);
    send(stranded);
    follower = packet(3, 64, 2, RELEASE_ABSOLUTE, ((start_epoch + 7) * 64 + 2) << tick_shift);
    send(follower);

    // Keep the nearer lists fuller than the controller can drain for five epochs
    while (current_now < (start_epoch + 5) * epoch_length) begin
      item = packet(8, 64, 1, RELEASE_EPOCH, 5 + streamed % 2);
      streamed++;
      item.tick_offset = $urandom_range(0, 63);
      item.idle_before = 32;
      send(item);
      while (source.busy()) begin
        cycles(1);
      end
    end
    memory.write_ready_every = 0;
    $display("[%0d] staging_stall: controller at full rate again, %0d bursts stored, packet %0d staged %0b",
             current_now, memory.stored_count(), stranded.id, stranded.staged);

    // Expect P and its follower to leave at their releases
    wait_now((start_epoch + 8) * epoch_length);
    drain();
    check_on_time(stranded, "behind the later list");
    check_on_time(follower, "behind the later list");
    wait_now((start_epoch + 21) * epoch_length + 200);
    drain();
    foreach (later[i]) begin
      if (!later[i].staged || !later[i].returned) begin
        fail($sformatf("packet %0d of epoch %0d was not staged and returned", later[i].id,
                       start_epoch + 20));
      end
    end

    // Check that P still stood behind a packet of S + 20 when its epoch was requested
    if (!memory.request_now.exists(start_epoch + 7)) begin
      fail($sformatf("epoch %0d was never requested", start_epoch + 7));
    end else begin
      $display("[%0d] staging_stall: epoch %0d requested at %0d, last packet of epoch %0d staged at %0d",
               current_now, start_epoch + 7, memory.request_now[start_epoch + 7], start_epoch + 20,
               later[2].staged_now);
      if (stranded.staged || later[2].staged_now < memory.request_now[start_epoch + 7]) begin
        fail("the later list was served before the request, so the case was not reached");
      end
    end
    read_register(ADDR_LATE, value);
    $display("[%0d] staging_stall: packet %0d (release %0d) left at %0d, staged %0b; %0d copies late in all",
             current_now, stranded.id, stranded.release_time, stranded.copy_start_now,
             stranded.staged, value - late_start);
  endtask

  // Check that a packet's first copy left within L and 32 cycles of its due cycle
  function automatic void check_on_time(tpb_packet item, string where);
    longint due;
    due = tick_of(item.release_time, tick_shift) << tick_shift;
    if (item.copy_start_now < 0) begin
      fail($sformatf("packet %0d %s never left", item.id, where));
    end else if (item.copy_start_now > due + reference.latency + 32) begin
      fail($sformatf("packet %0d %s left at %0d, %0d cycles after its due cycle %0d", item.id,
                     where, item.copy_start_now, item.copy_start_now - due, due));
    end
  endfunction

  // Give the controller the room of the phase's longest delay, or the room of a plusarg
  function automatic void set_room(int beats, string setting);
    int forced;
    if ($value$plusargs({setting, "=%d"}, forced)) begin
      beats = forced;
    end
    memory.room_beats = beats;
    $display("[%0d] controller room %0d beats", current_now, beats);
  endfunction

  // Fill the controller with later epochs, then stage a packet of the next epoch to request
  // With room for the phase's longest delay the controller never waits. With less room
  // (+full_room=192) its memory is full of epochs S + 4 to S + 9 when the burst of S + 3
  // arrives, and the burst's beat waits for room that only the request of S + 3 can make.
  task automatic full_memory();
    longint start_epoch;
    longint epoch_length;
    tpb_packet nearest;

    epoch_length = 64 << tick_shift;
    start_epoch = (current_now / epoch_length) + 1;
    wait_now(start_epoch * epoch_length + 2);
    set_room(11 * epoch_length, "full_room");
    $display("[%0d] staging_stall: controller memory filled with epochs %0d to %0d", current_now,
             start_epoch + 5, start_epoch + 10);
    for (int offset = 5; offset <= 10; offset++) begin
      send(packet(32, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + offset) * 64 + 3) << tick_shift));
    end
    while (memory.beats_held() < 192 && current_now < (start_epoch + 1) * epoch_length) begin
      cycles(1);
    end
    wait_now((start_epoch + 1) * epoch_length + 2);
    $display("[%0d] staging_stall: controller holds %0d beats, packet of epoch %0d follows", current_now,
             memory.beats_held(), start_epoch + 4);
    nearest = packet(8, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + 4) * 64 + 40) << tick_shift);
    send(nearest);
    wait_now((start_epoch + 11) * epoch_length + 100);
    drain();
    check_on_time(nearest, "staged into a full memory");
    if (!nearest.staged) begin
      fail($sformatf("packet %0d was not staged", nearest.id));
    end
    $display("[%0d] staging_stall: packet %0d of epoch %0d left at %0d, %0d beats held at most",
             current_now, nearest.id, start_epoch + 4, nearest.copy_start_now, memory.most_held);
  endtask

  // Switch the rate while bursts return and a write burst waits for room
  // The controller frees room only as the block takes beats back. With less room
  // (+switch_room=160) the write beat that the switch waits for finds none, because the
  // switch has closed the read channel.
  task automatic switch_during_returns();
    longint start_epoch;
    longint epoch_length;
    tpb_packet later;

    epoch_length = 64 << tick_shift;
    start_epoch = (current_now / epoch_length) + 1;
    wait_now(start_epoch * epoch_length + 2);
    set_room(10 * epoch_length, "switch_room");
    $display("[%0d] staging_stall: rate switch while bursts of epoch %0d return", current_now,
             start_epoch + 3);
    memory.read_gap_percent = 85;
    for (int i = 0; i < 4; i++) begin
      send(packet(32, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + 3) * 64 + 10 * i) << tick_shift));
    end
    later = packet(64, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + 6) * 64 + 5) << tick_shift);
    send(later);

    // Start the switch once a burst returns and a write burst is open
    // The returns pause as the switch starts, as from a slow memory, so that no return beat
    // makes room between the request for the switch and the closing of the read channel.
    while (!(memory.sending != null && memory.open_burst != null)
           && current_now < (start_epoch + 3) * epoch_length) begin
      cycles(1);
    end
    $display("[%0d] staging_stall: %0d beats held, return open %0b, write burst open %0b", current_now,
             memory.beats_held(), memory.sending != null, memory.open_burst != null);
    memory.read_gap_percent = 100;
    switch_rate(0);
    memory.read_gap_percent = 0;
    cycles(200);
    switch_rate(1);
    wait_now((start_epoch + 7) * epoch_length + 100);
    drain();
    check_on_time(later, "written across the switch");
  endtask

  // Park far packets behind two held bursts while the nearest far list merges at each epoch
  // At TICK_SHIFT 0 the controller holds stg_wr_ready low for twelve epochs once two bursts
  // fill the staging-out engine. A far packet of one copy parks on its list first, and the
  // headroom then shows its promise less its two words. Two far packets four epochs ahead
  // follow in each epoch, so from the fourth epoch on the nearest list, which the walk leaves
  // unserved, is merged with the next at every epoch change. Each link word must come out of
  // the promise of the packet behind it, so DESC_ROOM, read before FREE_DESC, never exceeds it.
  task automatic merges_behind_held_bursts();
    longint start_epoch;
    int polls;
    int least_margin;
    logic [31:0] room;
    logic [31:0] free;
    tpb_packet held[2];
    tpb_packet parked;
    tpb_packet items[$];
    tpb_packet item;

    set_timing(0, 0);
    start_epoch = (current_now >> 6) + 1;
    wait_now((start_epoch << 6) + 2);
    $display("[%0d] staging_stall: write channel held from epoch %0d, far lists merged behind it",
             current_now, start_epoch);
    memory.write_ready_percent = 0;
    foreach (held[i]) begin
      held[i] = packet(8, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + 20) << 6) + 9 * i);
      send(held[i]);
    end
    parked = packet(1, 64, 1, RELEASE_ABSOLUTE, ((start_epoch + 6) << 6) + 20);
    parked.idle_before = 24;
    send(parked);
    while (!parked.done) begin
      cycles(1);
    end
    cycles(8);

    // Expect the parked packet's promise less its two words
    expect_register(ADDR_FREE_DESC, SPEC_IDLE_FREE_DESC - 2, '1, "FREE_DESC with one far packet parked");
    expect_register(ADDR_DESC_ROOM, SPEC_IDLE_FREE_DESC - 3, '1, "DESC_ROOM with one far packet parked");

    // Merge the nearest list at every epoch change while the bursts stay held
    // The reads take about two epochs a pair, so they run beside the packets.
    least_margin = 1 << 20;
    fork
      begin
        for (longint epoch = start_epoch + 1; epoch <= start_epoch + 12; epoch++) begin
          wait_now((epoch << 6) + 8);
          for (int i = 0; i < 2; i++) begin
            item = packet(1, 64, 1, RELEASE_ABSOLUTE, ((epoch + 4) << 6) + 30 + i);
            items.push_back(item);
            send(item);
          end
        end
      end
      begin
        while (current_now < (start_epoch + 13) << 6) begin
          read_register(ADDR_DESC_ROOM, room);
          read_register(ADDR_FREE_DESC, free);
          polls++;
          if (int'(free) - int'(room) < least_margin) begin
            least_margin = int'(free) - int'(room);
          end
          if (room > free) begin
            fail($sformatf("DESC_ROOM %0d above FREE_DESC %0d with the write channel held", room, free));
          end
        end
      end
    join
    $display("[%0d] staging_stall: %0d polls over twelve merges, FREE_DESC less DESC_ROOM %0d at least",
             current_now, polls, least_margin);

    // Open the channel and expect every packet at its release
    memory.write_ready_percent = 100;
    wait_now((start_epoch + 22) << 6);
    drain();
    check_on_time(parked, "parked behind the held bursts");
    foreach (items[i]) begin
      check_on_time(items[i], "merged behind the held bursts");
    end
    foreach (held[i]) begin
      check_on_time(held[i], "held on the write channel");
    end
    check_idle_headroom("after the merges behind held bursts");
  endtask

  // Far lists and controller room under a slow or full controller
  task automatic run_staging_stall();
    later_list_behind_slow_controller();
    full_memory();
    switch_during_returns();
    merges_behind_held_bursts();
    if (memory.room_refusals != 0) begin
      $display("[%0d] staging_stall: controller held write beats for room in %0d cycles", current_now,
               memory.room_refusals);
    end
  endtask

  // Fill every descriptor with copies due in one slot, then send a packet due 40 ticks earlier
  // At 100G and TICK_SHIFT 3, 68 one-cell packets of 15 copies and one of 3, all due in tick 190
  // of an epoch, arrive from its tick 0. Their appends and placeholders need more descriptors
  // than are free, so the packet behind them, due in the empty slot of tick 150, waits in the
  // enqueue pipeline while the slot in service passes its slot. Descriptors come back only
  // once tick 190 is served. A packet whose last beat was accepted 16 cycles before its due
  // cycle must leave at its release; a packet that the ingress holds until descriptors come
  // back must leave once they do and count late. The frozen RTL of e82a413 accepted the packet
  // and left it 1,347 cycles late (design review R34).
  task automatic run_descriptor_wait();
    longint base_tick;
    longint late_start;
    longint due;
    logic [31:0] value;
    int free_least;
    tpb_packet early;

    switch_rate(0);
    set_timing(3, 0);
    read_register(ADDR_LATE, value);
    late_start = value;
    base_tick = ((current_now >> 9) + 1) << 6;
    wait_now(base_tick << 3);
    $display("[%0d] descriptor_wait: 1,023 copies due in tick %0d, one copy in tick %0d", current_now,
             base_tick + 190, base_tick + 150);
    for (int i = 0; i < 69; i++) begin
      send(packet(1, 64, (i < 68) ? 15 : 3, RELEASE_ABSOLUTE, (base_tick + 190) << 3));
    end
    early = packet(1, 64, 1, RELEASE_ABSOLUTE, (base_tick + 150) << 3);
    send(early);

    // Follow the free descriptors until the early packet's tick
    due = (base_tick + 150) << 3;
    free_least = 1 << 20;
    while (current_now < due + 40) begin
      read_register(ADDR_FREE_DESC, value);
      free_least = (int'(value) < free_least) ? int'(value) : free_least;
    end
    $display("[%0d] descriptor_wait: %0d descriptors free at least, packet %0d in at %0d, ingress stalled %0d cycles",
             current_now, free_least, early.id, early.done_now, source.stall_cycles);

    // Expect no deadlock, then the early copy at its release
    wait_now(((base_tick + 190) << 3) + 1200);
    drain(20000);
    read_register(ADDR_LATE, value);
    $display("[%0d] descriptor_wait: packet %0d due at %0d left at %0d, %0d copies counted late",
             current_now, early.id, due, early.copy_start_now, value - late_start);
    if (early.copy_start_now < 0) begin
      fail($sformatf("packet %0d due in tick %0d never left", early.id, base_tick + 150));
    end else if (early.done_now + 16 > due) begin
      // Held at the ingress until descriptors came back: the release guarantee needs the last
      // beat accepted 16 cycles before the due cycle, so the copy counts late
      if (value == late_start) begin
        fail($sformatf("packet %0d, accepted after its due cycle, was not counted late", early.id));
      end
    end else if (early.copy_start_now > due + reference.latency + 32) begin
      fail($sformatf("packet %0d, in %0d cycles before its release, left %0d cycles late, after the copies of tick %0d",
                     early.id, due - early.done_now, early.copy_start_now - due, base_tick + 190));
    end
    wait_idle();
    expect_register(ADDR_FREE_DESC, SPEC_IDLE_FREE_DESC, '1, "FREE_DESC after the full slot");
    switch_rate(1);
    diverted_short_packets(2);
    mixed_short_packets(5, 3000);
    far_reads_during_walk(3);
  endtask

  // Offer 100 one-cell packets of four copies, all released 300 cycles after the first
  // At TICK_SHIFT 0 most of them are far on arrival, and their epoch is requested before the
  // staging-out engine reaches them, so it diverts them to the enqueue unit while the later
  // ones arrive near or late. Diverted and late packets are appended behind their release, so
  // the order and idle-egress checks are held for these packets, and the phase judges instead
  // that the ingress takes every packet and that every copy leaves once. Before the walk at
  // rest stopped requesting reads, the second round stopped for good with 15 packets not taken.
  task automatic diverted_short_packets(int rounds);
    longint start;
    longint release_time;
    int taken;
    tpb_packet items[$];
    tpb_packet item;

    set_timing(0, 1);
    for (int round = 0; round < rounds; round++) begin
      wait_idle();
      drive_point();
      order_exempt = 1;
      start = current_now;
      release_time = start + 300;
      $display("[%0d] descriptor_wait: 100 one-cell packets of four copies released at %0d",
               current_now, release_time);
      items.delete();
      for (int i = 0; i < 100; i++) begin
        item = packet(1, 64, 4, RELEASE_ABSOLUTE, release_time);
        items.push_back(item);
        send(item);
      end

      // Expect every packet taken
      while (source.busy() && current_now < start + 2000) begin
        cycles(1);
      end
      taken = 0;
      foreach (items[i]) begin
        taken += items[i].done;
      end
      if (taken != 100) begin
        fail($sformatf("ingress took %0d of 100 packets by %0d", taken, current_now));
      end

      // Expect every copy out once the release has come
      wait_now(release_time + 16);
      drain(4000);
      order_exempt = 0;
      foreach (items[i]) begin
        if (items[i].copy_start_now < 0) begin
          fail($sformatf("packet %0d released at %0d never left", items[i].id, release_time));
          break;
        end
      end
      $display("[%0d] descriptor_wait: round %0d ended, %0d packets taken",
               current_now, round, taken);
    end
    check_idle_headroom("after the diverted packets");
  endtask

  // Offer back-to-back one-cell packets, near and far, with a few late, negative and dropped
  // At TICK_SHIFT 3 a quarter of the packets are far, 1,600 to 3,000 cycles ahead, and the
  // rest near, 20 to 500 cycles ahead. The far lists fill faster than the staging-out engine
  // pops them, so the ingress is held by the headroom and far packets divert. As above, order
  // and idle egress are not judged, only that every packet is taken and every copy leaves.
  // Before the walk at rest stopped requesting reads, most rounds of 3,000 packets stopped.
  task automatic mixed_short_packets(int rounds, int count);
    int choice;
    int copies;
    longint delay;
    longint start;
    tpb_packet item;

    set_timing(3, 0);
    for (int round = 0; round < rounds; round++) begin
      wait_idle();
      order_exempt = 1;
      start = current_now;
      $display("[%0d] descriptor_wait: %0d one-cell packets, a quarter far, round %0d", current_now,
               count, round);

      // Draw 2% late, 2% negative, 2% dropped and a quarter far
      for (int i = 0; i < count; i++) begin
        choice = $urandom_range(99);
        copies = 1;
        if (choice < 2) begin
          delay = $urandom_range(0, 8);
        end else if (choice < 4) begin
          delay = -longint'($urandom_range(1, 400));
        end else if (choice < 6) begin
          delay = $urandom_range(20, 500);
          copies = 0;
        end else if (choice < 31) begin
          delay = $urandom_range(1600, 3000);
        end else begin
          delay = $urandom_range(20, 500);
        end
        item = packet(1, $urandom_range(4, 64), copies, RELEASE_DELAY, delay);
        send(item);
      end

      // Expect every packet taken, then every copy out
      while (source.busy() && current_now < start + 4 * count) begin
        cycles(1);
      end
      if (source.busy()) begin
        fail($sformatf("ingress stopped with %0d packets queued", source.queue.size()));
      end
      wait_now(current_now + 3200);
      drain(8000);
      order_exempt = 0;
      $display("[%0d] descriptor_wait: round %0d ended, %0d copies sent so far", current_now, round,
               reference.copies_sent);
    end
    check_idle_headroom("after the mixed packets");
  endtask

  // Offer far and near packets while the walk crosses a slot of 600 one-cell copies
  // At TICK_SHIFT 3 the walk reads a descriptor in nearly every cycle for 600 cycles, and the
  // head read of the next slot, which port 1 takes only at the tail, stays on offer all the
  // while. The staging-out engine's reads of the far words must not wait for that read, and
  // the descriptor writes of the packets arriving meanwhile must not wait for a staging-out
  // read that has not been granted. The near packets come at half a cell a cycle with
  // headroom and free cells to spare, so the ingress may stall only for a few cycles at a
  // time. Before the grant followed the read that port 1 takes, the write buffer filled with
  // writes for the macro that the staging-out engine waited on, and the ingress stalled for
  // 237 to 491 cycles in a row, until the walk reached the tail.
  task automatic far_reads_during_walk(int rounds);
    localparam int STALL_LIMIT = 16;
    longint base_tick;
    longint start;
    longint stall_start;
    longint last_release;
    int staged;
    int slowest_stage;
    tpb_packet far_items[$];
    tpb_packet item;

    set_timing(3, 0);
    for (int round = 0; round < rounds; round++) begin
      wait_idle();
      drive_point();

      // Fill one slot with 40 packets of 15 copies and the next slot with one copy
      base_tick = ((((current_now + 1000) >> 3) >> 6) + 1) << 6;
      $display("[%0d] descriptor_wait: 600 copies due in tick %0d, one copy in tick %0d", current_now,
               base_tick, base_tick + 1);
      for (int i = 0; i < 40; i++) begin
        send(packet(1, 64, 15, RELEASE_ABSOLUTE, base_tick << 3));
      end
      send(packet(1, 64, 1, RELEASE_ABSOLUTE, (base_tick + 1) << 3));
      wait_now((base_tick << 3) + 40);

      // Offer far and near packets during the walk
      source.gap_percent = 50;
      source.longest_stall = 0;
      stall_start = source.stall_cycles;
      start = current_now;
      far_items.delete();
      for (int i = 0; i < 160; i++) begin
        if (i % 16 == 0) begin
          item = packet(2, 64, 1, RELEASE_DELAY, 3000 + i);
          far_items.push_back(item);
        end else begin
          item = packet(1, 64, 1, RELEASE_DELAY, 700 + 2 * i);
        end
        send(item);
      end
      while (source.busy() && current_now < start + 2000) begin
        cycles(1);
      end
      source.gap_percent = 0;
      staged = 0;
      slowest_stage = 0;
      foreach (far_items[i]) begin
        if (far_items[i].staged) begin
          staged++;
          if (far_items[i].staged_now - far_items[i].done_now > slowest_stage) begin
            slowest_stage = far_items[i].staged_now - far_items[i].done_now;
          end
        end
      end
      $display("[%0d] descriptor_wait: 160 packets in by %0d, ingress stalled %0d cycles, longest %0d, %0d of 10 far packets staged, slowest %0d cycles after its last beat",
               current_now, current_now - start, source.stall_cycles - stall_start,
               source.longest_stall, staged, slowest_stage);
      if (source.longest_stall > STALL_LIMIT) begin
        fail($sformatf("ingress stalled %0d cycles in a row at half a cell a cycle during a walk",
                       source.longest_stall));
      end

      // Expect every copy out, the far ones once returned
      last_release = 0;
      foreach (far_items[i]) begin
        if (longint'(far_items[i].release_time) > last_release) begin
          last_release = far_items[i].release_time;
        end
      end
      wait_now(last_release + 64);
      drain(8000);
      $display("[%0d] descriptor_wait: far reads round %0d ended, %0d copies sent so far", current_now,
               round, reference.copies_sent);
    end
    check_idle_headroom("after the far reads during a walk");
  endtask

  // Stage far packets, reset the core alone, and run until their epoch is requested again
  // The controller shares the core reset, so it drops the bursts and the block sends none of
  // them after the reset. With +memory_keeps_bursts it keeps them, which breaks that duty, and
  // it returns them when the block requests their epoch in its new time base.
  task automatic stale_bursts();
    int closed;
    longint epoch_length;
    longint old_epoch;
    longint bursts_in;
    tpb_packet item;

    memory.keep_across_reset = $test$plusargs("memory_keeps_bursts");
    epoch_length = 64 << tick_shift;
    old_epoch = current_now / epoch_length + 20;
    $display("[%0d] core_reset: far packets of epoch %0d staged before the reset", current_now,
             old_epoch);
    for (int i = 0; i < 3; i++) begin
      item = packet(4 + i, 64, 2, RELEASE_ABSOLUTE, (old_epoch * 64 + 7 * i) << tick_shift);
      send(item);
    end
    while (memory.stored_count() < 3 && current_now < (old_epoch - 4) * epoch_length) begin
      cycles(1);
    end
    $display("[%0d] core_reset: controller holds %0d bursts", current_now, memory.stored_count());
    enter_core_reset();
    cycles(20);
    source.queue.delete();
    leave_core_reset(closed);
    bursts_in = memory.bursts_in;

    // Run past the request of the old epoch in the new time base
    while (!(memory.requested_any && memory.last_requested >= 26'(old_epoch))) begin
      cycles(16);
    end
    $display("[%0d] core_reset: epoch %0d requested after the reset", current_now, old_epoch);
    wait_now((old_epoch + 1) * epoch_length + 100);
    drain();
    if (memory.bursts_in != bursts_in) begin
      fail($sformatf("controller returned %0d bursts from before the core reset",
                     memory.bursts_in - bursts_in));
    end
    memory.keep_across_reset = 0;
  endtask

  // Offer one-cell far packets at a rate, and measure what the block stages and returns
  // A 64-byte frame at 400G line rate is 0.56 packets a cycle, and at TICK_SHIFT 2 a delay of
  // 1,100 to 1,200 cycles makes every such packet far. Every copy must leave at its release,
  // and where the block can't keep up, s_axis_tready must hold the line back instead.
  task automatic short_far_packets(int gap, int packets_wanted);
    logic [31:0] value;
    longint late_start;
    longint window_start;
    longint accepted_start;
    longint staged_start;
    longint returned_start;
    int late_packets;
    real accepted_rate;
    real staged_rate;
    real returned_rate;
    tpb_packet items[$];
    tpb_packet item;

    read_register(ADDR_LATE, value);
    late_start = value;
    source.gap_percent = gap;
    $display("[%0d] far_short: %0d one-cell far packets with %0d%% of ingress cycles empty", current_now,
             packets_wanted, gap);
    for (int i = 0; i < packets_wanted; i++) begin
      item = packet(1, random_bytes(), 1, RELEASE_DELAY, $urandom_range(1100, 1200));
      items.push_back(item);
      send(item);
    end

    // Measure the rates once returns flow
    wait_now(current_now + 1600);
    window_start = current_now;
    accepted_start = source.packets_accepted;
    staged_start = memory.bursts_out;
    returned_start = memory.bursts_in;
    wait_now(window_start + 2000);
    accepted_rate = real'(source.packets_accepted - accepted_start) / 2000.0;
    staged_rate = real'(memory.bursts_out - staged_start) / 2000.0;
    returned_rate = real'(memory.bursts_in - returned_start) / 2000.0;
    $display("[%0d] far_short: %0.4f packets accepted, %0.4f staged and %0.4f returned a cycle, %0d diverted",
             current_now, accepted_rate, staged_rate, returned_rate, reference.far_diverted);
    $display("FIGURE far_packets_per_cycle %0.4f", accepted_rate);

    // Expect every copy at its release
    while (source.busy()) begin
      cycles(64);
    end
    wait_now(current_now + 1400);
    drain(20000);
    source.gap_percent = 0;
    foreach (items[i]) begin
      if (items[i].copy_start_now > (tick_of(items[i].release_time, tick_shift) << tick_shift)
                                    + reference.latency + 32) begin
        late_packets++;
      end
    end
    read_register(ADDR_LATE, value);
    $display("[%0d] far_short: %0d of %0d packets left late, LATE counted %0d", current_now,
             late_packets, items.size(), value - late_start);
    if (late_packets != 0 || value != late_start) begin
      fail($sformatf("%0d one-cell far packets left late, LATE counted %0d", late_packets,
                     value - late_start));
    end
  endtask

  // Send packets due soon behind a backlog of far packets
  // The hundred packets released 900 cycles on are far at TICK_SHIFT 2, and each takes two
  // descriptor writes at the issue stage. This run fails and stays out of the twelve.
  task automatic run_far_backlog();
    copies_past_full_store();
  endtask

  // One-cell far packets at line rate, or with +far_gap=N at N% empty ingress cycles
  task automatic run_far_short();
    int gap;
    set_timing(2, 0);
    gap = 44;
    void'($value$plusargs("far_gap=%d", gap));
    short_far_packets(gap, 1900);
    check_idle_headroom("after one-cell far packets");
  endtask

  // Wait for idle and compare the headroom with the free descriptors
  // Every promise has then come back, so a difference is a leak in the count.
  task automatic check_idle_headroom(string when);
    wait_idle();
    cycles(8);
    expect_register(ADDR_DESC_ROOM, SPEC_IDLE_FREE_DESC, '1, $sformatf("DESC_ROOM %s", when));
    expect_register(ADDR_FREE_DESC, SPEC_IDLE_FREE_DESC, '1, $sformatf("FREE_DESC %s", when));
  endtask

  // Measure input and output over a window of core cycles
  task automatic measure_rates(longint length, output real in_rate, output real out_rate);
    longint window_start;
    longint cells_start;
    longint beats_start;
    window_start = current_now;
    cells_start = source.cells_accepted;
    beats_start = sink.beats;
    wait_now(window_start + length);
    in_rate = real'(source.cells_accepted - cells_start) / real'(current_now - window_start);
    out_rate = real'(sink.beats - beats_start) / real'(current_now - window_start);
  endtask

  // Queue packets that share one release, so the egress keeps a backlog
  task automatic queue_backlog(int cells_wanted, longint release_time);
    int cells;
    tpb_packet item;
    while (cells < cells_wanted) begin
      item = packet(random_size(), random_bytes(), 1, RELEASE_ABSOLUTE, release_time);
      send(item);
      cells += item.cells;
    end
  endtask

  // Releases from now to now + 3 ticks at every TICK_SHIFT, then full-rate cases
  task automatic run_tick_shift();
    real in_rate;
    real out_rate;
    logic [31:0] value;
    logic error;
    tpb_packet item;

    for (int shift = 0; shift < 4; shift++) begin
      set_timing(shift, 0);
      near_releases(3);
    end

    // Refuse a TIMING write while a far packet is outstanding
    set_timing(0, 0);
    $display("[%0d] tick_shift: TIMING write with a far packet outstanding", current_now);
    item = packet(3, 64, 1, RELEASE_DELAY, 450);
    send(item);
    for (int i = 0; i < 400 && memory.stored_count() == 0; i++) begin
      cycles(1);
    end
    if (memory.stored_count() == 0) begin
      fail("the far packet was not staged");
    end
    apb.write(ADDR_TIMING, 32'h1, 4'hF, error);
    if (!error) begin
      fail("TIMING write with a far packet outstanding gave no pslverr");
    end
    expect_register(ADDR_TIMING, 32'h0, '1, "TIMING after a refused write");
    wait_now(item.done_now + 500);
    drain();

    // Send one-cell packets every cycle at TICK_SHIFT 0 and a 100-cycle delay
    $display("[%0d] tick_shift: one-cell packets every cycle at TICK_SHIFT 0", current_now);
    queue_backlog(32, current_now + 140);
    for (int i = 0; i < 1800; i++) begin
      send(packet(1, random_bytes(), 1, RELEASE_DELAY, 100));
    end
    wait_now(current_now + 300);
    measure_rates(1200, in_rate, out_rate);
    $display("[%0d] tick_shift: %0.4f cells in and %0.4f out a cycle", current_now, in_rate,
             out_rate);
    if (in_rate < 0.999 || out_rate < 0.999) begin
      fail($sformatf("one-cell packets at TICK_SHIFT 0 ran at %0.4f in, %0.4f out", in_rate,
                     out_rate));
    end
    drain();

    // Hold the longest near delay at full rate
    set_timing(2, 0);
    longest_near_delay();

    // Take late one-cell packets at the line rate of 64-byte frames
    late_rates(44, 800);

    // Take late one-cell packets at one a cycle
    // The walk reads each of them in the cycle after its write, so placeholders handed out in
    // one macro would fill the descriptor write buffer and hold s_axis_tready low.
    late_rates(0, 8000);

    // Offer a packet in each cycle around TIMING writes, at both rates
    timing_write_window();
  endtask

  // Offer one packet at each offset from psel of a TIMING write that changes TICK_SHIFT
  // Each trial starts idle. The packet has two one-cell copies, DUP_GAP 1 and a release R that
  // is a multiple of 8, so copy 0 is due at R at every TICK_SHIFT and copy 1 one tick later.
  // A write that is taken must have found the block idle, so the packet must follow the new
  // value, and a refused write must have met the packet. Either way copy 0 must leave at R + L
  // and copy 1 at R + 2^TICK_SHIFT + L, or a cycle after copy 0. The requests must stay in
  // order with one restart for each write (the controller model checks it) and be at the
  // service epoch plus two after each trial. With hold_request set the controller holds the
  // request raised before the write until the write has ended.
  task automatic timing_write_trials(int first, int last, bit hold_request, string rate);
    int taken;
    int refused;
    int low_least[2];
    int low_most[2];
    string held;
    low_least = '{1 << 30, 1 << 30};
    low_most = '{-1, -1};
    held = "";
    if (hold_request) begin
      held = ", request held";
    end
    $display("[%0d] tick_shift: TIMING write trials at %s, offsets %0d to %0d%s", current_now, rate,
             first, last, held);
    for (int offset = first; offset <= last; offset++) begin
      int from;
      int to;
      int used;
      int low_run;
      int low_longest;
      string outcome;
      longint write_end;
      longint expected[2];
      longint epoch;
      longint epoch_start;
      logic [31:0] value;
      logic error;
      bit write_done;
      tpb_packet item;

      from = tick_shift;
      to = (from + 1 + offset % 3) % 4;
      low_run = 0;
      low_longest = 0;
      item = packet(1, random_bytes(), 2, RELEASE_ABSOLUTE, 0);
      write_done = 0;

      // Hold the next request, and start the write once it is raised
      if (hold_request) begin
        memory.request_offset = 0;
        memory.request_wait_limit = 1 << 20;
        wait (stg_rq_valid === 1'b1);
        drive_point();
      end

      // Write TIMING, offer the packet and watch s_axis_tready
      fork
        begin
          apb.write(ADDR_TIMING, {21'h0, 3'd1, 6'h0, 2'(to)}, 4'hF, error);
          write_end = current_now;
          if (!error) begin
            tick_shift = to;
            if (item.started) begin
              reference.measure_again(item, to);
            end
          end
          memory.request_offset = -1;
          write_done = 1;
        end
        begin
          wait (apb_psel === 1'b1);
          item.value = ((current_now + 127) >> 3) << 3;
          cycles(offset);
          send(item);
        end
        begin
          int after;
          after = 0;
          wait (apb_psel === 1'b1);
          while (after < 24) begin
            @(posedge partner_clock);
            #(partner_period_ns * 0.7ns);
            low_run = s_axis_tready ? 0 : low_run + 1;
            low_longest = (low_run > low_longest) ? low_run : low_longest;
            after = write_done ? after + 1 : 0;
          end
        end
      join

      // Expect the TIMING value that the response gives
      outcome = "taken";
      if (error) begin
        outcome = "refused";
      end
      read_register(ADDR_TIMING, value);
      used = error ? from : to;
      if (value != {21'h0, 3'd1, 6'h0, 2'(used)}) begin
        fail($sformatf("TIMING reads %h after a write of TICK_SHIFT %0d from %0d with pslverr %b",
                       value, to, from, error));
      end
      if (error) begin
        refused++;
        if (!item.started || item.start_now > write_end) begin
          fail($sformatf("TIMING write refused at %0d, but the packet offered %0d cycles after psel came later",
                         write_end, offset));
        end
      end else begin
        taken++;
      end
      low_least[int'(error)] = (low_longest < low_least[int'(error)]) ? low_longest : low_least[int'(error)];
      low_most[int'(error)] = (low_longest > low_most[int'(error)]) ? low_longest : low_most[int'(error)];

      // Expect both copies on the tick count of the TICK_SHIFT in use
      while (item.copy_starts.size() < 2 && current_now < longint'(item.value) + 400) begin
        cycles(1);
      end
      expected[0] = longint'(item.value) + SPEC_RELEASE_LATENCY;
      expected[1] = longint'(item.value) + (longint'(1) << used) + SPEC_RELEASE_LATENCY;
      expected[1] = (expected[1] > expected[0] + 1) ? expected[1] : expected[0] + 1;
      if (item.copy_starts.size() != 2 || item.copy_starts[0] != expected[0]
          || item.copy_starts[1] != expected[1]) begin
        fail($sformatf("offset %0d, TICK_SHIFT %0d to %0d (%s): packet %0d accepted at %0d, release %0d, copies left at %p, expected %0d and %0d",
                       offset, from, to, outcome, item.id, item.start_now,
                       item.value, item.copy_starts, expected[0], expected[1]));
      end
      $display("[%0d] tick_shift: offset %0d, TICK_SHIFT %0d to %0d %s at %0d, packet accepted at %0d, s_axis_tready low for %0d cycles",
               current_now, offset, from, to, outcome, write_end,
               item.start_now, low_longest);

      // Expect the request of the service epoch plus two, clear of an epoch boundary
      epoch = (current_now >> tick_shift) >> 6;
      epoch_start = (epoch << 6) << tick_shift;
      if (current_now < epoch_start + 16) begin
        wait_now(epoch_start + 16);
      end
      if (memory.last_requested != 26'(epoch + 2)) begin
        fail($sformatf("epoch %0d requested last at %0d, expected %0d at TICK_SHIFT %0d",
                       memory.last_requested, current_now, epoch + 2, tick_shift));
      end
      cycles(8);
    end

    $display("[%0d] tick_shift: %0d TIMING writes taken, s_axis_tready low for %0d to %0d cycles",
             current_now, taken, low_least[0], low_most[0]);
    $display("[%0d] tick_shift: %0d TIMING writes refused, s_axis_tready low for %0d to %0d cycles",
             current_now, refused, low_least[1], low_most[1]);
    if (taken == 0 || refused == 0) begin
      fail($sformatf("the trials at %s took %0d and refused %0d TIMING writes, so they missed the window",
                     rate, taken, refused));
    end
  endtask

  // Run the TIMING write trials at 400G, with a held request, and at 100G
  task automatic timing_write_window();
    logic [31:0] late_start;
    logic [31:0] late_end;
    set_timing(2, 1);
    read_register(ADDR_LATE, late_start);
    timing_write_trials(0, 48, 0, "400G");
    timing_write_trials(16, 40, 1, "400G");
    switch_rate(0);
    timing_write_trials(0, 40, 0, "100G");
    switch_rate(1);
    read_register(ADDR_LATE, late_end);
    if (late_end != late_start) begin
      fail($sformatf("LATE counted %0d copies in the TIMING write trials", late_end - late_start));
    end
  endtask

  // Fill the store at the longest near delay, then drain it back to back at full rate
  // Three epochs of arrivals go by cell count to the last ticks of epochs E+2 to E+4, so that
  // the batches fall due one epoch apart and the egress never runs dry. The first batch takes
  // 40 cells more to cover packet boundaries. Later arrivals take the estimated service epoch
  // plus two, because the slot in service then trails the time base by a batch.
  task automatic longest_near_delay();
    longint epoch_start;
    longint batch_tick;
    longint window_start;
    longint window_end;
    longint cells_start;
    longint beats_start;
    longint fill_start;
    int cells;
    int empty_cycles;
    int held;
    int held_most;
    real in_rate;
    real out_rate;
    tpb_packet item;

    // Start a few ticks into an epoch, so that the slot in service is in it
    epoch_start = ((current_now >> 8) + 1) << 8;
    wait_now(epoch_start + 6);
    $display("[%0d] tick_shift: longest near delay at full rate from epoch %0d", current_now,
             epoch_start >> 8);

    // Queue three batches of the longest near delay, then the follow-on traffic
    while (cells < 808) begin
      batch_tick = ((epoch_start >> 2) + 64 * (2 + ((cells < 296) ? 0 : (cells - 296) / 256 + 1))) + 63;
      item = packet(random_size(), random_bytes(), 1, RELEASE_ABSOLUTE, batch_tick << 2);
      send(item);
      cells += item.cells;
    end
    while (cells < 1800) begin
      item = packet(random_size(), random_bytes(), 1, RELEASE_SERVICE_EPOCH, 2);
      item.tick_offset = 63;
      send(item);
      cells += item.cells;
    end

    // Follow the cells held until the first batch falls due
    fill_start = current_now;
    cells_start = source.cells_accepted;
    beats_start = sink.beats;
    while (current_now < epoch_start + 3 * 256 - 4 + SPEC_RELEASE_LATENCY) begin
      cycles(1);
      held = int'((source.cells_accepted - cells_start) - (sink.beats - beats_start));
      held_most = (held > held_most) ? held : held_most;
    end
    $display("[%0d] tick_shift: %0d cells held at most, %0d taken in %0d cycles", current_now,
             held_most, source.cells_accepted - cells_start, current_now - fill_start);

    // Measure the egress while the three batches drain
    window_start = epoch_start + 3 * 256 + 16;
    window_end = epoch_start + 5 * 256 + 200;
    wait_now(window_start);
    beats_start = sink.beats;
    while (current_now < window_end) begin
      cycles(1);
      if (!m_axis_tvalid && reference.outstanding_due(current_now - SPEC_RELEASE_LATENCY) == 0) begin
        empty_cycles++;
      end
    end
    in_rate = real'(source.cells_accepted - cells_start) / real'(current_now - fill_start);
    out_rate = real'(sink.beats - beats_start) / real'(current_now - window_start);
    $display("[%0d] tick_shift: %0.4f cells in and %0.4f out a cycle at the longest near delay",
             current_now, in_rate, out_rate);
    if (empty_cycles != 0) begin
      fail($sformatf("the stimulus left %0d cycles of the window with no copy due", empty_cycles));
    end
    if (in_rate < 0.999 || out_rate < 0.999) begin
      fail($sformatf("longest near delay ran at %0.4f in, %0.4f out", in_rate, out_rate));
    end
    if (held_most < 700) begin
      fail($sformatf("only %0d cells were held at the longest near delay", held_most));
    end
    source.queue.delete();
    drain();
  endtask

  // Offer one-cell packets that are already due when they issue
  // Each packet of one copy is released before its first beat, or 0 to 8 cycles after it, which
  // is less than the path to the issue stage, so its tick has begun when it issues. The
  // ingress must take the packets at the offered rate, with gap percent of its cycles empty
  // (44 gives the 0.56 packets a cycle of 64-byte frames at 400G), over a window of the given
  // length. Every copy must leave once, and LATE must count every copy released before its
  // first beat and none beyond the packets.
  task automatic late_at_rate(int shift, bit short_delays, int gap, int window);
    logic [31:0] value;
    longint late_start;
    longint window_start;
    longint accepted_start;
    longint stalls_start;
    longint stalls;
    int count;
    int due_at_start;
    real accepted_rate;
    real out_rate;
    longint beats_start;
    string delays;
    tpb_packet items[$];
    tpb_packet item;

    count = (window + 300) * (100 - gap) / 100 + 4;
    read_register(ADDR_LATE, value);
    late_start = value;
    delays = short_delays ? "0 to 8" : "-40 to -1";
    $display("[%0d] %s: %0d late one-cell packets at TICK_SHIFT %0d, delays %s, %0d%% of ingress cycles empty",
             current_now, test_name, count, shift, delays, gap);

    // Queue the packets
    for (int i = 0; i < count; i++) begin
      if (short_delays) begin
        item = packet(1, random_bytes(), 1, RELEASE_DELAY, $urandom_range(0, 8));
      end else begin
        item = packet(1, random_bytes(), 1, RELEASE_DELAY, -longint'($urandom_range(1, 40)));
      end
      items.push_back(item);
      send(item);
    end
    source.gap_percent = gap;

    // Measure the intake and the egress once the stream is steady
    wait_now(current_now + 150);
    window_start = current_now;
    accepted_start = source.packets_accepted;
    stalls_start = source.stall_cycles;
    beats_start = sink.beats;
    wait_now(window_start + window);
    accepted_rate = real'(source.packets_accepted - accepted_start) / real'(window);
    out_rate = real'(sink.beats - beats_start) / real'(window);
    stalls = source.stall_cycles - stalls_start;
    $display("[%0d] %s: %0.4f packets in and %0.4f cells out a cycle, s_axis_tready low in %0d of %0d cycles with a beat offered",
             current_now, test_name, accepted_rate, out_rate, stalls, window);
    if (source.queue.size() == 0) begin
      fail("the late packets ran out before the window closed");
    end
    if (stalls * 1000 > window) begin
      fail($sformatf("late one-cell packets at TICK_SHIFT %0d with %0d%% gaps held s_axis_tready low in %0d of %0d cycles (%0.4f packets a cycle)",
                     shift, gap, stalls, window, accepted_rate));
    end

    // Expect every copy, and LATE for each one released before its first beat
    drain(20000, 100);
    source.gap_percent = 0;
    foreach (items[i]) begin
      if (items[i].copy_start_now < 0) begin
        fail($sformatf("late packet %0d never left", items[i].id));
      end
      if (items[i].release_time == 32'(items[i].start_now) || int'(items[i].release_time - 32'(items[i].start_now)) < 0) begin
        due_at_start++;
      end
    end
    read_register(ADDR_LATE, value);
    $display("[%0d] %s: LATE counted %0d of %0d packets, %0d released by their first beat",
             current_now, test_name, value - late_start, count, due_at_start);
    if (longint'(value) - late_start < due_at_start || longint'(value) - late_start > count) begin
      fail($sformatf("LATE counted %0d of %0d late packets, %0d of them released by their first beat",
                     value - late_start, count, due_at_start));
    end
  endtask

  // Late one-cell packets at every TICK_SHIFT, both kinds of delay
  task automatic late_rates(int gap, int window);
    for (int shift = 0; shift < 4; shift++) begin
      set_timing(shift, 0);
      late_at_rate(shift, 0, gap, window);
      late_at_rate(shift, 1, gap, window);
    end
  endtask

  // Register map
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] now_start;
    logic [31:0] now_end;
    logic error;
    tpb_packet item;
    int sizes[6] = '{1, 5, 24, 2, 9, 13};
    int counts[6] = '{1, 2, 3, 1, 15, 2};
    int cells_in;
    int copies_out;
    int cells_out;
    logic [11:0] unmapped[5] = '{12'h04C, 12'h048, 12'h04B, 12'h100, 12'hFFE};

    // Read the reset values, the local registers with one wait state
    $display("[%0d] apb: reset values", current_now);
    expect_register(ADDR_ID, 32'h5450_0100, '1, "ID");
    expect_local_wait("ID");
    expect_register(ADDR_STATUS, 32'h3, 32'h1F, "STATUS");
    expect_local_wait("STATUS");
    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL");
    expect_local_wait("CTRL");
    expect_register(ADDR_TIMING, 32'h2, '1, "TIMING");
    expect_local_wait("TIMING");
    expect_register(ADDR_STATUS, 32'h3, 32'h1F, "STATUS");
    expect_register(ADDR_FREE_CELLS, 32'd1024, '1, "FREE_CELLS");
    expect_register(ADDR_FREE_DESC, SPEC_IDLE_FREE_DESC, '1, "FREE_DESC");
    expect_register(ADDR_DESC_ROOM, SPEC_IDLE_FREE_DESC, '1, "DESC_ROOM");
    for (logic [11:0] address = ADDR_PKTS_IN; address <= ADDR_CELLS_OUT; address += 4) begin
      expect_register(address, 32'h0, '1, $sformatf("counter %h", address));
    end

    // Follow the time base
    now_start = s_axis_time;
    read_register(ADDR_NOW, data);
    now_end = s_axis_time;
    if (data < now_start || data > now_end) begin
      fail($sformatf("NOW reads %0d outside %0d to %0d", data, now_start, now_end));
    end

    // Write and read back
    $display("[%0d] apb: write and read", current_now);
    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, '1, "CTRL");
    item = packet(2, 64, 1, RELEASE_DELAY, 100);
    send(item);
    cycles(60);
    if (item.started) begin
      fail("ingress took a packet with CTRL.enable at 0");
    end
    write_register(ADDR_CTRL, 32'h1);
    drain();
    write_register(ADDR_TIMING, 32'h403);
    expect_register(ADDR_TIMING, 32'h403, '1, "TIMING");

    // Change only the strobed bytes
    $display("[%0d] apb: byte strobes", current_now);
    strobe_write(ADDR_TIMING, 32'h0000_0201, 4'b0001);
    expect_register(ADDR_TIMING, 32'h401, '1, "TIMING after a byte 0 write");
    expect_local_wait("TIMING");
    strobe_write(ADDR_TIMING, 32'h0000_0203, 4'b0010);
    expect_register(ADDR_TIMING, 32'h201, '1, "TIMING after a byte 1 write");
    strobe_write(ADDR_TIMING, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_TIMING, 32'h201, '1, "TIMING after a write with no strobe");
    strobe_write(ADDR_CTRL, 32'h0000_0000, 4'b1110);
    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL after a write to bytes 3 to 1");
    expect_local_wait("CTRL");
    write_register(ADDR_TIMING, 32'h2);
    tick_shift = 2;
    dup_gap = 0;

    // Ignore writes to read-only registers
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'h5450_0100, '1, "ID after a write");
    write_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, 32'h3, 32'h1F, "STATUS after a write");

    // Ignore address bits 1:0 on every register
    $display("[%0d] apb: address bits 1:0 ignored", current_now);
    expect_register(ADDR_ID | 12'h3, 32'h5450_0100, '1, "ID at offset 3");
    expect_register(ADDR_STATUS | 12'h1, 32'h3, 32'h1F, "STATUS at offset 1");
    write_register(ADDR_CTRL | 12'h2, 32'h0);
    expect_register(ADDR_CTRL | 12'h1, 32'h0, '1, "CTRL at offset 1 after a write at offset 2");
    write_register(ADDR_CTRL | 12'h3, 32'h1);
    expect_register(ADDR_CTRL, 32'h1, '1, "CTRL after a write at offset 3");
    write_register(ADDR_TIMING | 12'h1, 32'h103);
    expect_register(ADDR_TIMING | 12'h2, 32'h103, '1, "TIMING at offset 2 after a write at offset 1");
    write_register(ADDR_TIMING | 12'h3, 32'h2);
    expect_register(ADDR_TIMING, 32'h2, '1, "TIMING after a write at offset 3");
    expect_register(ADDR_FREE_CELLS | 12'h2, 32'd1024, '1, "FREE_CELLS at offset 2");
    read_register(ADDR_PKTS_IN, data);
    expect_register(ADDR_PKTS_IN | 12'h1, data, '1, "PKTS_IN at offset 1");

    // Clear CTRL.enable inside a packet
    $display("[%0d] apb: enable cleared inside a packet", current_now);
    item = packet(200, 17, 1, RELEASE_DELAY, 300);
    send(item);
    while (!item.started) begin
      cycles(1);
    end
    write_register(ADDR_CTRL, 32'h0);
    cycles(2);
    cells_in = source.cells_accepted;
    cycles(60);
    if (item.done || source.cells_accepted != cells_in) begin
      fail("ingress took beats with CTRL.enable at 0");
    end
    write_register(ADDR_CTRL, 32'h1);
    drain(20000, 400);
    cells_in = 0;

    // Expect pslverr on unmapped addresses
    $display("[%0d] apb: pslverr cases", current_now);
    foreach (unmapped[i]) begin
      apb.read(unmapped[i], data, error);
      if (!error || data !== 0) begin
        fail($sformatf("read of unmapped %h: pslverr %b, data %h", unmapped[i], error, data));
      end
      apb.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, error);
      if (!error) begin
        fail($sformatf("write of unmapped %h gave no pslverr", unmapped[i]));
      end
    end

    // Refuse a TIMING write while packets wait
    item = packet(24, 64, 3, RELEASE_DELAY, 480);
    send(item);
    while (!item.done) begin
      cycles(1);
    end
    cycles(20);
    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS with a packet held");
    expect_register(ADDR_FREE_CELLS, 32'd1000, '1, "FREE_CELLS with 24 cells held");
    expect_register(ADDR_FREE_DESC, SPEC_IDLE_FREE_DESC - 4, '1,
                    "FREE_DESC with three copies and a placeholder in one slot");
    expect_register(ADDR_DESC_ROOM, SPEC_IDLE_FREE_DESC - 4, '1,
                    "DESC_ROOM with three copies and a placeholder in one slot");
    apb.write(ADDR_TIMING, 32'h3, 4'hF, error);
    if (!error) begin
      fail("TIMING write while busy gave no pslverr");
    end
    expect_register(ADDR_TIMING, 32'h2, '1, "TIMING after a refused write");
    drain();
    wait_idle();

    // Count a clean batch
    $display("[%0d] apb: counters", current_now);
    for (logic [11:0] address = ADDR_PKTS_IN; address <= ADDR_CELLS_OUT; address += 4) begin
      write_register(address, 32'h0);
    end
    foreach (sizes[i]) begin
      send(packet(sizes[i], 64, counts[i], RELEASE_DELAY, 120 + 10 * i));
      cells_in += sizes[i];
      copies_out += counts[i];
      cells_out += sizes[i] * counts[i];
    end
    drain();
    wait_idle();
    expect_register(ADDR_PKTS_IN, 6, '1, "PKTS_IN");
    expect_register(ADDR_CELLS_IN, cells_in, '1, "CELLS_IN");
    expect_register(ADDR_PKTS_OUT, copies_out, '1, "PKTS_OUT");
    expect_register(ADDR_CELLS_OUT, cells_out, '1, "CELLS_OUT");
    expect_register(ADDR_LATE, 0, '1, "LATE");
    write_register(ADDR_PKTS_OUT, 32'h1234);
    expect_register(ADDR_PKTS_OUT, 0, '1, "PKTS_OUT after a write");
    write_register(ADDR_CELLS_OUT | 12'h2, 32'h0);
    expect_register(ADDR_CELLS_OUT, 0, '1, "CELLS_OUT after a write at offset 2");
    expect_register(ADDR_CELLS_IN | 12'h3, cells_in, '1, "CELLS_IN at offset 3");

    // Count drops and late copies
    for (logic [11:0] address = ADDR_PKTS_IN; address <= ADDR_CELLS_OUT; address += 4) begin
      write_register(address, 32'h0);
    end
    send(packet(2, 64, 0, RELEASE_DELAY, 100));
    send(packet(1, 64, 0, RELEASE_DELAY, 100));
    item = packet(1, 64, 1, RELEASE_DELAY, 1 << 30);
    item.idle_before = 10;
    send(item);
    send(packet(257, 64, 1, RELEASE_DELAY, 100));
    send(packet(3, 64, 2, RELEASE_DELAY, -40));
    send(packet(1, 64, 2, RELEASE_DELAY, -400));
    drain();
    cycles(400);
    wait_idle();
    expect_register(ADDR_DROP_COPY0, 2, '1, "DROP_COPY0");
    expect_register(ADDR_DROP_DELAY, 1, '1, "DROP_DELAY");
    expect_register(ADDR_DROP_OVERSIZE, 1, '1, "DROP_OVERSIZE");
    expect_register(ADDR_LATE, 4, '1, "LATE");
    expect_register(ADDR_PKTS_OUT, 4, '1, "PKTS_OUT");
    expect_register(ADDR_FREE_CELLS, 32'd1024, '1, "FREE_CELLS when idle");
    expect_register(ADDR_FREE_DESC, SPEC_IDLE_FREE_DESC, '1, "FREE_DESC when idle");
    expect_register(ADDR_DESC_ROOM, SPEC_IDLE_FREE_DESC, '1, "DESC_ROOM when idle");

    // Stage one packet out and back, so that every counter holds a count
    $display("[%0d] apb: one far packet for FAR_OUT and FAR_IN", current_now);
    item = packet(2, 64, 1, RELEASE_DELAY, 1200);
    send(item);
    while (!item.done) begin
      cycles(1);
    end
    wait_now(item.done_now + 1300);
    drain();
    wait_idle();
    clear_each_counter();
  endtask

  // Clear the counters one at a time, each with a write of its own value
  task automatic clear_each_counter();
    logic [31:0] counts[10];
    logic [11:0] address;

    $display("[%0d] apb: clear each counter alone", current_now);
    for (int i = 0; i < 10; i++) begin
      address = ADDR_PKTS_IN + 12'(4 * i);
      read_register(address, counts[i]);
      if (counts[i] == 0) begin
        fail($sformatf("counter %h reads 0 before its clear, so the clear cannot be seen", address));
      end
    end

    // Expect the written counter at 0 and the next one untouched
    for (int i = 0; i < 10; i++) begin
      address = ADDR_PKTS_IN + 12'(4 * i);
      write_register(address, 32'hC1EA_0000 | 32'(i));
      expect_register(address, 32'h0, '1, $sformatf("counter %h after its write", address));
      if (i < 9) begin
        expect_register(address + 12'h4, counts[i + 1], '1,
                        $sformatf("counter %h after a write to %h", address + 12'h4, address));
      end
    end
  endtask

  // Report the run and end it
  task automatic finish_run();
    void'(reference.lost(current_now, 2000));
    $display("[%0d] %s: %0d packets accepted, %0d dropped, %0d copies sent, %0d beats checked",
             current_now, test_name, reference.packets_accepted, reference.packets_dropped,
             reference.copies_sent, scoreboard.cells_checked);
    $display("[%0d] %s: %0d releases met an idle egress, latency %0d to %0d", current_now,
             test_name, reference.uncontended, reference.latency_min, reference.latency_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // Reset, run the chosen test and report
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    case (test_name)
      "workload": watchdog_ns = 14000;
      "release": watchdog_ns = 180000;
      "copies": watchdog_ns = 90000;
      "staging": watchdog_ns = 40000;
      "core_reset": watchdog_ns = 600000;
      "apb_reset": watchdog_ns = 20000;
      "rate_switch": watchdog_ns = 40000;
      "limits": watchdog_ns = 60000;
      "apb": watchdog_ns = 40000;
      "tick_shift": watchdog_ns = 160000;
      "staging_stall": watchdog_ns = 30000;
      "descriptor_wait": watchdog_ns = 85000;
      "far_short": watchdog_ns = 40000;
      "far_backlog": watchdog_ns = 40000;
      "late_behind_far": watchdog_ns = 60000;
      default: watchdog_ns = 1000;
    endcase
    reference = new();
    scoreboard = new();
    $display("run %s: watchdog at %0d ns, 400G period %0.6f ns", test_name, watchdog_ns,
             hi_period_ns);

    // Assert the core reset just after time zero
    // Its falling edge is needed, because the clock switch keeps the core clock stopped in reset
    // and a simulated asynchronous reset acts only on that edge.
    #(0.1ns);
    core_rst_n = 0;

    // Release the APB reset, then the core reset
    #(25ns);
    apb.leave_reset();
    #(20ns);
    drive_point();
    core_rst_n = 1;
    for (int i = 0; i < 2000 && !s_axis_tready; i++) begin
      cycles(1);
    end
    $display("[%0d] out of reset, s_axis_tready %b", current_now, s_axis_tready);

    case (test_name)
      "workload": run_workload();
      "release": run_release();
      "copies": run_copies();
      "staging": run_staging();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "rate_switch": run_rate_switch();
      "limits": run_limits();
      "apb": run_apb();
      "tick_shift": run_tick_shift();
      "staging_stall": run_staging_stall();
      "descriptor_wait": run_descriptor_wait();
      "far_short": run_far_short();
      "far_backlog": run_far_backlog();
      "late_behind_far": run_late_behind_far();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
