// Cell bank

module tpb_bank
  import tpb_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  // Data macro controls
  input  logic bank_ce,
  input  logic bank_we,
  input  logic [INDEX_BITS-1:0] bank_addr,
  input  logic bank_write_ingress,
  input  logic [DATA_BITS-1:0] in_wr_data,
  input  logic [DATA_BITS-1:0] si_wr_data,

  // Link macro reads
  input  logic bank_read,
  input  logic [INDEX_BITS-1:0] bank_read_index,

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

  logic [DATA_BITS-1:0] write_data;
  logic in_push;
  logic si_push;
  logic [LINK_QUEUE_DEPTH-1:0] in_valid_q;
  logic [LINK_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] in_entry_q;
  logic [LINK_QUEUE_DEPTH-1:0] si_valid_q;
  logic [LINK_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] si_entry_q;
  logic prefer_stage_in_q;
  logic use_stage_in;
  logic link_pending;
  logic link_write;
  logic in_pop;
  logic si_pop;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [LINK_QUEUE_DEPTH-1:0] in_valid_next;
  logic [LINK_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] in_entry_next;
  logic [LINK_QUEUE_DEPTH-1:0] si_valid_next;
  logic [LINK_QUEUE_DEPTH:0] in_filled;
  logic [LINK_QUEUE_DEPTH:0] si_filled;
  logic [LINK_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] si_entry_next;
  logic link_ce;
  logic link_we;
  logic [INDEX_BITS-1:0] link_addr;
  logic [LINK_WORD_BITS-1:0] link_wdata;

  // Select the write data
  assign write_data = bank_write_ingress ? in_wr_data : si_wr_data;

  // Data macros
  tpb_sram_data u_data_low (
    .clk(clk),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(write_data[255:0]),
    .rdata(rd_data[255:0])
  );

  tpb_sram_data u_data_high (
    .clk(clk),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(write_data[511:256]),
    .rdata(rd_data[511:256])
  );

  // Filter the link entries of this bank
  assign in_push = in_lk_valid && (in_lk_cell[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(BANK_INDEX));
  assign si_push = si_lk_valid && (si_lk_cell[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(BANK_INDEX));

  // Choose the queue to drain
  assign link_pending = in_valid_q[0] | si_valid_q[0];
  assign use_stage_in = si_valid_q[0] & (!in_valid_q[0] | prefer_stage_in_q);
  assign head_entry = use_stage_in ? si_entry_q[0] : in_entry_q[0];

  // Write a queued link when no reader holds the bank
  assign link_write = link_pending & !bank_read;
  assign in_pop = link_write & !use_stage_in;
  assign si_pop = link_write & use_stage_in;

  // Drive the link macro
  assign link_ce = bank_read | link_pending;
  assign link_we = !bank_read;
  assign link_addr = bank_read ? bank_read_index : head_entry[ENTRY_BITS-1:LINK_DATA_BITS];
  assign link_wdata = LINK_WORD_BITS'(head_entry[LINK_DATA_BITS-1:0]);

  tpb_sram_link u_link (
    .clk(clk),
    .ce(link_ce),
    .we(link_we),
    .addr(link_addr),
    .wdata(link_wdata),
    .rdata(rd_link)
  );

  // Shift the ingress queue
  always_comb begin
    in_valid_next = in_valid_q;
    in_entry_next = in_entry_q;
    if (in_pop) begin
      for (int i = 0; i < LINK_QUEUE_DEPTH - 1; i++) begin
        in_valid_next[i] = in_valid_q[i + 1];
        in_entry_next[i] = in_entry_q[i + 1];
      end
      in_valid_next[LINK_QUEUE_DEPTH - 1] = 1'b0;
    end
    in_filled = {in_valid_next, 1'b1};
    if (in_push) begin
      for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
        if (!in_valid_next[i] && in_filled[i]) begin
          in_entry_next[i] = {in_lk_cell[INDEX_BITS-1:0], in_lk_data};
        end
      end
      in_valid_next = {in_valid_next[LINK_QUEUE_DEPTH-2:0], 1'b1};
    end
  end

  // Shift the stage-in queue
  always_comb begin
    si_valid_next = si_valid_q;
    si_entry_next = si_entry_q;
    if (si_pop) begin
      for (int i = 0; i < LINK_QUEUE_DEPTH - 1; i++) begin
        si_valid_next[i] = si_valid_q[i + 1];
        si_entry_next[i] = si_entry_q[i + 1];
      end
      si_valid_next[LINK_QUEUE_DEPTH - 1] = 1'b0;
    end
    si_filled = {si_valid_next, 1'b1};
    if (si_push) begin
      for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
        if (!si_valid_next[i] && si_filled[i]) begin
          si_entry_next[i] = {si_lk_cell[INDEX_BITS-1:0], si_lk_data};
        end
      end
      si_valid_next = {si_valid_next[LINK_QUEUE_DEPTH-2:0], 1'b1};
    end
  end

  // Update the queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
      si_valid_q <= '0;
      prefer_stage_in_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      si_valid_q <= si_valid_next;
      if (link_write & in_valid_q[0] & si_valid_q[0]) begin
        prefer_stage_in_q <= !use_stage_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_entry_q <= in_entry_next;
    si_entry_q <= si_entry_next;
  end

  // Report the queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_lk_count <= '0;
      si_lk_count <= '0;
      si_lk_room <= 1'b0;
      in_lk_written <= 1'b0;
    end else begin
      in_lk_count <= count_ones(in_valid_next);
      si_lk_count <= count_ones(si_valid_next);
      si_lk_room <= !si_valid_next[LINK_QUEUE_DEPTH-1];
      in_lk_written <= in_pop;
    end
  end

  function automatic logic [LINK_COUNT_BITS-1:0] count_ones(input logic [LINK_QUEUE_DEPTH-1:0] valid);
    logic [LINK_COUNT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < LINK_QUEUE_DEPTH; i++) begin
      total = total + LINK_COUNT_BITS'(valid[i]);
    end
    return total;
  endfunction

endmodule
