// Bank arbiter

module tpb_bank_arbiter
  import tpb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Egress read
  input  logic eg_walk_ok,
  input  logic eg_early_valid,
  input  cell_t eg_early_cell,
  output logic [DATA_BITS-1:0] eg_rd_data,
  output logic [LINK_WORD_BITS-1:0] eg_rd_link,

  // Stage-out read
  input  logic so_rd_valid,
  input  logic [INDEX_BITS-1:0] so_rd_index,
  input  logic so_rd_follow,
  input  logic [BANK_BITS-1:0] so_rd_held_bank,
  output logic so_rd_grant,
  output logic [DATA_BITS-1:0] so_rd_data,
  output logic [LINK_WORD_BITS-1:0] so_rd_link,

  // Ingress write
  input  logic in_wr_valid,
  input  logic [NUM_BANKS-1:0] in_wr_avoid,
  output logic in_wr_grant,
  output cell_t in_wr_cell,

  // Stage-in write
  input  logic si_wr_valid,
  input  logic [NUM_BANKS-1:0] si_wr_avoid,
  output logic si_wr_grant,
  output cell_t si_wr_cell,

  // Free cells
  input  logic [NUM_BANKS-1:0] cell_avail,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] cell_next,
  output logic [NUM_BANKS-1:0] cell_take,

  // Bank reads
  output logic [NUM_BANKS-1:0] bank_read,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_read_index,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_drain_index,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_data_index,

  // Bank write registers
  input  logic [NUM_BANKS-1:0] bank_in_busy,
  input  logic [NUM_BANKS-1:0] bank_si_busy,
  output logic [NUM_BANKS-1:0] bank_in_load,
  output logic [NUM_BANKS-1:0] bank_si_load,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] bank_write_index,

  // Bank read data
  input  logic [NUM_BANKS-1:0][DATA_BITS-1:0] bank_rd_data,
  input  logic [NUM_BANKS-1:0][LINK_WORD_BITS-1:0] bank_rd_link,

  // Stage-in link queues
  input  logic [BANK_BITS-1:0] si_lk_bank,
  input  logic [NUM_BANKS-1:0] bank_si_lk_room,
  output logic si_lk_room
);

  localparam int LINK_TARGET_LSB = LINK_DATA_BITS;

  /* verilator lint_off UNUSEDSIGNAL */
  link_t [NUM_BANKS-1:0] bank_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] link_target;
  logic eg_chain_next;
  logic [NUM_BANKS-1:0] eg_link_take;
  logic [NUM_BANKS-1:0] eg_early_take;
  logic [INDEX_BITS-1:0] eg_link_index;
  logic [BANK_BITS-1:0] eg_early_bank;
  logic [INDEX_BITS-1:0] eg_early_index;
  logic [INDEX_BITS-1:0] so_index;
  (* keep *) logic [NUM_BANKS-1:0] eg_walk_select;
  (* keep *) logic [NUM_BANKS-1:0] eg_early_hit;
  (* keep *) logic [NUM_BANKS-1:0] so_follow_select;
  (* keep *) logic [NUM_BANKS-1:0] so_held_hit;
  logic [NUM_BANKS-1:0] eg_hit;
  logic [NUM_BANKS-1:0] so_want;
  logic [NUM_BANKS-1:0] so_hit;
  (* keep *) logic [NUM_BANKS-1:0][INDEX_BITS-1:0] other_index;
  logic [NUM_BANKS-1:0] in_free;
  logic [NUM_BANKS-1:0] in_ok;
  logic [NUM_BANKS-1:0] si_ok;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] in_block;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] si_block;
  logic [NUM_BANKS-1:0] in_pick;
  logic [NUM_BANKS-1:0] si_pick;
  logic [BANK_BITS-1:0] in_rotation_q;
  logic [BANK_BITS-1:0] si_rotation_q;
  logic [BANK_BITS-1:0] in_bank;
  logic [BANK_BITS-1:0] si_bank;
  logic [INDEX_BITS-1:0] in_index;
  logic [INDEX_BITS-1:0] si_index;
  logic [NUM_BANKS-1:0] eg_select_q;
  logic [NUM_BANKS-1:0] so_select_q;

  // Split the read cells
  assign eg_early_bank = eg_early_cell[CELL_BITS-1:INDEX_BITS];
  assign eg_early_index = eg_early_cell[INDEX_BITS-1:0];
  assign so_index = so_rd_index;

  // Take the next bank of each link one-hot from the macro
  // Each link word carries its next cell's bank decoded in the spare bits, so
  // a link just read passes only an AND-OR to the grants, with no compare.
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_link[k] = link_t'(bank_rd_link[k]);
      link_target[k] = bank_rd_link[k][LINK_TARGET_LSB +: NUM_BANKS];
    end
  end

  // Form the register side of each request
  // These terms are kept as nets, so that synthesis builds each grant as one
  // shallow AND-OR on the link bits and does not fold them back behind the
  // link decode.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      eg_walk_select[b] = eg_select_q[b] & eg_walk_ok;
      eg_early_hit[b] = eg_early_valid & (eg_early_bank == BANK_BITS'(b));
      so_follow_select[b] = so_rd_valid & so_rd_follow & so_select_q[b];
      so_held_hit[b] = so_rd_valid & !so_rd_follow & (so_rd_held_bank == BANK_BITS'(b));
    end
  end

  // Follow the egress chain
  // The egress select holds exactly the bank read in the last cycle, so it
  // stands for the egress's own read valid.
  always_comb begin
    eg_chain_next = 1'b0;
    eg_link_index = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      eg_chain_next = eg_chain_next | (eg_select_q[k] & !bank_link[k].last);
      eg_link_index = eg_link_index | ({INDEX_BITS{eg_select_q[k]}} & bank_link[k].next[INDEX_BITS-1:0]);
    end
  end

  // Grant the egress, then the stage-out
  // The stage-out's next cell comes from the link that it read last cycle
  // when the walk follows its chain, and from its own register otherwise.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      eg_link_take[b] = 1'b0;
      so_want[b] = so_held_hit[b];
      for (int k = 0; k < NUM_BANKS; k++) begin
        eg_link_take[b] = eg_link_take[b] | (eg_walk_select[k] & !bank_link[k].last & link_target[k][b]);
        so_want[b] = so_want[b] | (so_follow_select[k] & link_target[k][b]);
      end
      eg_early_take[b] = eg_early_hit[b] & !eg_chain_next;
      eg_hit[b] = eg_link_take[b] | eg_early_take[b];
      so_hit[b] = so_want[b] & !eg_hit[b];
    end
  end

  assign so_rd_grant = |so_hit;

  // Drive the read side of each bank
  // The index of a link just read enters the last mux stage. A bank that no
  // reader holds ignores the read index, and its data macros take the index
  // of the write register that it empties. That index is chosen here from
  // registers, so the data address passes no mux behind the read decision.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_read[b] = eg_hit[b] | so_want[b];
      bank_read_index[b] = eg_link_take[b] ? eg_link_index : (eg_early_take[b] ? eg_early_index : so_index);
      other_index[b] = so_want[b] ? so_index : bank_drain_index[b];
      bank_data_index[b] = eg_link_take[b] ? eg_link_index : (eg_early_take[b] ? eg_early_index : other_index[b]);
    end
  end

  // Find the banks each writer may use
  // A write goes to the writer's own register in the bank, which the bank
  // empties in a cycle that no reader holds it. So the writers never wait for
  // the readers, and the grants come from registers alone.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      in_free[b] = cell_avail[b] & !in_wr_avoid[b] & !bank_in_busy[b];
      in_ok[b] = in_wr_valid & in_free[b];
      si_ok[b] = si_wr_valid & cell_avail[b] & !si_wr_avoid[b] & !bank_si_busy[b];
    end
  end

  // Mark the banks ahead in rotation
  // The ingress marks leave out its valid, which is applied once to the picks.
  // The valid comes from the far side of the block, so this keeps its wire off
  // the priority logic.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_BANKS; c++) begin
        in_block[b][c] = in_free[c] && (distance(in_rotation_q, c) < distance(in_rotation_q, b));
        si_block[b][c] = si_ok[c] && (distance(si_rotation_q, c) < distance(si_rotation_q, b));
      end
    end
  end

  // Pick the ingress bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      in_pick[b] = in_free[b] & !(|in_block[b]) & in_wr_valid;
    end
  end

  // Pick the stage-in bank from those left
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      si_pick[b] = si_ok[b] & !in_pick[b];
      for (int c = 0; c < NUM_BANKS; c++) begin
        si_pick[b] = si_pick[b] & (!si_block[b][c] | in_pick[c]);
      end
    end
  end

  // Encode the writer cells
  always_comb begin
    in_bank = '0;
    si_bank = '0;
    in_index = '0;
    si_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      in_bank = in_bank | ({BANK_BITS{in_pick[b]}} & BANK_BITS'(b));
      si_bank = si_bank | ({BANK_BITS{si_pick[b]}} & BANK_BITS'(b));
      in_index = in_index | ({INDEX_BITS{in_pick[b]}} & cell_next[b]);
      si_index = si_index | ({INDEX_BITS{si_pick[b]}} & cell_next[b]);
    end
  end

  // Grant from the candidates, which is shallower than the picks
  assign in_wr_grant = |in_ok;
  assign si_wr_grant = |(si_ok & ~in_pick);
  assign in_wr_cell = {in_bank, in_index};
  assign si_wr_cell = {si_bank, si_index};
  assign cell_take = in_pick | si_pick;

  // Load the write registers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_in_load[b] = in_pick[b];
      bank_si_load[b] = si_pick[b];
      bank_write_index[b] = cell_next[b];
    end
  end

  // Advance the rotations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_rotation_q <= '0;
      si_rotation_q <= '0;
    end else begin
      if (in_wr_grant) begin
        in_rotation_q <= following(in_bank);
      end
      if (si_wr_grant) begin
        si_rotation_q <= following(si_bank);
      end
    end
  end

  // Hold the read selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_select_q <= '0;
      so_select_q <= '0;
    end else begin
      eg_select_q <= eg_hit;
      so_select_q <= so_hit;
    end
  end

  // Select the read data
  always_comb begin
    eg_rd_data = '0;
    eg_rd_link = '0;
    so_rd_data = '0;
    so_rd_link = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      eg_rd_data = eg_rd_data | ({DATA_BITS{eg_select_q[b]}} & bank_rd_data[b]);
      eg_rd_link = eg_rd_link | ({LINK_WORD_BITS{eg_select_q[b]}} & bank_rd_link[b]);
      so_rd_data = so_rd_data | ({DATA_BITS{so_select_q[b]}} & bank_rd_data[b]);
      so_rd_link = so_rd_link | ({LINK_WORD_BITS{so_select_q[b]}} & bank_rd_link[b]);
    end
  end

  // Report the stage-in link queue room
  always_comb begin
    si_lk_room = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      si_lk_room = si_lk_room | (bank_si_lk_room[b] & (si_lk_bank == BANK_BITS'(b)));
    end
  end

  // Rotation helpers
  function automatic int distance(input logic [BANK_BITS-1:0] start, input int bank);
    int offset;
    offset = bank - int'(start);
    if (offset < 0) begin
      offset = offset + NUM_BANKS;
    end
    return offset;
  endfunction

  function automatic logic [BANK_BITS-1:0] following(input logic [BANK_BITS-1:0] bank);
    logic [BANK_BITS-1:0] result;
    if (int'(bank) == NUM_BANKS - 1) begin
      result = '0;
    end else begin
      result = bank + 1'b1;
    end
    return result;
  endfunction

endmodule
