// Free cell store

module tpb_free_cells
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Cells offered to the arbiter
  output logic [NUM_BANKS-1:0] cell_avail,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] cell_next,
  input  logic [NUM_BANKS-1:0] cell_take,
  input  logic in_take,
  input  logic si_take,

  // Frees
  input  logic eg_free_valid,
  input  cell_t eg_free_cell,
  input  logic so_free_valid,
  input  cell_t so_free_cell,

  output logic [10:0] cells_used
);

  localparam int CACHE_DEPTH = 2;
  localparam int GROUPS = CELLS_PER_BANK / 16;

  logic [NUM_BANKS-1:0][CELLS_PER_BANK-1:0] bitmap_q;
  logic [NUM_BANKS-1:0][CACHE_DEPTH-1:0] cache_valid_q;
  logic [NUM_BANKS-1:0][CACHE_DEPTH-1:0][INDEX_BITS-1:0] cache_index_q;
  logic [NUM_BANKS-1:0] any_free;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] first_free;
  logic [NUM_BANKS-1:0][CELLS_PER_BANK-1:0] first_mark;
  logic [NUM_BANKS-1:0] fill;
  logic [NUM_BANKS-1:0][CACHE_DEPTH-1:0] cache_valid_next;
  logic [NUM_BANKS-1:0][CACHE_DEPTH-1:0][INDEX_BITS-1:0] cache_index_next;
  logic [NUM_BANKS-1:0][CELLS_PER_BANK-1:0] bitmap_next;
  logic [1:0] takes_q;
  logic [1:0] frees_q;
  logic [4:0][10:0] used_step;

  // Find the first free cell of each bank
  // The search is split into groups of 16 to keep the priority logic short.
  // The first group is taken one-hot, each from a flat OR of the groups below
  // it, so the index is an AND-OR and not a ripple chain ahead of a mux.
  always_comb begin
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [GROUPS-1:0] lower_groups;
    logic [GROUPS-1:0][3:0] group_low;
    logic [3:0] group_pick;
    logic [3:0] low_pick;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |bitmap_q[b][g*16 +: 16];
        group_low[g] = '0;
        for (int i = 15; i >= 0; i--) begin
          if (bitmap_q[b][g*16 + i]) begin
            group_low[g] = 4'(i);
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        lower_groups = (GROUPS'(1) << g) - GROUPS'(1);
        group_first[g] = group_any[g] && ((group_any & lower_groups) == '0);
      end
      group_pick = '0;
      low_pick = '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_pick = group_pick | ({4{group_first[g]}} & 4'(g));
        low_pick = low_pick | ({4{group_first[g]}} & group_low[g]);
      end
      any_free[b] = |group_any;
      first_free[b] = {group_pick, low_pick};
    end
  end

  // Mark the first free cell of each bank
  // The bitmap is cleared from this one-hot form, so the index above is never
  // decoded again on the way back to the bitmap.
  always_comb begin
    logic [GROUPS-1:0] group_any;
    logic group_before;
    logic lower;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |bitmap_q[b][g*16 +: 16];
      end
      group_before = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        lower = 1'b0;
        for (int i = 0; i < 16; i++) begin
          first_mark[b][g*16 + i] = bitmap_q[b][g*16 + i] & !lower & !group_before;
          lower = lower | bitmap_q[b][g*16 + i];
        end
        group_before = group_before | group_any[g];
      end
    end
  end

  // Pop taken cells and refill the caches
  // A cache refills only when its last place was empty at the start of the
  // cycle, so a take never reaches the bitmap. It still offers a cell in every
  // cycle to a bank that is taken in every cycle.
  always_comb begin
    logic [CACHE_DEPTH:0] filled;
    for (int b = 0; b < NUM_BANKS; b++) begin
      cache_valid_next[b] = cache_valid_q[b];
      cache_index_next[b] = cache_index_q[b];
      if (cell_take[b]) begin
        for (int i = 0; i < CACHE_DEPTH - 1; i++) begin
          cache_valid_next[b][i] = cache_valid_q[b][i + 1];
          cache_index_next[b][i] = cache_index_q[b][i + 1];
        end
        cache_valid_next[b][CACHE_DEPTH - 1] = 1'b0;
      end
      fill[b] = any_free[b] & !cache_valid_q[b][CACHE_DEPTH - 1];
      filled = {cache_valid_next[b], 1'b1};
      if (fill[b]) begin
        for (int i = 0; i < CACHE_DEPTH; i++) begin
          if (!cache_valid_next[b][i] && filled[i]) begin
            cache_index_next[b][i] = first_free[b];
          end
        end
        cache_valid_next[b] = {cache_valid_next[b][CACHE_DEPTH-2:0], 1'b1};
      end
    end
  end

  // Set freed cells and clear cached ones
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bitmap_next[b] = bitmap_q[b] & ~({CELLS_PER_BANK{fill[b]}} & first_mark[b]);
      if (eg_free_valid && (eg_free_cell[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(b))) begin
        bitmap_next[b][eg_free_cell[INDEX_BITS-1:0]] = 1'b1;
      end
      if (so_free_valid && (so_free_cell[CELL_BITS-1:INDEX_BITS] == BANK_BITS'(b))) begin
        bitmap_next[b][so_free_cell[INDEX_BITS-1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_q <= '1;
      cache_valid_q <= '0;
    end else begin
      bitmap_q <= bitmap_next;
      cache_valid_q <= cache_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    cache_index_q <= cache_index_next;
  end

  // Offer the cache heads
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      cell_avail[b] = cache_valid_q[b][0];
      cell_next[b] = cache_index_q[b][0];
    end
  end

  // Register the takes and frees ahead of the count
  // The count is status only, so it trails the bitmap by a cycle. This keeps
  // the late bank grant off the count's carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      takes_q <= '0;
      frees_q <= '0;
    end else begin
      takes_q <= 2'(in_take) + 2'(si_take);
      frees_q <= 2'(eg_free_valid) + 2'(so_free_valid);
    end
  end

  // Count the cells in use
  always_comb begin
    for (int step = 0; step < 5; step++) begin
      used_step[step] = cells_used + 11'(step) - 11'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_used <= '0;
    end else begin
      cells_used <= used_step[3'd2 + 3'(takes_q) - 3'(frees_q)];
    end
  end

endmodule
