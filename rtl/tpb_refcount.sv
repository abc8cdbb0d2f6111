// Reference count store

module tpb_refcount
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Read at copy start
  input  logic rc_rd_valid,
  input  cell_t rc_rd_head,
  output logic [3:0] rc_sent,

  // Write one cycle later
  input  logic rc_wr_valid,
  input  cell_t rc_wr_head,
  input  logic [3:0] rc_wr_value,

  output logic sweep_busy
);

  logic [5:0] sweep_word_q;
  logic [3:0] nibble_q;
  logic forward_q;
  logic [3:0] forward_value_q;
  logic [63:0] read_word;
  logic write_enable;
  logic [5:0] write_addr;
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic write_valid_q;
  cell_t write_head_q;
  logic [3:0] write_value_q;
  logic forward_new;
  logic forward_old;

  // Clear every word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_word_q <= '0;
    end else if (sweep_busy) begin
      sweep_word_q <= sweep_word_q + 1'b1;
      if (sweep_word_q == 6'd63) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // Register the write
  // The count is written one cycle after the egress forms it, so the read
  // data never reaches the macro's write pins. A read meets the write in
  // flight through the forwarding below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= rc_wr_valid & !sweep_busy;
    end
  end

  always_ff @(posedge clk) begin
    write_head_q <= rc_wr_head;
    write_value_q <= rc_wr_value;
  end

  // Form the masked write
  // The value is copied into every nibble, so only the mask depends on the
  // head.
  always_comb begin
    write_enable = sweep_busy | write_valid_q;
    write_addr = sweep_busy ? sweep_word_q : write_head_q[9:4];
    write_data = sweep_busy ? '0 : {16{write_value_q}};
    write_mask = '1;
    if (!sweep_busy) begin
      write_mask = 64'hF << {write_head_q[3:0], 2'b00};
    end
  end

  tpb_sram_refcount u_store (
    .clk(clk),
    .read_enable(rc_rd_valid),
    .read_addr(rc_rd_head[9:4]),
    .read_data(read_word),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_mask(write_mask),
    .write_data(write_data)
  );

  // Forward the writes not yet in the macro
  // The register file returns the old word when one head is read and written
  // in one cycle, and the count formed in the read cycle is written only in
  // the next. Copies of one packet that follow each other meet both cases,
  // and the newer value wins.
  assign forward_new = rc_wr_valid && !sweep_busy && (rc_wr_head == rc_rd_head);
  assign forward_old = write_valid_q && (write_head_q == rc_rd_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= forward_new | forward_old;
    end
  end

  always_ff @(posedge clk) begin
    nibble_q <= rc_rd_head[3:0];
    forward_value_q <= forward_new ? rc_wr_value : write_value_q;
  end

  // Select the count
  assign rc_sent = forward_q ? forward_value_q : read_word[{nibble_q, 2'b00} +: 4];

endmodule
