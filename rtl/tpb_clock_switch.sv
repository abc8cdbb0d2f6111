// Core clock switch

module tpb_clock_switch #(
  parameter int CORE_RESET_STAGES = 4
) (
  input  logic clk_line_hi,
  input  logic clk_line_lo,
  input  logic scan_clk,
  input  logic apb_pclk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic rate_sel,
  input  logic core_select,
  output logic core_clock,
  output logic apb_clock,
  output logic core_rst_sync_n,
  output logic core_rst_east_n,
  output logic core_rst_write_n,
  output logic core_rst_request_n,
  output logic core_rst_read_n,
  output logic core_running_hi,
  output logic core_running_lo
);

  logic hi_rst_n;
  logic hi_rate_sel;
  logic hi_core_select;
  logic hi_core_active;
  logic hi_other_enable;
  logic hi_select;
  logic enable_hi;

  logic lo_rst_n;
  logic lo_rate_sel;
  logic lo_core_select;
  logic lo_core_active;
  logic lo_other_enable;
  logic lo_select;
  logic enable_lo;

  logic gated_hi;
  logic gated_lo;
  logic gated_scan;
  logic apb_gated_func;
  logic apb_gated_scan;

  // 400G branch controls
  tpb_reset_sync u_reset_sync_hi (
    .clk(clk_line_hi),
    .rst_n(core_rst_n),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(hi_rst_n)
  );

  tpb_sync u_rate_sel_sync_hi (
    .clk(clk_line_hi),
    .data_in(rate_sel),
    .data_out(hi_rate_sel)
  );

  tpb_sync u_select_sync_hi (
    .clk(clk_line_hi),
    .data_in(core_select),
    .data_out(hi_core_select)
  );

  tpb_sync u_core_active_sync_hi (
    .clk(clk_line_hi),
    .data_in(core_rst_sync_n),
    .data_out(hi_core_active)
  );

  tpb_sync u_lo_enable_sync_hi (
    .clk(clk_line_hi),
    .data_in(enable_lo),
    .data_out(hi_other_enable)
  );

  // Follow the pin until the core runs, then the core's grant
  assign hi_select = hi_core_active ? hi_core_select : hi_rate_sel;

  // Open only once the 100G branch is seen closed
  always_ff @(posedge clk_line_hi or negedge hi_rst_n) begin
    if (!hi_rst_n) begin
      enable_hi <= 1'b0;
    end else begin
      enable_hi <= hi_select & ~hi_other_enable & ~test_mode;
    end
  end

  // 100G branch controls
  tpb_reset_sync u_reset_sync_lo (
    .clk(clk_line_lo),
    .rst_n(core_rst_n),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(lo_rst_n)
  );

  tpb_sync u_rate_sel_sync_lo (
    .clk(clk_line_lo),
    .data_in(rate_sel),
    .data_out(lo_rate_sel)
  );

  tpb_sync u_select_sync_lo (
    .clk(clk_line_lo),
    .data_in(core_select),
    .data_out(lo_core_select)
  );

  tpb_sync u_core_active_sync_lo (
    .clk(clk_line_lo),
    .data_in(core_rst_sync_n),
    .data_out(lo_core_active)
  );

  tpb_sync u_hi_enable_sync_lo (
    .clk(clk_line_lo),
    .data_in(enable_hi),
    .data_out(lo_other_enable)
  );

  // Follow the pin until the core runs, then the core's grant
  assign lo_select = lo_core_active ? lo_core_select : lo_rate_sel;

  // Open only once the 400G branch is seen closed
  always_ff @(posedge clk_line_lo or negedge lo_rst_n) begin
    if (!lo_rst_n) begin
      enable_lo <= 1'b0;
    end else begin
      enable_lo <= ~lo_select & ~lo_other_enable & ~test_mode;
    end
  end

  // Gate the three sources
  tpb_clock_gate u_gate_hi (
    .clk(clk_line_hi),
    .enable(enable_hi & ~test_mode),
    .test_enable(1'b0),
    .gated_clock(gated_hi)
  );

  tpb_clock_gate u_gate_lo (
    .clk(clk_line_lo),
    .enable(enable_lo & ~test_mode),
    .test_enable(1'b0),
    .gated_clock(gated_lo)
  );

  tpb_clock_gate u_gate_scan (
    .clk(scan_clk),
    .enable(test_mode),
    .test_enable(1'b0),
    .gated_clock(gated_scan)
  );

  // Merge into the core clock
  tpb_clock_or #(
    .INPUTS(3)
  ) u_core_or (
    .clock_in({gated_scan, gated_lo, gated_hi}),
    .clock_out(core_clock)
  );

  // Report the running branch to the core, cleared by the core reset so that the release never starts from a stale status
  tpb_reset_sync u_running_sync_hi (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .release_enable(enable_hi),
    .test_mode(1'b0),
    .rst_sync_n(core_running_hi)
  );

  tpb_reset_sync u_running_sync_lo (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .release_enable(enable_lo),
    .test_mode(1'b0),
    .rst_sync_n(core_running_lo)
  );

  // Release the core only on a running branch
  // Copies of the last stage close the east port and each north port
  // handshake on its own, because one register by the south pins cannot reach
  // both edges in the port budgets, and one copy shared by the three north
  // channels sits too far from at least one of them.
  tpb_reset_sync #(
    .STAGES(CORE_RESET_STAGES),
    .COPIES(5)
  ) u_core_reset_sync (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .release_enable(core_running_hi | core_running_lo),
    .test_mode(test_mode),
    .rst_sync_n({core_rst_read_n, core_rst_request_n, core_rst_write_n, core_rst_east_n, core_rst_sync_n})
  );

  // Select the scan clock for the APB domain in test mode
  tpb_clock_gate u_apb_gate_func (
    .clk(apb_pclk),
    .enable(~test_mode),
    .test_enable(1'b0),
    .gated_clock(apb_gated_func)
  );

  tpb_clock_gate u_apb_gate_scan (
    .clk(scan_clk),
    .enable(test_mode),
    .test_enable(1'b0),
    .gated_clock(apb_gated_scan)
  );

  tpb_clock_or #(
    .INPUTS(2)
  ) u_apb_or (
    .clock_in({apb_gated_scan, apb_gated_func}),
    .clock_out(apb_clock)
  );

endmodule
