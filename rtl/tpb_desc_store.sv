// Descriptor store

module tpb_desc_store
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Write port
  input  logic write_valid,
  output logic write_ready,
  input  desc_ptr_t write_ptr,
  input  logic [DESC_WORD_BITS-1:0] write_data,

  // Read port 1, list walk
  input  logic read1_valid,
  input  desc_ptr_t read1_ptr,
  output logic [DESC_WORD_BITS-1:0] read1_data,

  // Read port 2, stage-out
  input  logic read2_valid,
  input  desc_ptr_t read2_ptr,
  output logic read2_grant,
  output logic [DESC_WORD_BITS-1:0] read2_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_valid_next;
  logic write_ready_q;
  desc_ptr_t entry_ptr_q [ENTRIES];
  logic [DESC_WORD_BITS-1:0] entry_data_q [ENTRIES];

  logic [DESC_MACROS-1:0] macro_pending;
  logic [1:0] macro_entry [DESC_MACROS];
  logic [DESC_MACROS-1:0] read1_use;
  logic [DESC_MACROS-1:0] read2_use;
  logic [DESC_MACROS-1:0] macro_drain;
  logic [ENTRIES-1:0] entry_drained;

  logic [ENTRIES-1:0] merge_hit;
  logic [ENTRIES-1:0] write_target;

  logic [DESC_MACROS-1:0] macro_enable;
  logic [DESC_MACROS-1:0] macro_write;
  logic [7:0] macro_address [DESC_MACROS];
  logic [DESC_WORD_BITS-1:0] macro_write_data [DESC_MACROS];
  logic [DESC_WORD_BITS-1:0] macro_read_data [DESC_MACROS];

  logic forward1_hit;
  logic [DESC_WORD_BITS-1:0] forward1_data;
  logic forward2_hit;
  logic [DESC_WORD_BITS-1:0] forward2_data;

  logic [1:0] read1_macro_q;
  logic forward1_hit_q;
  logic [DESC_WORD_BITS-1:0] forward1_data_q;
  logic [1:0] read2_macro_q;
  logic forward2_hit_q;
  logic [DESC_WORD_BITS-1:0] forward2_data_q;

  // Accept a write while any entry is free
  // The flag is kept in a flop, because the enqueue unit's stalls start from it.
  assign write_ready = write_ready_q;

  // Pick the oldest-indexed entry for each macro
  always_comb begin
    for (int m = 0; m < DESC_MACROS; m++) begin
      macro_pending[m] = 1'b0;
      macro_entry[m] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid_q[e] && (entry_ptr_q[e][1:0] == 2'(m))) begin
          macro_pending[m] = 1'b1;
          macro_entry[m] = 2'(e);
        end
      end
    end
  end

  // Grant port 2 unless port 1 reads the same macro
  assign read2_grant = read2_valid && !(read1_valid && (read1_ptr[1:0] == read2_ptr[1:0]));

  // Drain into every macro that no reader uses
  always_comb begin
    entry_drained = '0;
    for (int m = 0; m < DESC_MACROS; m++) begin
      read1_use[m] = read1_valid && (read1_ptr[1:0] == 2'(m));
      read2_use[m] = read2_grant && (read2_ptr[1:0] == 2'(m));
      macro_drain[m] = macro_pending[m] && !read1_use[m] && !read2_use[m];
      if (macro_drain[m]) begin
        entry_drained[macro_entry[m]] = 1'b1;
      end
    end
  end

  // Drive the macro pins
  always_comb begin
    for (int m = 0; m < DESC_MACROS; m++) begin
      macro_enable[m] = read1_use[m] | read2_use[m] | macro_drain[m];
      macro_write[m] = macro_drain[m];
      macro_write_data[m] = entry_data_q[macro_entry[m]];
      if (read1_use[m]) begin
        macro_address[m] = read1_ptr[DESC_BITS-1:2];
      end else if (read2_use[m]) begin
        macro_address[m] = read2_ptr[DESC_BITS-1:2];
      end else begin
        macro_address[m] = entry_ptr_q[macro_entry[m]][DESC_BITS-1:2];
      end
    end
  end

  for (genvar m = 0; m < DESC_MACROS; m++) begin : g_macro
    tpb_sram_desc u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .enable(macro_enable[m]),
      .write_enable(macro_write[m]),
      .address(macro_address[m]),
      .write_data(macro_write_data[m]),
      .read_data(macro_read_data[m])
    );
  end

  // Place a write, reusing an entry of the same pointer
  always_comb begin
    write_target = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      merge_hit[e] = entry_valid_q[e] && (entry_ptr_q[e] == write_ptr);
    end
    if (|merge_hit) begin
      write_target = merge_hit;
    end else begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (!entry_valid_q[e]) begin
          write_target = ENTRIES'(1) << e;
        end
      end
    end
  end

  // Update the write buffer
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_valid && write_target[e]) begin
        entry_valid_next[e] = 1'b1;
      end else if (entry_drained[e]) begin
        entry_valid_next[e] = 1'b0;
      end else begin
        entry_valid_next[e] = entry_valid_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      write_ready_q <= 1'b1;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_ready_q <= !(&entry_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_valid && write_target[e]) begin
        entry_ptr_q[e] <= write_ptr;
        entry_data_q[e] <= write_data;
      end
    end
  end

  // Find buffered data for the readers
  always_comb begin
    forward1_hit = 1'b0;
    forward1_data = '0;
    forward2_hit = 1'b0;
    forward2_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid_q[e] && (entry_ptr_q[e] == read1_ptr)) begin
        forward1_hit = 1'b1;
        forward1_data = forward1_data | entry_data_q[e];
      end
      if (entry_valid_q[e] && (entry_ptr_q[e] == read2_ptr)) begin
        forward2_hit = 1'b1;
        forward2_data = forward2_data | entry_data_q[e];
      end
    end
  end

  // Register the read selects
  always_ff @(posedge clk) begin
    if (read1_valid) begin
      read1_macro_q <= read1_ptr[1:0];
      forward1_hit_q <= forward1_hit;
      forward1_data_q <= forward1_data;
    end
    if (read2_grant) begin
      read2_macro_q <= read2_ptr[1:0];
      forward2_hit_q <= forward2_hit;
      forward2_data_q <= forward2_data;
    end
  end

  // Select the read data
  assign read1_data = forward1_hit_q ? forward1_data_q : macro_read_data[read1_macro_q];
  assign read2_data = forward2_hit_q ? forward2_data_q : macro_read_data[read2_macro_q];

endmodule
