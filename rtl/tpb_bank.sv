// Cell bank

module tpb_bank
  import tpb_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Reads
  input  logic bank_read,
  input  logic [INDEX_BITS-1:0] bank_read_index,
  input  logic [INDEX_BITS-1:0] data_index,
  output logic [INDEX_BITS-1:0] drain_index,

  // Write registers
  input  logic in_load,
  input  logic si_load,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [DATA_BITS-1:0] in_wr_data,
  input  logic [DATA_BITS-1:0] si_wr_data,
  output logic in_busy,
  output logic si_busy,

  // Read data
  output logic [DATA_BITS-1:0] rd_data,
  output logic [LINK_WORD_BITS-1:0] rd_link,

  // Ingress link writes
  input  logic in_lk_valid,
  input  cell_t in_lk_cell,
  input  logic [LINK_DATA_BITS-1:0] in_lk_data,
  output logic [LINK_COUNT_BITS-1:0] in_lk_count,
  output logic in_lk_written,

  // Stage-in link writes
  input  logic si_lk_valid,
  input  cell_t si_lk_cell,
  input  logic [LINK_DATA_BITS-1:0] si_lk_data,
  output logic [LINK_COUNT_BITS-1:0] si_lk_count,
  output logic si_lk_room
);

  localparam int ENTRY_BITS = INDEX_BITS + LINK_DATA_BITS;
  localparam int LINK_TARGET_LSB = LINK_DATA_BITS;
  localparam int POINTER_BITS = $clog2(LINK_QUEUE_DEPTH);

  logic in_clock;
  logic si_clock;
  logic in_pending_q;
  logic si_pending_q;
  logic prefer_stage_in_write_q;
  logic [INDEX_BITS-1:0] in_index_q;
  logic [INDEX_BITS-1:0] si_index_q;
  logic [DATA_BITS-1:0] in_data_q;
  logic [DATA_BITS-1:0] si_data_q;
  logic drain_stage_in;
  logic drain;
  logic [DATA_BITS-1:0] write_data;
  logic data_ce;
  logic data_we;
  logic [INDEX_BITS-1:0] data_addr;
  logic in_push;
  logic si_push;
  logic in_store;
  logic si_store;
  logic [LINK_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] in_entry_q;
  logic [LINK_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] si_entry_q;
  logic [POINTER_BITS-1:0] in_head_q;
  logic [POINTER_BITS-1:0] si_head_q;
  logic [POINTER_BITS-1:0] in_tail;
  logic [POINTER_BITS-1:0] si_tail;
  logic [LINK_COUNT_BITS-1:0] in_count_q;
  logic [LINK_COUNT_BITS-1:0] si_count_q;
  logic [LINK_COUNT_BITS-1:0] in_count_keep;
  logic [LINK_COUNT_BITS-1:0] si_count_keep;
  logic [LINK_COUNT_BITS-1:0] in_count_idle;
  logic [LINK_COUNT_BITS-1:0] si_count_idle;
  logic [LINK_COUNT_BITS-1:0] in_count_next;
  logic [LINK_COUNT_BITS-1:0] si_count_next;
  logic in_any;
  logic si_any;
  logic prefer_stage_in_q;
  logic use_stage_in;
  logic link_pending;
  logic link_write_idle;
  logic in_pop_idle;
  logic si_pop_idle;
  logic link_write;
  logic in_pop;
  logic si_pop;
  logic [ENTRY_BITS-1:0] head_entry;
  logic link_ce;
  logic link_we;
  logic [INDEX_BITS-1:0] link_addr;
  logic [LINK_WORD_BITS-1:0] link_wdata;

  // Load the write registers
  // Each writer has its own register here, and the arbiter loads one only
  // while it is empty, from registers alone. So no reader's bank reaches the
  // gate enables or the wide data.
  tpb_clock_gate u_gate_ingress (
    .clk(clk),
    .enable(in_load),
    .test_enable(scan_en),
    .gated_clock(in_clock)
  );

  tpb_clock_gate u_gate_stage_in (
    .clk(clk),
    .enable(si_load),
    .test_enable(scan_en),
    .gated_clock(si_clock)
  );

  always_ff @(posedge in_clock) begin
    in_index_q <= write_index;
    in_data_q <= in_wr_data;
  end

  always_ff @(posedge si_clock) begin
    si_index_q <= write_index;
    si_data_q <= si_wr_data;
  end

  // Empty a register in a cycle that no reader holds the bank
  // The two alternate when both are full. A cell waits here at most until
  // the second such cycle, and its link entry is held while both are full,
  // so a complete packet is always in the macros.
  assign drain_stage_in = si_pending_q & (!in_pending_q | prefer_stage_in_write_q);
  assign drain = (in_pending_q | si_pending_q) & !bank_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pending_q <= 1'b0;
      si_pending_q <= 1'b0;
      prefer_stage_in_write_q <= 1'b0;
    end else begin
      in_pending_q <= in_load | (in_pending_q & !(drain & !drain_stage_in));
      si_pending_q <= si_load | (si_pending_q & !(drain & drain_stage_in));
      if (drain & in_pending_q & si_pending_q) begin
        prefer_stage_in_write_q <= !drain_stage_in;
      end
    end
  end

  assign in_busy = in_pending_q;
  assign si_busy = si_pending_q;

  // Put the read last on the macro pins
  // The arbiter forms the data address, with this bank's drain index for a
  // cycle that no reader holds it, so the late read decision passes no mux here.
  assign write_data = drain_stage_in ? si_data_q : in_data_q;
  assign data_ce = bank_read | in_pending_q | si_pending_q;
  assign data_we = !bank_read;
  assign drain_index = drain_stage_in ? si_index_q : in_index_q;
  assign data_addr = data_index;

  // Data macros
  tpb_sram_data u_data_low (
    .clk(clk),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[255:0]),
    .rdata(rd_data[255:0])
  );

  tpb_sram_data u_data_high (
    .clk(clk),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(write_data[511:256]),
    .rdata(rd_data[511:256])
  );

  // Filter the link entries of this bank
  assign in_push = in_lk_valid && (in_lk_cell[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(BANK_INDEX));
  assign si_push = si_lk_valid && (si_lk_cell[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(BANK_INDEX));

  // Choose the queue to drain
  assign in_any = in_count_q != '0;
  assign si_any = si_count_q != '0;
  assign link_pending = in_any | si_any;
  assign use_stage_in = si_any & (!in_any | prefer_stage_in_q);
  assign head_entry = use_stage_in ? si_entry_q[si_head_q] : in_entry_q[in_head_q];

  // Write a queued link when no reader holds the bank
  // The link waits while both write registers are full, so that a cell's data
  // always reaches the macros no later than its link.
  assign link_write_idle = link_pending & !(in_pending_q & si_pending_q);
  assign in_pop_idle = link_write_idle & !use_stage_in;
  assign si_pop_idle = link_write_idle & use_stage_in;
  assign link_write = link_write_idle & !bank_read;
  assign in_pop = in_pop_idle & !bank_read;
  assign si_pop = si_pop_idle & !bank_read;

  // Drive the link macro
  assign link_ce = bank_read | link_pending;
  assign link_we = !bank_read;
  assign link_addr = bank_read ? bank_read_index : head_entry[ENTRY_BITS-1:LINK_DATA_BITS];

  // Mark the bank of the next cell in the spare link bits
  // The readers take the next bank one-hot from the macro, so no compare
  // stands between a link just read and the bank pins.
  always_comb begin
    link_wdata = LINK_WORD_BITS'(head_entry[LINK_DATA_BITS-1:0]);
    for (int b = 0; b < NUM_BANKS; b++) begin
      link_wdata[LINK_TARGET_LSB + b] = head_entry[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(b);
    end
  end

  tpb_sram_link u_link (
    .clk(clk),
    .ce(link_ce),
    .we(link_we),
    .addr(link_addr),
    .wdata(link_wdata),
    .rdata(rd_link)
  );

  // Fill the queues at their tails
  // The queues are rings, so a pop only moves a head pointer and the late
  // reader decision never reaches the entries. A push finds room, because
  // both writers hold back from a bank whose queue may be full.
  assign in_tail = ring_add(in_head_q, in_count_q);
  assign si_tail = ring_add(si_head_q, si_count_q);
  assign in_store = in_push & (in_count_q != LINK_COUNT_BITS'(LINK_QUEUE_DEPTH));
  assign si_store = si_push & (si_count_q != LINK_COUNT_BITS'(LINK_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      if (in_store && (in_tail == POINTER_BITS'(i))) begin
        in_entry_q[i] <= {in_lk_cell[INDEX_BITS-1:0], in_lk_data};
      end
      if (si_store && (si_tail == POINTER_BITS'(i))) begin
        si_entry_q[i] <= {si_lk_cell[INDEX_BITS-1:0], si_lk_data};
      end
    end
  end

  // Count the queued entries
  // The counts of an idle bank are formed ahead, and the read of a link
  // just decoded picks between them and the kept counts in the last mux.
  assign in_count_keep = in_count_q + LINK_COUNT_BITS'(in_store);
  assign si_count_keep = si_count_q + LINK_COUNT_BITS'(si_store);
  assign in_count_idle = in_pop_idle ? in_count_keep - 1'b1 : in_count_keep;
  assign si_count_idle = si_pop_idle ? si_count_keep - 1'b1 : si_count_keep;
  assign in_count_next = bank_read ? in_count_keep : in_count_idle;
  assign si_count_next = bank_read ? si_count_keep : si_count_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head_q <= '0;
      si_head_q <= '0;
      in_count_q <= '0;
      si_count_q <= '0;
      prefer_stage_in_q <= 1'b0;
    end else begin
      if (in_pop) begin
        in_head_q <= ring_add(in_head_q, LINK_COUNT_BITS'(1));
      end
      if (si_pop) begin
        si_head_q <= ring_add(si_head_q, LINK_COUNT_BITS'(1));
      end
      in_count_q <= in_count_next;
      si_count_q <= si_count_next;
      if (link_write & in_any & si_any) begin
        prefer_stage_in_q <= !use_stage_in;
      end
    end
  end

  // Report the queue state
  // The room leaves out this cycle's pop, which comes from a link just read,
  // and so shows it a cycle later. The counts must be exact, because the
  // writers take them as the entries ahead of a packet's last link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_lk_count <= '0;
      si_lk_count <= '0;
      si_lk_room <= 1'b0;
      in_lk_written <= 1'b0;
    end else begin
      in_lk_count <= in_count_next;
      si_lk_count <= si_count_next;
      si_lk_room <= si_count_keep != LINK_COUNT_BITS'(LINK_QUEUE_DEPTH);
      in_lk_written <= in_pop;
    end
  end

  // Step a ring pointer
  function automatic logic [POINTER_BITS-1:0] ring_add(input logic [POINTER_BITS-1:0] pointer,
                                                       input logic [LINK_COUNT_BITS-1:0] step);
    int sum;
    sum = int'(pointer) + int'(step);
    if (sum >= LINK_QUEUE_DEPTH) begin
      sum = sum - LINK_QUEUE_DEPTH;
    end
    return POINTER_BITS'(sum);
  endfunction

endmodule
