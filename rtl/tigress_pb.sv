// Tigress-PB top level

module tigress_pb
  import tpb_pkg::*;
(
  // Ingress stream
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [DATA_BITS-1:0] s_axis_tdata,
  input  logic [KEEP_BITS-1:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [35:0] s_axis_tuser,
  output logic [TIME_BITS-1:0] s_axis_time,

  // Egress stream
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [DATA_BITS-1:0] m_axis_tdata,
  output logic [KEEP_BITS-1:0] m_axis_tkeep,
  output logic m_axis_tlast,

  // Staging write
  output logic stg_wr_valid,
  input  logic stg_wr_ready,
  output logic [DATA_BITS-1:0] stg_wr_data,
  output logic stg_wr_last,
  output logic [63:0] stg_wr_desc,
  output logic [EPOCH_BITS-1:0] stg_wr_epoch,

  // Staging request
  output logic stg_rq_valid,
  input  logic stg_rq_ready,
  output logic [EPOCH_BITS-1:0] stg_rq_epoch,

  // Staging read
  input  logic stg_rd_valid,
  output logic stg_rd_ready,
  input  logic [DATA_BITS-1:0] stg_rd_data,
  input  logic stg_rd_last,
  input  logic [63:0] stg_rd_desc,

  // APB
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Clocks, reset and rate
  input  logic clk_line_hi,
  input  logic clk_line_lo,
  input  logic core_rst_n,
  input  logic rate_sel,
  output logic rate_ack,
  input  logic rate_peer,

  // Scan
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic core_clock;
  logic apb_clock;
  logic core_rst_sync_n;
  logic core_rst_east_n;
  logic core_rst_write_n;
  logic core_rst_request_n;
  logic core_rst_read_n;
  logic rst_rate_n;
  logic rst_ingress_n;
  logic rst_arbiter_n;
  logic rst_free_cells_n;
  logic rst_refcount_n;
  logic rst_enqueue_n;
  logic rst_calendar_n;
  logic rst_desc_store_n;
  logic rst_sched_n;
  logic rst_egress_n;
  logic rst_stage_out_n;
  logic rst_stage_in_n;
  logic [NUM_BANKS-1:0] rst_bank_n;
  logic core_running_hi;
  logic core_running_lo;
  logic core_select;

  // Configuration and rate control
  logic cfg_enable;
  logic [1:0] cfg_tick_shift;
  logic [2:0] cfg_dup_gap;
  logic config_loaded;
  logic tick_shift_taken;
  logic [1:0] tick_shift;
  logic intake_hold;
  logic ports_open;
  logic ports_open_ingress;
  logic ports_open_stage_in;
  logic switching;
  logic egress_busy;
  logic stage_busy;
  logic sweep_busy;

  // Time base
  logic [TIME_BITS-1:0] now;
  logic [TIME_BITS-1:0] now_ingress;
  logic [TIME_BITS-1:0] now_enqueue;
  logic [TIME_BITS-1:0] now_stage_out;
  logic [TIME_BITS-1:0] now_registers;
  logic [TIME_BITS-1:0] current_tick;
  logic [TIME_BITS-1:0] service_tick;
  logic [EPOCH_BITS-1:0] service_epoch;
  logic [SLOT_BITS-1:0] service_slot;
  logic [SLOT_BITS-1:0] ahead_slot;
  logic [SLOT_BITS-1:0] jump_slot;
  logic service_move;
  logic service_jump;

  // Bank requests
  logic eg_walk_ok;
  logic eg_early_valid;
  cell_t eg_early_cell;
  logic [DATA_BITS-1:0] eg_rd_data;
  logic [LINK_WORD_BITS-1:0] eg_rd_link;
  logic so_rd_valid;
  logic [INDEX_BITS-1:0] so_rd_index;
  logic so_rd_follow;
  logic [BANK_BITS-1:0] so_rd_held_bank;
  logic so_rd_grant;
  logic [DATA_BITS-1:0] so_rd_data;
  logic [LINK_WORD_BITS-1:0] so_rd_link;
  logic in_wr_valid;
  logic [NUM_BANKS-1:0] in_wr_avoid;
  logic [DATA_BITS-1:0] in_wr_data;
  logic in_wr_grant;
  cell_t in_wr_cell;
  logic si_wr_valid;
  logic [NUM_BANKS-1:0] si_wr_avoid;
  logic [DATA_BITS-1:0] si_wr_data;
  logic si_wr_grant;
  cell_t si_wr_cell;

  // Link entries
  logic in_lk_valid;
  cell_t in_lk_cell;
  logic [LINK_DATA_BITS-1:0] in_lk_data;
  logic [NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] in_lk_count;
  logic [NUM_BANKS-1:0] in_lk_written;
  logic si_lk_valid;
  cell_t si_lk_cell;
  logic [LINK_DATA_BITS-1:0] si_lk_data;
  logic si_lk_room;
  logic [NUM_BANKS-1:0][LINK_COUNT_BITS-1:0] bank_si_lk_count;
  logic [NUM_BANKS-1:0] bank_si_lk_room;

  // Bank controls
  logic [NUM_BANKS-1:0] bank_read;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_read_index;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_drain_index;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_data_index;
  logic [NUM_BANKS-1:0] bank_in_busy;
  logic [NUM_BANKS-1:0] bank_si_busy;
  logic [NUM_BANKS-1:0] bank_in_load;
  logic [NUM_BANKS-1:0] bank_si_load;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_write_index;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0] bank_rd_data;
  logic [NUM_BANKS-1:0][LINK_WORD_BITS-1:0] bank_rd_link;

  // Free cells
  logic [NUM_BANKS-1:0] cell_avail;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] cell_next;
  logic [NUM_BANKS-1:0] cell_take;
  logic eg_free_valid;
  cell_t eg_free_cell;
  logic so_free_valid;
  cell_t so_free_cell;
  logic [10:0] cells_used;

  // Reference counts
  logic rc_rd_valid;
  cell_t rc_rd_head;
  logic [3:0] rc_sent;
  logic rc_wr_valid;
  cell_t rc_wr_head;
  logic [3:0] rc_wr_value;

  // Packets to the enqueue unit
  logic in_pkt_valid;
  logic in_pkt_ready;
  cell_t in_pkt_head;
  logic [TIME_BITS-1:0] in_pkt_release;
  logic [3:0] in_pkt_copies;
  logic [5:0] in_pkt_last_bytes;
  logic [7:0] in_pkt_cells;
  logic in_pkt_discard;
  logic si_pkt_valid;
  logic si_pkt_ready;
  cell_t si_pkt_head;
  logic [TIME_BITS-1:0] si_pkt_release;
  logic [3:0] si_pkt_copies;
  logic [5:0] si_pkt_last_bytes;
  logic [7:0] si_pkt_cells;
  logic so_div_valid;
  logic so_div_ready;
  cell_t so_div_head;
  logic [TIME_BITS-1:0] so_div_release;
  logic [3:0] so_div_copies;
  logic [5:0] so_div_last_bytes;
  logic [7:0] so_div_cells;
  logic [10:0] desc_free;
  logic [10:0] desc_headroom;
  logic [5:0] desc_credit;
  logic [4:0] so_release;
  logic [4:0] si_promise;
  logic si_waiting;
  logic packet_room;
  logic place_take;
  logic place_return;
  logic si_room;

  // Calendar
  logic append_valid;
  logic [NUM_SLOTS/8-1:0] append_pending_group;
  logic [7:0] append_pending_offset;
  logic [SLOT_BITS-1:0] append_slot;
  desc_ptr_t append_tail;
  logic append_head_valid;
  desc_ptr_t append_head;
  logic [NUM_SLOTS/8-1:0] lookup_pending_group;
  logic [7:0] lookup_pending_offset;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [15:0] lookup_group;
  logic [15:0] lookup_index;
  logic lookup_nonempty;
  desc_ptr_t lookup_tail;
  logic append_to_service;
  logic [TIME_BITS-1:0] write_tick;
  logic [TIME_BITS-1:0] write_tick_next;
  logic [SLOT_BITS-1:0] late_slot;
  logic issue_ahead;
  logic [SLOT_BITS-1:0] issue_slot;
  logic commit_valid;
  logic [SLOT_BITS-1:0] commit_slot;
  logic [NUM_SLOTS/8-1:0] lookahead_select;
  logic [15:0] ahead_group;
  logic [15:0] ahead_index;
  logic [15:0] jump_group;
  logic [15:0] jump_index;
  logic [7:0] lookahead_group;
  logic [7:0] lookahead_next_group;
  logic [NUM_SLOTS/8-1:0] group_summary;
  logic [NUM_SLOTS/8-1:0][2:0] group_offset;
  logic service_nonempty;
  desc_ptr_t service_tail;
  logic ahead_nonempty;
  logic jump_nonempty;
  logic [SLOT_BITS-1:0] calendar_read_slot;
  desc_ptr_t calendar_read_head;
  logic head_write_valid;
  logic [SLOT_BITS-1:0] head_write_slot;
  desc_ptr_t head_write_head;
  logic close_valid;
  logic [SLOT_BITS-1:0] close_slot;

  // Descriptor store
  logic write_valid;
  logic write_ready;
  desc_ptr_t write_ptr;
  logic [DESC_WORD_BITS-1:0] write_data;
  logic read1_head_select;
  logic read1_head_jump;
  logic read1_ahead_valid;
  desc_ptr_t read1_ahead_ptr;
  logic read1_jump_valid;
  desc_ptr_t read1_jump_ptr;
  logic read1_walk_valid;
  desc_ptr_t read1_walk_ptr;
  desc_ptr_t read1_tail;
  logic read1_tail_hit;
  logic [DESC_WORD_BITS-1:0] read1_data;
  logic read2_valid;
  desc_ptr_t read2_ptr;
  logic read2_grant;
  logic [DESC_WORD_BITS-1:0] read2_data;

  // Descriptor returns and far lists
  logic walk_free_valid;
  desc_ptr_t walk_free_ptr;
  logic close_free_valid;
  desc_ptr_t close_free_ptr;
  logic stage_free_valid;
  desc_ptr_t stage_free_ptr;
  logic far_pop_valid;
  logic far_pop_ready;
  desc_ptr_t far_pop_head;
  logic far_pop_nearest;
  logic far_pop_done;
  desc_ptr_t far_pop_next;

  // Due copies
  logic due_valid;
  logic due_ready;
  cell_t due_head;
  logic [3:0] due_copies;
  logic due_discard;

  // Staging state
  logic [1:0] burst_open;
  logic [1:0][EPOCH_BITS-1:0] burst_epoch;
  logic far_returned;
  logic [FAR_COUNT_BITS-1:0] far_outstanding;
  stage_desc_t stg_wr_desc_fields;
  logic stg_rq_valid_core;
  logic stg_rd_ready_core;
  logic stg_wr_valid_core;
  logic s_axis_tready_core;
  logic m_axis_tvalid_core;

  // Events
  logic ev_pkt_in;
  logic ev_copy_out;
  logic ev_drop_copy0;
  logic ev_drop_delay;
  logic ev_drop_oversize;
  logic ev_late;
  logic ev_far_out;
  logic ev_far_in;
  logic ev_cell_in;
  logic ev_cell_out;

  // Clock switch and reset synchronizers
  tpb_clock_switch u_clock_switch (
    .clk_line_hi(clk_line_hi),
    .clk_line_lo(clk_line_lo),
    .scan_clk(scan_clk),
    .apb_pclk(apb_pclk),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .rate_sel(rate_sel),
    .core_select(core_select),
    .core_clock(core_clock),
    .apb_clock(apb_clock),
    .core_rst_sync_n(core_rst_sync_n),
    .core_rst_east_n(core_rst_east_n),
    .core_rst_write_n(core_rst_write_n),
    .core_rst_request_n(core_rst_request_n),
    .core_rst_read_n(core_rst_read_n),
    .core_running_hi(core_running_hi),
    .core_running_lo(core_running_lo)
  );

  // Copy the core reset for each unit
  // Each unit takes its synchronous reset from its own register, so no reset
  // net spans the block. The copies are kept, or synthesis would merge them
  // back into one register. The port handshakes still close on the
  // synchronizer's output, which is asserted at once. The register block
  // reports the core reset across to the APB side, so it takes the
  // synchronizer's output too.
  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_rate_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_ingress_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_arbiter_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_free_cells_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_refcount_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_enqueue_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_calendar_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_desc_store_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_sched_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_egress_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_stage_out_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clock) begin
    rst_stage_in_n <= core_rst_sync_n;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank_reset
    (* keep *)
    always_ff @(posedge core_clock) begin
      rst_bank_n[b] <= core_rst_sync_n;
    end
  end

  // Rate control
  tpb_rate_ctrl u_rate_ctrl (
    .clk(core_clock),
    .rst_n(rst_rate_n),
    .rate_sel(rate_sel),
    .rate_peer(rate_peer),
    .running_hi(core_running_hi),
    .running_lo(core_running_lo),
    .egress_busy(egress_busy),
    .stage_busy(stage_busy),
    .sweep_busy(sweep_busy),
    .config_loaded(config_loaded),
    .tick_shift_taken(tick_shift_taken),
    .intake_hold(intake_hold),
    .core_select(core_select),
    .rate_ack(rate_ack),
    .ports_open(ports_open),
    .ports_open_ingress(ports_open_ingress),
    .ports_open_stage_in(ports_open_stage_in),
    .switching(switching)
  );

  // Registers
  tpb_apb_regs u_apb_regs (
    .apb_clock(apb_clock),
    .apb_presetn(apb_presetn),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(core_clock),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .now(now_registers),
    .cells_used(cells_used),
    .desc_free(desc_free),
    .desc_headroom(desc_headroom),
    .far_outstanding(far_outstanding),
    .rate_ack(rate_ack),
    .switching(switching),
    .sweep_busy(sweep_busy),
    .ev_pkt_in(ev_pkt_in),
    .ev_copy_out(ev_copy_out),
    .ev_drop_copy0(ev_drop_copy0),
    .ev_drop_delay(ev_drop_delay),
    .ev_drop_oversize(ev_drop_oversize),
    .ev_late(ev_late),
    .ev_far_out(ev_far_out),
    .ev_far_in(ev_far_in),
    .ev_cell_in(ev_cell_in),
    .ev_cell_out(ev_cell_out),
    .cfg_enable(cfg_enable),
    .cfg_tick_shift(cfg_tick_shift),
    .cfg_dup_gap(cfg_dup_gap),
    .config_loaded(config_loaded),
    .intake_hold(intake_hold)
  );

  // Ingress writer
  tpb_ingress u_ingress (
    .clk(core_clock),
    .rst_n(rst_ingress_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready_core),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .now(now_ingress),
    .cfg_enable(cfg_enable),
    .ports_open(ports_open_ingress),
    .desc_credit(desc_credit),
    .si_promise(si_promise),
    .si_waiting(si_waiting),
    .si_room(si_room),
    .desc_headroom(desc_headroom),
    .packet_room(packet_room),
    .place_take(place_take),
    .place_return(place_return),
    .in_wr_valid(in_wr_valid),
    .in_wr_avoid(in_wr_avoid),
    .in_wr_data(in_wr_data),
    .in_wr_grant(in_wr_grant),
    .in_wr_cell(in_wr_cell),
    .in_lk_valid(in_lk_valid),
    .in_lk_cell(in_lk_cell),
    .in_lk_data(in_lk_data),
    .in_lk_count(in_lk_count),
    .in_lk_written(in_lk_written),
    .in_pkt_valid(in_pkt_valid),
    .in_pkt_ready(in_pkt_ready),
    .in_pkt_head(in_pkt_head),
    .in_pkt_release(in_pkt_release),
    .in_pkt_copies(in_pkt_copies),
    .in_pkt_last_bytes(in_pkt_last_bytes),
    .in_pkt_cells(in_pkt_cells),
    .in_pkt_discard(in_pkt_discard),
    .ev_pkt_in(ev_pkt_in),
    .ev_cell_in(ev_cell_in),
    .ev_drop_copy0(ev_drop_copy0),
    .ev_drop_delay(ev_drop_delay),
    .ev_drop_oversize(ev_drop_oversize)
  );

  // Bank arbiter
  tpb_bank_arbiter u_arbiter (
    .clk(core_clock),
    .rst_n(rst_arbiter_n),
    .eg_walk_ok(eg_walk_ok),
    .eg_early_valid(eg_early_valid),
    .eg_early_cell(eg_early_cell),
    .eg_rd_data(eg_rd_data),
    .eg_rd_link(eg_rd_link),
    .so_rd_valid(so_rd_valid),
    .so_rd_index(so_rd_index),
    .so_rd_follow(so_rd_follow),
    .so_rd_held_bank(so_rd_held_bank),
    .so_rd_grant(so_rd_grant),
    .so_rd_data(so_rd_data),
    .so_rd_link(so_rd_link),
    .in_wr_valid(in_wr_valid),
    .in_wr_avoid(in_wr_avoid),
    .in_wr_grant(in_wr_grant),
    .in_wr_cell(in_wr_cell),
    .si_wr_valid(si_wr_valid),
    .si_wr_avoid(si_wr_avoid),
    .si_wr_grant(si_wr_grant),
    .si_wr_cell(si_wr_cell),
    .cell_avail(cell_avail),
    .cell_next(cell_next),
    .cell_take(cell_take),
    .bank_read(bank_read),
    .bank_read_index(bank_read_index),
    .bank_drain_index(bank_drain_index),
    .bank_data_index(bank_data_index),
    .bank_in_busy(bank_in_busy),
    .bank_si_busy(bank_si_busy),
    .bank_in_load(bank_in_load),
    .bank_si_load(bank_si_load),
    .bank_write_index(bank_write_index),
    .bank_rd_data(bank_rd_data),
    .bank_rd_link(bank_rd_link),
    .si_lk_bank(si_lk_cell[CELL_BITS-1:INDEX_BITS]),
    .bank_si_lk_room(bank_si_lk_room),
    .si_lk_room(si_lk_room)
  );

  // Banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    tpb_bank #(
      .BANK_INDEX(b)
    ) u_bank (
      .clk(core_clock),
      .rst_n(rst_bank_n[b]),
      .scan_en(scan_en),
      .bank_read(bank_read[b]),
      .bank_read_index(bank_read_index[b]),
      .data_index(bank_data_index[b]),
      .drain_index(bank_drain_index[b]),
      .in_load(bank_in_load[b]),
      .si_load(bank_si_load[b]),
      .write_index(bank_write_index[b]),
      .in_wr_data(in_wr_data),
      .si_wr_data(si_wr_data),
      .in_busy(bank_in_busy[b]),
      .si_busy(bank_si_busy[b]),
      .rd_data(bank_rd_data[b]),
      .rd_link(bank_rd_link[b]),
      .in_lk_valid(in_lk_valid),
      .in_lk_cell(in_lk_cell),
      .in_lk_data(in_lk_data),
      .in_lk_count(in_lk_count[b]),
      .in_lk_written(in_lk_written[b]),
      .si_lk_valid(si_lk_valid),
      .si_lk_cell(si_lk_cell),
      .si_lk_data(si_lk_data),
      .si_lk_count(bank_si_lk_count[b]),
      .si_lk_room(bank_si_lk_room[b])
    );
  end

  // Free cells
  tpb_free_cells u_free_cells (
    .clk(core_clock),
    .rst_n(rst_free_cells_n),
    .cell_avail(cell_avail),
    .cell_next(cell_next),
    .cell_take(cell_take),
    .in_take(in_wr_grant),
    .si_take(si_wr_grant),
    .eg_free_valid(eg_free_valid),
    .eg_free_cell(eg_free_cell),
    .so_free_valid(so_free_valid),
    .so_free_cell(so_free_cell),
    .cells_used(cells_used)
  );

  // Reference counts
  tpb_refcount u_refcount (
    .clk(core_clock),
    .rst_n(rst_refcount_n),
    .rc_rd_valid(rc_rd_valid),
    .rc_rd_head(rc_rd_head),
    .rc_sent(rc_sent),
    .rc_wr_valid(rc_wr_valid),
    .rc_wr_head(rc_wr_head),
    .rc_wr_value(rc_wr_value),
    .sweep_busy(sweep_busy)
  );

  // Enqueue unit
  tpb_enqueue u_enqueue (
    .clk(core_clock),
    .rst_n(rst_enqueue_n),
    .tick_shift(tick_shift),
    .cfg_dup_gap(cfg_dup_gap),
    .now(now_enqueue),
    .current_tick(current_tick),
    .service_tick(service_tick),
    .service_epoch(service_epoch),
    .in_pkt_valid(in_pkt_valid),
    .in_pkt_ready(in_pkt_ready),
    .in_pkt_head(in_pkt_head),
    .in_pkt_release(in_pkt_release),
    .in_pkt_copies(in_pkt_copies),
    .in_pkt_last_bytes(in_pkt_last_bytes),
    .in_pkt_cells(in_pkt_cells),
    .in_pkt_discard(in_pkt_discard),
    .place_take(place_take),
    .place_return(place_return),
    .packet_room(packet_room),
    .si_pkt_valid(si_pkt_valid),
    .si_pkt_ready(si_pkt_ready),
    .si_pkt_head(si_pkt_head),
    .si_pkt_release(si_pkt_release),
    .si_pkt_copies(si_pkt_copies),
    .si_pkt_last_bytes(si_pkt_last_bytes),
    .si_pkt_cells(si_pkt_cells),
    .so_div_valid(so_div_valid),
    .so_div_ready(so_div_ready),
    .so_div_head(so_div_head),
    .so_div_release(so_div_release),
    .so_div_copies(so_div_copies),
    .so_div_last_bytes(so_div_last_bytes),
    .so_div_cells(so_div_cells),
    .append_valid(append_valid),
    .append_pending_group(append_pending_group),
    .append_pending_offset(append_pending_offset),
    .append_slot(append_slot),
    .append_tail(append_tail),
    .append_head_valid(append_head_valid),
    .append_head(append_head),
    .lookup_pending_group(lookup_pending_group),
    .lookup_pending_offset(lookup_pending_offset),
    .lookup_slot(lookup_slot),
    .lookup_group(lookup_group),
    .lookup_index(lookup_index),
    .lookup_nonempty(lookup_nonempty),
    .lookup_tail(lookup_tail),
    .write_tick(write_tick),
    .write_tick_next(write_tick_next),
    .late_slot(late_slot),
    .append_to_service(append_to_service),
    .issue_ahead(issue_ahead),
    .issue_slot(issue_slot),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_ptr(write_ptr),
    .write_data(write_data),
    .far_pop_valid(far_pop_valid),
    .far_pop_ready(far_pop_ready),
    .far_pop_head(far_pop_head),
    .far_pop_nearest(far_pop_nearest),
    .far_pop_done(far_pop_done),
    .far_pop_next(far_pop_next),
    .walk_free_valid(walk_free_valid),
    .walk_free_ptr(walk_free_ptr),
    .close_free_valid(close_free_valid),
    .close_free_ptr(close_free_ptr),
    .stage_free_valid(stage_free_valid),
    .stage_free_ptr(stage_free_ptr),
    .so_release(so_release),
    .desc_credit(desc_credit),
    .desc_free(desc_free),
    .ev_late(ev_late)
  );

  // Calendar
  tpb_calendar u_calendar (
    .clk(core_clock),
    .rst_n(rst_calendar_n),
    .append_valid(append_valid),
    .append_pending_group(append_pending_group),
    .append_pending_offset(append_pending_offset),
    .append_slot(append_slot),
    .append_tail(append_tail),
    .append_head_valid(append_head_valid),
    .append_head(append_head),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .lookup_pending_group(lookup_pending_group),
    .lookup_pending_offset(lookup_pending_offset),
    .lookup_slot(lookup_slot),
    .lookup_group(lookup_group),
    .lookup_index(lookup_index),
    .lookup_nonempty(lookup_nonempty),
    .lookup_tail(lookup_tail),
    .service_slot(service_slot),
    .service_nonempty(service_nonempty),
    .service_tail(service_tail),
    .ahead_slot(ahead_slot),
    .jump_slot(jump_slot),
    .ahead_group(ahead_group),
    .ahead_index(ahead_index),
    .jump_group(jump_group),
    .jump_index(jump_index),
    .service_move(service_move),
    .service_jump(service_jump),
    .ahead_nonempty(ahead_nonempty),
    .jump_nonempty(jump_nonempty),
    .lookahead_select(lookahead_select),
    .lookahead_group(lookahead_group),
    .lookahead_next_group(lookahead_next_group),
    .group_summary(group_summary),
    .group_offset(group_offset),
    .read_slot(calendar_read_slot),
    .read_head(calendar_read_head),
    .head_write_valid(head_write_valid),
    .head_write_slot(head_write_slot),
    .head_write_head(head_write_head)
  );

  // Descriptor store
  tpb_desc_store u_desc_store (
    .clk(core_clock),
    .rst_n(rst_desc_store_n),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_ptr(write_ptr),
    .write_data(write_data),
    .read1_head_select(read1_head_select),
    .read1_head_jump(read1_head_jump),
    .read1_ahead_valid(read1_ahead_valid),
    .read1_ahead_ptr(read1_ahead_ptr),
    .read1_jump_valid(read1_jump_valid),
    .read1_jump_ptr(read1_jump_ptr),
    .read1_walk_valid(read1_walk_valid),
    .read1_walk_ptr(read1_walk_ptr),
    .read1_tail(read1_tail),
    .read1_tail_hit(read1_tail_hit),
    .read1_data(read1_data),
    .read2_valid(read2_valid),
    .read2_ptr(read2_ptr),
    .read2_grant(read2_grant),
    .read2_data(read2_data)
  );

  // Release scheduler
  tpb_sched u_sched (
    .clk(core_clock),
    .rst_n(rst_sched_n),
    .cfg_tick_shift(cfg_tick_shift),
    .tick_shift_taken(tick_shift_taken),
    .tick_shift(tick_shift),
    .ports_open(ports_open),
    .now(now),
    .now_ingress(now_ingress),
    .now_enqueue(now_enqueue),
    .now_stage_out(now_stage_out),
    .now_registers(now_registers),
    .current_tick(current_tick),
    .service_tick(service_tick),
    .service_epoch(service_epoch),
    .service_slot(service_slot),
    .ahead_slot(ahead_slot),
    .jump_slot(jump_slot),
    .ahead_group(ahead_group),
    .ahead_index(ahead_index),
    .jump_group(jump_group),
    .jump_index(jump_index),
    .service_move(service_move),
    .service_jump(service_jump),
    .service_nonempty(service_nonempty),
    .service_tail(service_tail),
    .ahead_nonempty(ahead_nonempty),
    .jump_nonempty(jump_nonempty),
    .calendar_read_slot(calendar_read_slot),
    .calendar_read_head(calendar_read_head),
    .head_write_valid(head_write_valid),
    .head_write_slot(head_write_slot),
    .head_write_head(head_write_head),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .append_to_service(append_to_service),
    .write_tick(write_tick),
    .write_tick_next(write_tick_next),
    .late_slot(late_slot),
    .append_valid(commit_valid),
    .append_slot(commit_slot),
    .issue_ahead(issue_ahead),
    .issue_slot(issue_slot),
    .lookahead_select(lookahead_select),
    .lookahead_group(lookahead_group),
    .lookahead_next_group(lookahead_next_group),
    .group_summary(group_summary),
    .group_offset(group_offset),
    .walk_free_valid(walk_free_valid),
    .walk_free_ptr(walk_free_ptr),
    .close_free_valid(close_free_valid),
    .close_free_ptr(close_free_ptr),
    .read1_head_select(read1_head_select),
    .read1_head_jump(read1_head_jump),
    .read1_ahead_valid(read1_ahead_valid),
    .read1_ahead_ptr(read1_ahead_ptr),
    .read1_jump_valid(read1_jump_valid),
    .read1_jump_ptr(read1_jump_ptr),
    .read1_walk_valid(read1_walk_valid),
    .read1_walk_ptr(read1_walk_ptr),
    .read1_tail(read1_tail),
    .read1_tail_hit(read1_tail_hit),
    .read1_data(read1_data),
    .due_valid(due_valid),
    .due_ready(due_ready),
    .due_head(due_head),
    .due_copies(due_copies),
    .due_discard(due_discard),
    .stg_rq_valid(stg_rq_valid_core),
    .stg_rq_ready(stg_rq_ready),
    .stg_rq_epoch(stg_rq_epoch),
    .burst_open(burst_open),
    .burst_epoch(burst_epoch)
  );

  // Egress reader
  tpb_egress u_egress (
    .clk(core_clock),
    .rst_n(rst_egress_n),
    .scan_en(scan_en),
    .due_valid(due_valid),
    .due_ready(due_ready),
    .due_head(due_head),
    .due_copies(due_copies),
    .due_discard(due_discard),
    .eg_walk_ok(eg_walk_ok),
    .eg_early_valid(eg_early_valid),
    .eg_early_cell(eg_early_cell),
    .eg_rd_data(eg_rd_data),
    .eg_rd_link(eg_rd_link),
    .rc_rd_valid(rc_rd_valid),
    .rc_rd_head(rc_rd_head),
    .rc_sent(rc_sent),
    .rc_wr_valid(rc_wr_valid),
    .rc_wr_head(rc_wr_head),
    .rc_wr_value(rc_wr_value),
    .eg_free_valid(eg_free_valid),
    .eg_free_cell(eg_free_cell),
    .m_axis_tvalid(m_axis_tvalid_core),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .ports_open(ports_open),
    .egress_busy(egress_busy),
    .ev_copy_out(ev_copy_out),
    .ev_cell_out(ev_cell_out)
  );

  // Staging out
  tpb_stage_out u_stage_out (
    .clk(core_clock),
    .rst_n(rst_stage_out_n),
    .scan_en(scan_en),
    .cfg_tick_shift(cfg_tick_shift),
    .ports_open(ports_open),
    .now(now_stage_out),
    .current_tick(current_tick),
    .service_epoch(service_epoch),
    .far_pop_valid(far_pop_valid),
    .far_pop_ready(far_pop_ready),
    .far_pop_head(far_pop_head),
    .far_pop_nearest(far_pop_nearest),
    .far_pop_done(far_pop_done),
    .far_pop_next(far_pop_next),
    .read2_valid(read2_valid),
    .read2_ptr(read2_ptr),
    .read2_grant(read2_grant),
    .read2_data(read2_data),
    .desc_free_valid(stage_free_valid),
    .desc_free_ptr(stage_free_ptr),
    .so_release(so_release),
    .so_div_valid(so_div_valid),
    .so_div_ready(so_div_ready),
    .so_div_head(so_div_head),
    .so_div_release(so_div_release),
    .so_div_copies(so_div_copies),
    .so_div_last_bytes(so_div_last_bytes),
    .so_div_cells(so_div_cells),
    .so_rd_valid(so_rd_valid),
    .so_rd_index(so_rd_index),
    .so_rd_follow(so_rd_follow),
    .so_rd_held_bank(so_rd_held_bank),
    .so_rd_grant(so_rd_grant),
    .so_rd_data(so_rd_data),
    .so_rd_link(so_rd_link),
    .stg_wr_valid(stg_wr_valid_core),
    .stg_wr_ready(stg_wr_ready),
    .stg_wr_data(stg_wr_data),
    .stg_wr_last(stg_wr_last),
    .stg_wr_desc(stg_wr_desc_fields),
    .stg_wr_epoch(stg_wr_epoch),
    .so_free_valid(so_free_valid),
    .so_free_cell(so_free_cell),
    .burst_open(burst_open),
    .burst_epoch(burst_epoch),
    .request_raised(stg_rq_valid_core),
    .far_returned(far_returned),
    .stage_busy(stage_busy),
    .far_outstanding(far_outstanding),
    .ev_far_out(ev_far_out)
  );

  // Staging in
  tpb_stage_in u_stage_in (
    .clk(core_clock),
    .rst_n(rst_stage_in_n),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable),
    .ports_open(ports_open_stage_in),
    .si_room(si_room),
    .si_promise(si_promise),
    .si_waiting(si_waiting),
    .stg_rd_valid(stg_rd_valid),
    .stg_rd_ready(stg_rd_ready_core),
    .stg_rd_data(stg_rd_data),
    .stg_rd_last(stg_rd_last),
    .stg_rd_desc(stage_desc_t'(stg_rd_desc)),
    .si_wr_valid(si_wr_valid),
    .si_wr_avoid(si_wr_avoid),
    .si_wr_data(si_wr_data),
    .si_wr_grant(si_wr_grant),
    .si_wr_cell(si_wr_cell),
    .si_lk_valid(si_lk_valid),
    .si_lk_cell(si_lk_cell),
    .si_lk_data(si_lk_data),
    .si_lk_room(si_lk_room),
    .bank_si_lk_count(bank_si_lk_count),
    .si_pkt_valid(si_pkt_valid),
    .si_pkt_ready(si_pkt_ready),
    .si_pkt_head(si_pkt_head),
    .si_pkt_release(si_pkt_release),
    .si_pkt_copies(si_pkt_copies),
    .si_pkt_last_bytes(si_pkt_last_bytes),
    .si_pkt_cells(si_pkt_cells),
    .far_returned(far_returned),
    .ev_far_in(ev_far_in)
  );

  // Close handshake outputs in reset
  // The core clock stops during a core reset and the port registers keep their
  // values. The reset synchronizer's last stage and its copies for the east
  // edge and each north channel fall at once and close them.
  assign s_axis_tready = s_axis_tready_core & core_rst_sync_n;
  assign m_axis_tvalid = m_axis_tvalid_core & core_rst_east_n;
  assign stg_wr_valid = stg_wr_valid_core & core_rst_write_n;
  assign stg_rq_valid = stg_rq_valid_core & core_rst_request_n;
  assign stg_rd_ready = stg_rd_ready_core & core_rst_read_n;

  // Drive the time base and staging descriptor
  assign s_axis_time = now;
  assign stg_wr_desc = stg_wr_desc_fields;

  // Tie scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
