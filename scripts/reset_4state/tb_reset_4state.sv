// Four-state reset check

`timescale 1ps/1fs

module tb_reset_4state;

  localparam real HI_HALF = 470.588;
  localparam real LO_HALF = 775.7575;

  // Clocks, stopped until started
  logic clk_line_hi = 1'b0;
  logic clk_line_lo = 1'b0;
  logic apb_pclk = 1'b0;
  logic scan_clk = 1'b0;
  bit clocks_on;

  // Resets and rate, unknown at power-up
  logic core_rst_n;
  logic apb_presetn;
  logic rate_sel;
  logic rate_peer;

  // Block ports
  logic s_axis_tready;
  logic [31:0] s_axis_time;
  logic m_axis_tvalid;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic stg_wr_valid;
  logic [511:0] stg_wr_data;
  logic stg_wr_last;
  logic [63:0] stg_wr_desc;
  logic [25:0] stg_wr_epoch;
  logic stg_rq_valid;
  logic [25:0] stg_rq_epoch;
  logic stg_rd_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic rate_ack;
  logic [15:0] scan_out;

  always begin
    #(HI_HALF);
    if (clocks_on) begin
      clk_line_hi = ~clk_line_hi;
    end
  end

  always begin
    #(LO_HALF);
    if (clocks_on) begin
      clk_line_lo = ~clk_line_lo;
    end
  end

  always begin
    #(5000.0);
    if (clocks_on) begin
      apb_pclk = ~apb_pclk;
      scan_clk = ~scan_clk;
    end
  end

  // Idle partners: nothing to send, always ready to take
  tigress_pb dut (
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(512'd0),
    .s_axis_tkeep(64'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(36'd0),
    .s_axis_time(s_axis_time),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .stg_wr_valid(stg_wr_valid),
    .stg_wr_ready(1'b1),
    .stg_wr_data(stg_wr_data),
    .stg_wr_last(stg_wr_last),
    .stg_wr_desc(stg_wr_desc),
    .stg_wr_epoch(stg_wr_epoch),
    .stg_rq_valid(stg_rq_valid),
    .stg_rq_ready(1'b1),
    .stg_rq_epoch(stg_rq_epoch),
    .stg_rd_valid(1'b0),
    .stg_rd_ready(stg_rd_ready),
    .stg_rd_data(512'd0),
    .stg_rd_last(1'b0),
    .stg_rd_desc(64'd0),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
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

  logic [4:0] handshakes;
  logic [42:0] controls;

  assign handshakes = {s_axis_tready, m_axis_tvalid, stg_wr_valid, stg_rq_valid, stg_rd_ready};
  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, stg_wr_valid, stg_wr_last,
                     stg_rq_valid, stg_rd_ready, apb_pready, apb_pslverr, rate_ack, s_axis_time};

  // Name the outputs that are unknown, or not low in reset
  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(stg_wr_valid)) names = {names, " stg_wr_valid"};
    if ($isunknown(stg_wr_last)) names = {names, " stg_wr_last"};
    if ($isunknown(stg_rq_valid)) names = {names, " stg_rq_valid"};
    if ($isunknown(stg_rd_ready)) names = {names, " stg_rd_ready"};
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    if ($isunknown(rate_ack)) names = {names, " rate_ack"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if ($isunknown(s_axis_time)) names = {names, $sformatf(" s_axis_time(%b)", s_axis_time)};
    return names;
  endfunction

  function automatic string open_handshakes();
    string names;
    names = "";
    if (s_axis_tready !== 1'b0) names = {names, $sformatf(" s_axis_tready=%b", s_axis_tready)};
    if (m_axis_tvalid !== 1'b0) names = {names, $sformatf(" m_axis_tvalid=%b", m_axis_tvalid)};
    if (stg_wr_valid !== 1'b0) names = {names, $sformatf(" stg_wr_valid=%b", stg_wr_valid)};
    if (stg_rq_valid !== 1'b0) names = {names, $sformatf(" stg_rq_valid=%b", stg_rq_valid)};
    if (stg_rd_ready !== 1'b0) names = {names, $sformatf(" stg_rd_ready=%b", stg_rd_ready)};
    return names;
  endfunction

  // Watch the outputs in the current phase
  string phase;
  string last_message;
  bit watch_reset;
  bit watch_known;
  int phase_errors;
  int passed;
  int failed;

  // Print an error only when it differs from the one before
  function automatic void phase_error(string text);
    phase_errors++;
    if (text != last_message && phase_errors <= 400) begin
      $display("reset_4state: rate %0d, %0.3f ns, %s: ERROR %s", rate_sel, $realtime / 1000.0, phase, text);
    end
    last_message = text;
  endfunction

  task automatic look();
    string names;
    if (watch_reset) begin
      names = open_handshakes();
      if (names != "") begin
        phase_error({"handshake outputs not 0 in core reset:", names});
      end
    end
    if (watch_known) begin
      names = unknown_controls();
      if (names != "") begin
        phase_error({"unknown outputs:", names});
      end
    end
  endtask

  always @(handshakes or controls or scan_out) begin
    #0;
    look();
  end

  task automatic start_phase(string name, bit in_reset, bit known);
    phase = name;
    phase_errors = 0;
    last_message = "";
    watch_reset = in_reset;
    watch_known = known;
    $display("reset_4state: rate %0d, %0.3f ns, checking %s", rate_sel, $realtime / 1000.0, name);
    look();
  endtask

  task automatic end_phase();
    look();
    if (phase_errors == 0) begin
      passed++;
      $display("reset_4state: PASS rate %0d %s", rate_sel, phase);
    end else begin
      failed++;
      $display("reset_4state: FAIL rate %0d %s (%0d looks with an error)", rate_sel, phase, phase_errors);
    end
    watch_reset = 0;
    watch_known = 0;
  endtask

  // Look again at a fixed step, so that a value stuck since the phase began is seen too
  task automatic hold_phase(real length);
    real stop;
    stop = $realtime + length;
    while ($realtime < stop) begin
      #(100.0);
      look();
    end
  endtask

  initial begin
    int rate;

    rate = 1;
    void'($value$plusargs("rate=%d", rate));

    // Power up with every flop and memory unknown, then apply both resets
    #(1000.0);
    rate_sel = rate[0];
    rate_peer = rate[0];
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(1.0);
    start_phase("power-up reset with every clock stopped", 1, 0);
    hold_phase(20000.0);
    end_phase();

    // Start the clocks with both resets held
    clocks_on = 1;
    start_phase("power-up reset with the line clocks running", 1, 0);
    hold_phase(100000.0);
    end_phase();

    // Release both resets and let the core open its ports
    apb_presetn = 1'b1;
    #(3000.0);
    core_rst_n = 1'b1;
    #(100000.0);
    start_phase("outputs after the power-up reset", 0, 1);
    hold_phase(1000000.0);
    end_phase();

    // Reset the core alone, which stops its clock
    core_rst_n = 1'b0;
    #(1.0);
    start_phase("core reset alone", 1, 0);
    hold_phase(50000.0);
    end_phase();
    core_rst_n = 1'b1;
    #(100000.0);
    start_phase("outputs after the core reset", 0, 1);
    hold_phase(500000.0);
    end_phase();

    // Reset the APB domain alone
    apb_presetn = 1'b0;
    #(1.0);
    start_phase("outputs through an APB reset alone", 0, 1);
    hold_phase(50000.0);
    apb_presetn = 1'b1;
    hold_phase(500000.0);
    end_phase();

    $display("reset_4state: rate %0d done, %0d passed, %0d failed", rate_sel, passed, failed);
    $finish;
  end

endmodule
