// APB registers and counters

module tpb_apb_regs (
  input  logic        apb_clock,
  input  logic        apb_presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] now,
  input  logic [10:0] cells_used,
  input  logic [10:0] desc_free,
  input  logic [10:0] desc_headroom,
  input  logic [tpb_pkg::FAR_COUNT_BITS-1:0] far_outstanding,
  input  logic        rate_ack,
  input  logic        switching,
  input  logic        sweep_busy,
  input  logic        ev_pkt_in,
  input  logic        ev_copy_out,
  input  logic        ev_drop_copy0,
  input  logic        ev_drop_delay,
  input  logic        ev_drop_oversize,
  input  logic        ev_late,
  input  logic        ev_far_out,
  input  logic        ev_far_in,
  input  logic        ev_cell_in,
  input  logic        ev_cell_out,
  output logic        cfg_enable,
  output logic [1:0]  cfg_tick_shift,
  output logic [2:0]  cfg_dup_gap,
  output logic        config_loaded,
  output logic        intake_hold
);

  import tpb_pkg::*;

  // Register word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_TIMING = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_NOW = 10'h004;
  localparam logic [9:0] ADDR_FREE_CELLS = 10'h005;
  localparam logic [9:0] ADDR_FREE_DESC = 10'h006;
  localparam logic [9:0] ADDR_DESC_ROOM = 10'h007;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h008;
  localparam logic [9:0] ADDR_COUNTER_LAST = 10'h011;
  localparam int NUM_COUNTERS = 10;
  localparam logic [31:0] ID_VALUE = 32'h5450_0100;

  // Cycles that a TIMING write waits with the intake closed
  localparam logic [2:0] TIMING_WAIT = 3'd6;

  // Requests across the crossing
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FETCH = 2'd2;
  localparam logic [1:0] KIND_LOAD = 2'd3;

  // Configuration image carried by fetch and load
  localparam int IMAGE_ENABLE = 0;
  localparam int IMAGE_TICK_SHIFT = 8;
  localparam int IMAGE_DUP_GAP = 16;

  logic apb_rst_n;

  logic        request;
  logic [1:0]  request_kind;
  logic [4:0]  request_address;
  logic [31:0] request_data;
  logic        request_from_bus;
  logic [1:0]  request_history;
  logic        request_quiet;

  logic        acknowledge_apb;
  logic        need_config_apb;
  logic [3:0]  status_apb;
  logic        core_alive_apb;

  logic        loaded;
  logic        apb_enable;
  logic [1:0]  apb_tick_shift;
  logic [2:0]  apb_dup_gap;

  logic [9:0]  word;
  logic        access;
  logic        mapped;
  logic        local_access;
  logic [31:0] local_data;
  logic [31:0] write_mask;
  logic [31:0] ctrl_value;
  logic [31:0] timing_value;
  logic [31:0] merged_data;
  logic [31:0] copy_image;

  logic        request_core;
  logic        apb_alive_core;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        need_config;
  logic        take_request;
  logic        request_open;
  logic        timing_write;
  logic [2:0]  timing_wait_q;
  logic        idle;
  logic [3:0]  status_core;
  logic [31:0] read_value;
  logic        timing_refused;
  logic [3:0]  counter_index;
  logic [NUM_COUNTERS-1:0] events;
  logic [NUM_COUNTERS-1:0] counter_clear;
  logic [31:0] counter [NUM_COUNTERS];
  logic        response_load;
  logic        response_clock;

  // Reset the bus side
  tpb_reset_sync u_reset_sync (
    .clk(apb_clock),
    .rst_n(apb_presetn),
    .release_enable(1'b1),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_n)
  );

  // Bring the core's answers to the bus side
  tpb_sync u_acknowledge_sync (
    .clk(apb_clock),
    .data_in(acknowledge),
    .data_out(acknowledge_apb)
  );

  tpb_sync u_need_config_sync (
    .clk(apb_clock),
    .data_in(need_config),
    .data_out(need_config_apb)
  );

  tpb_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(apb_clock),
    .data_in(status_core),
    .data_out(status_apb)
  );

  tpb_sync u_core_alive_sync (
    .clk(apb_clock),
    .data_in(rst_n),
    .data_out(core_alive_apb)
  );

  // Decode the bus access
  assign word = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !apb_pready;
  assign mapped = word <= ADDR_DESC_ROOM || (word >= ADDR_COUNTER_FIRST && word <= ADDR_COUNTER_LAST);
  assign ctrl_value = {31'd0, apb_enable};
  assign timing_value = {21'd0, apb_dup_gap, 6'd0, apb_tick_shift};
  assign write_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // Serve locally what needs no core
  always_comb begin
    local_access = 1'b1;
    local_data = 32'd0;
    merged_data = apb_pwdata;
    case (word)
      ADDR_ID: begin
        local_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        local_data = ctrl_value;
        local_access = !apb_pwrite;
        merged_data = (ctrl_value & ~write_mask) | (apb_pwdata & write_mask);
      end
      ADDR_TIMING: begin
        local_data = timing_value;
        local_access = !apb_pwrite;
        merged_data = (timing_value & ~write_mask) | (apb_pwdata & write_mask);
      end
      ADDR_STATUS: begin
        local_data = {27'd0, status_apb[3], !core_alive_apb, status_apb[2:0]};
      end
      ADDR_NOW, ADDR_FREE_CELLS, ADDR_FREE_DESC, ADDR_DESC_ROOM: begin
        local_access = apb_pwrite;
      end
      default: begin
        local_access = !mapped;
      end
    endcase
    if (apb_pwrite) begin
      local_data = 32'd0;
    end
  end

  assign copy_image = (32'(apb_enable) << IMAGE_ENABLE) | (32'(apb_tick_shift) << IMAGE_TICK_SHIFT) | (32'(apb_dup_gap) << IMAGE_DUP_GAP);

  // Track the request through reset too
  always_ff @(posedge apb_clock) begin
    request_history <= {request_history[0], request & apb_rst_n};
  end

  assign request_quiet = !request && request_history == 2'd0;

  // Hold the fields two cycles past a request cut by reset, because the core may still take it through a stale synchronizer
  always_ff @(posedge apb_clock) begin
    if (!apb_rst_n) begin
      if (request_quiet) begin
        request_kind <= KIND_READ;
        request_address <= 5'd0;
        request_data <= 32'd0;
        request_from_bus <= 1'b0;
      end
    end else if (!request && !acknowledge_apb && !apb_pready) begin
      if (!loaded) begin
        request_kind <= KIND_FETCH;
        request_from_bus <= 1'b0;
      end else if (need_config_apb) begin
        request_kind <= KIND_LOAD;
        request_data <= copy_image;
        request_from_bus <= 1'b0;
      end else if (access && !local_access) begin
        request_kind <= apb_pwrite ? KIND_WRITE : KIND_READ;
        request_address <= word[4:0];
        request_data <= merged_data;
        request_from_bus <= 1'b1;
      end
    end
  end

  // Run the handshake and answer the bus
  always_ff @(posedge apb_clock) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      loaded <= 1'b0;
      apb_enable <= 1'b1;
      apb_tick_shift <= TICK_SHIFT_RESET;
      apb_dup_gap <= DUP_GAP_RESET;
      apb_pready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (request) begin
      if (acknowledge_apb) begin
        request <= 1'b0;
        if (request_kind == KIND_FETCH) begin
          loaded <= 1'b1;
          apb_enable <= response_data[IMAGE_ENABLE];
          apb_tick_shift <= response_data[IMAGE_TICK_SHIFT+:2];
          apb_dup_gap <= response_data[IMAGE_DUP_GAP+:3];
        end
        if (request_kind == KIND_WRITE && !response_error && request_address == ADDR_CTRL[4:0]) begin
          apb_enable <= request_data[0];
        end
        if (request_kind == KIND_WRITE && !response_error && request_address == ADDR_TIMING[4:0]) begin
          apb_tick_shift <= request_data[1:0];
          apb_dup_gap <= request_data[10:8];
        end
        if (request_from_bus) begin
          apb_pready <= 1'b1;
          apb_prdata <= request_kind == KIND_READ ? response_data : 32'd0;
          apb_pslverr <= response_error;
        end
      end
    end else if (access && local_access && loaded) begin
      apb_pready <= 1'b1;
      apb_prdata <= local_data;
      apb_pslverr <= !mapped;
    end else if (!acknowledge_apb) begin
      if (!loaded || need_config_apb || access) begin
        request <= 1'b1;
      end
    end
  end

  // Bring the bus side's request to the core
  tpb_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_core)
  );

  tpb_sync u_apb_alive_sync (
    .clk(clk),
    .data_in(apb_rst_n),
    .data_out(apb_alive_core)
  );

  // Take a request once, and never while the bus side is in reset
  assign request_open = request_core && !acknowledge && apb_alive_core;
  assign take_request = request_open && (!timing_write || timing_wait_q == TIMING_WAIT);

  // Close the intake ahead of a TIMING write
  // The write waits until a first beat taken in the last cycle before the
  // close holds a cell and shows in the idle flag. The intake closes a cycle
  // after the hold starts, and the flag trails an accepted beat by five
  // cycles. A write taken then finds no packet anywhere in the block.
  assign timing_write = request_kind == KIND_WRITE && request_address == ADDR_TIMING[4:0];
  assign intake_hold = request_open && timing_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_wait_q <= 3'd0;
    end else if (!intake_hold) begin
      timing_wait_q <= 3'd0;
    end else if (timing_wait_q != TIMING_WAIT) begin
      timing_wait_q <= timing_wait_q + 3'd1;
    end
  end

  // Pick the value read
  assign counter_index = 4'(request_address - ADDR_COUNTER_FIRST[4:0]);

  always_comb begin
    read_value = 32'd0;
    if (request_address >= ADDR_COUNTER_FIRST[4:0] && request_address <= ADDR_COUNTER_LAST[4:0]) begin
      read_value = counter[counter_index];
    end else begin
      case (request_address)
        ADDR_NOW[4:0]: begin
          read_value = now;
        end
        ADDR_FREE_CELLS[4:0]: begin
          read_value = 32'(NUM_CELLS) - 32'(cells_used);
        end
        ADDR_FREE_DESC[4:0]: begin
          read_value = {21'd0, desc_free};
        end
        ADDR_DESC_ROOM[4:0]: begin
          read_value = {21'd0, desc_headroom};
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

  assign timing_refused = timing_write && !idle;

  // Answer the request on the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end else if (take_request) begin
      acknowledge <= 1'b1;
    end
  end

  // Gate the response register
  // The enable follows the load exactly, including the reset clear that
  // waits for the request to drop.
  assign response_load = rst_n ? take_request : !request_core;

  tpb_clock_gate u_gate_response (
    .clk(clk),
    .enable(response_load),
    .test_enable(scan_en),
    .gated_clock(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      response_data <= 32'd0;
      response_error <= 1'b0;
    end else begin
      response_error <= timing_refused;
      if (request_kind == KIND_FETCH) begin
        response_data <= (32'(cfg_enable) << IMAGE_ENABLE) | (32'(cfg_tick_shift) << IMAGE_TICK_SHIFT) | (32'(cfg_dup_gap) << IMAGE_DUP_GAP);
      end else begin
        response_data <= request_kind == KIND_READ ? read_value : 32'd0;
      end
    end
  end

  // Keep the core's copy of the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_tick_shift <= TICK_SHIFT_RESET;
      cfg_dup_gap <= DUP_GAP_RESET;
      config_loaded <= 1'b0;
    end else if (!apb_alive_core) begin
      // The bus side fetches this copy once its reset ends, so there is nothing to load
      config_loaded <= 1'b1;
    end else if (take_request) begin
      if (request_kind == KIND_FETCH) begin
        config_loaded <= 1'b1;
      end
      if (request_kind == KIND_LOAD) begin
        cfg_enable <= request_data[IMAGE_ENABLE];
        cfg_tick_shift <= request_data[IMAGE_TICK_SHIFT+:2];
        cfg_dup_gap <= request_data[IMAGE_DUP_GAP+:3];
        config_loaded <= 1'b1;
      end
      if (request_kind == KIND_WRITE && request_address == ADDR_CTRL[4:0]) begin
        cfg_enable <= request_data[0];
      end
      if (request_kind == KIND_WRITE && request_address == ADDR_TIMING[4:0] && idle) begin
        cfg_tick_shift <= request_data[1:0];
        cfg_dup_gap <= request_data[10:8];
      end
    end
  end

  assign need_config = !config_loaded;

  // Register the status for the bus side
  // A core reset leaves nothing on chip or outstanding, so the block starts idle. A TIMING
  // write that waited through the reset can be taken in its first cycle, and then takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      status_core <= 4'd0;
    end else begin
      idle <= cells_used == 11'd0 && far_outstanding == '0;
      status_core <= {sweep_busy, switching, rate_ack, idle};
    end
  end

  // Count events, cleared by any write
  assign events = {ev_cell_out, ev_cell_in, ev_far_in, ev_far_out, ev_late, ev_drop_oversize, ev_drop_delay, ev_drop_copy0, ev_copy_out, ev_pkt_in};

  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : counters
    logic [31:0] count_q;
    logic low_full_q;
    logic count_clock;

    assign counter_clear[n] = take_request && request_kind == KIND_WRITE && request_address == ADDR_COUNTER_FIRST[4:0] + 5'(n);

    // Gate the counter, open in reset
    tpb_clock_gate u_gate_counter (
      .clk(clk),
      .enable(counter_clear[n] | events[n] | !rst_n),
      .test_enable(scan_en),
      .gated_clock(count_clock)
    );

    // Count the event of a clearing cycle after the clear
    // Each half adds one on its own, and the upper half steps when a flag
    // says that the lower one is full. The flag is set a step ahead, so no
    // carry runs from the lower half into the upper one.
    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        count_q <= 32'd0;
        low_full_q <= 1'b0;
      end else if (counter_clear[n]) begin
        count_q <= 32'(events[n]);
        low_full_q <= 1'b0;
      end else begin
        count_q[15:0] <= count_q[15:0] + 16'd1;
        low_full_q <= count_q[15:0] == 16'hfffe;
        if (low_full_q) begin
          count_q[31:16] <= count_q[31:16] + 16'd1;
        end
      end
    end

    assign counter[n] = count_q;
  end

endmodule
