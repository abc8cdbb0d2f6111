// Staging memory controller model

module tpb_memory_model
  import tpb_bench_pkg::*;
(
  input  logic         clock,
  input  logic         core_rst_n,
  input  logic         stg_wr_valid,
  output logic         stg_wr_ready,
  input  logic [511:0] stg_wr_data,
  input  logic         stg_wr_last,
  input  logic [63:0]  stg_wr_desc,
  input  logic [25:0]  stg_wr_epoch,
  input  logic         stg_rq_valid,
  output logic         stg_rq_ready,
  input  logic [25:0]  stg_rq_epoch,
  output logic         stg_rd_valid,
  input  logic         stg_rd_ready,
  output logic [511:0] stg_rd_data,
  output logic         stg_rd_last,
  output logic [63:0]  stg_rd_desc
);

  // Channel shapes
  int write_ready_percent = 100;
  int write_ready_every;
  longint cycle_count;
  int read_gap_percent;
  int request_offset = -1;
  int request_wait_limit = 64;
  bit sweep_offsets;

  // Room in beats, 0 for no limit, and whether the stored bursts outlive a core reset
  // A beat takes room from its acceptance until the block accepts it back on the read
  // channel. Both settings can break a duty of the controller, which the model reports.
  int room_beats;
  bit keep_across_reset;
  bit room_refused;
  bit reset_seen;
  longint room_refusals;
  int most_held;

  tpb_burst stored[$];
  tpb_burst returning[$];
  tpb_burst open_burst;
  tpb_burst sending;
  int send_beat;
  bit read_fire;
  int request_waited;

  bit requested_any;
  bit restarted;
  bit renumber_allowed;
  logic [25:0] last_requested;
  int timing_writes_seen;

  // Totals
  longint bursts_out;
  longint bursts_in;
  longint beats_out;
  longint beats_in;
  longint requests;
  longint requests_in_burst;
  longint request_now[longint];
  int offsets_hit[int];

  // Previous cycle, for the stability checks
  logic write_held;
  logic [511:0] write_data;
  logic [63:0] write_desc;
  logic [25:0] write_epoch;
  logic write_last;
  logic request_held;
  logic [25:0] request_epoch;

  initial begin
    stg_wr_ready = 0;
    stg_rq_ready = 0;
    stg_rd_valid = 0;
    stg_rd_data = '0;
    stg_rd_last = 0;
    stg_rd_desc = '0;
  end

  function automatic bit epoch_not_after(logic [25:0] first, logic [25:0] second);
    logic [25:0] difference;
    difference = second - first;
    return difference[25] == 0;
  endfunction

  // Find the packet of a burst from the defined bytes of its first beat
  // A one-cell packet of fewer than four bytes leaves part of word 0 as fill, so such a
  // packet is matched on its low bytes among the one-cell packets not yet staged, and the
  // descriptor's release time picks between packets that share those bytes.
  function automatic tpb_packet burst_packet(logic [511:0] data, logic [63:0] desc);
    int defined;
    logic [31:0] mask;
    tpb_packet found;
    tpb_packet candidate;

    defined = (desc[49:42] == 0) ? int'(desc[41:36]) + 1 : 64;
    if (defined >= 4) begin
      return packets.exists(int'(data[31:0])) ? packets[int'(data[31:0])] : null;
    end
    mask = (32'd1 << (8 * defined)) - 32'd1;
    foreach (packets[id]) begin
      candidate = packets[id];
      if (candidate.cells != 1 || !candidate.started || candidate.cut || candidate.staged
          || ((32'(id) ^ data[31:0]) & mask) != 0) begin
        continue;
      end
      if (found == null || (candidate.release_time == desc[31:0]
                            && found.release_time != desc[31:0])) begin
        found = candidate;
      end
    end
    return found;
  endfunction

  function automatic int open_beats();
    return (open_burst == null) ? 0 : open_burst.beats.size();
  endfunction

  function automatic bit busy();
    return open_burst != null || returning.size() != 0 || sending != null;
  endfunction

  function automatic int stored_count();
    return stored.size();
  endfunction

  // Count the beats that hold room, from acceptance until returned
  function automatic int beats_held();
    int count;
    count = open_beats();
    foreach (stored[i]) begin
      count += stored[i].beats.size();
    end
    foreach (returning[i]) begin
      count += returning[i].beats.size();
    end
    if (sending != null) begin
      count += sending.beats.size() - send_beat;
    end
    return count;
  endfunction

  task automatic drive_cycle();
    bit beat_now;

    if (!core_rst_n) begin
      stg_rd_valid = 0;
      stg_wr_ready = 1;
      stg_rq_ready = 1;
      return;
    end

    stg_wr_ready = write_ready_percent >= 100 || $urandom_range(99) < write_ready_percent;
    cycle_count++;
    if (write_ready_every > 0) begin
      stg_wr_ready = cycle_count % write_ready_every == 0;
    end

    // Hold a beat that finds no room, which breaks the write duty of the controller
    room_refused = room_beats > 0 && stg_wr_valid && beats_held() >= room_beats;
    if (room_refused) begin
      stg_wr_ready = 0;
    end

    // Take a request at the chosen beat offset of an open burst
    if (request_offset < 0) begin
      stg_rq_ready = 1;
    end else begin
      beat_now = stg_wr_valid && stg_wr_ready;
      stg_rq_ready = stg_rq_valid && ((beat_now && open_beats() == request_offset)
                                      || request_waited >= request_wait_limit);
    end

    // Advance the read burst, else hold a raised beat
    if (read_fire) begin
      read_fire = 0;
      send_beat++;
      if (send_beat == sending.beats.size()) begin
        sending = null;
      end
      stg_rd_valid = 0;
    end else if (stg_rd_valid) begin
      return;
    end
    if (sending == null && returning.size() != 0) begin
      sending = returning.pop_front();
      send_beat = 0;
    end
    if (sending != null && !(read_gap_percent > 0 && $urandom_range(99) < read_gap_percent)) begin
      stg_rd_valid = 1;
      stg_rd_data = sending.beats[send_beat];
      stg_rd_last = (send_beat == sending.beats.size() - 1);
      stg_rd_desc = sending.desc;
    end
  endtask

  // Return every burst of the epoch whose last beat came in an earlier cycle
  task automatic take_request(bit write_fire);
    logic [25:0] epoch;
    logic [25:0] open_epoch;
    bit any_open;
    bit hit;

    epoch = stg_rq_epoch;
    requests++;
    request_now[longint'(epoch)] = current_now;
    request_waited = 0;
    if (requested_any && epoch != last_requested + 26'd1) begin
      if (renumber_allowed) begin
        renumber_allowed = 0;
      end else begin
        fail($sformatf("request for epoch %0d follows the request for %0d", epoch, last_requested));
      end
    end
    if (restarted && epoch != 26'd2) begin
      fail($sformatf("first request after a core reset is for epoch %0d, not 2", epoch));
    end
    restarted = 0;

    any_open = (open_burst != null) || write_fire;
    hit = any_open && open_beats() == request_offset;
    open_epoch = (open_burst != null) ? open_burst.epoch : stg_wr_epoch;
    if (any_open) begin
      requests_in_burst++;
      offsets_hit[open_beats()]++;
      if (epoch_not_after(open_epoch, epoch)) begin
        fail($sformatf("request for epoch %0d taken while a burst of epoch %0d is open",
                       epoch, open_epoch));
      end
    end

    for (int i = 0; i < stored.size(); i++) begin
      if (stored[i].epoch == epoch) begin
        returning.push_back(stored[i]);
        stored.delete(i);
        i--;
      end else if (epoch_not_after(stored[i].epoch, epoch)) begin
        fail($sformatf("burst of epoch %0d was never requested", stored[i].epoch));
        stored.delete(i);
        i--;
      end
    end

    requested_any = 1;
    last_requested = epoch;
    if (sweep_offsets && hit) begin
      request_offset = (request_offset + 1) % 24;
    end
  endtask

  // Store a write beat and check its descriptor against the packet
  task automatic take_beat();
    tpb_packet packet;
    logic [511:0] expected;
    int beat;
    int defined;

    if (open_burst == null) begin
      open_burst = new();
      open_burst.epoch = stg_wr_epoch;
      open_burst.desc = stg_wr_desc;
      if (stg_wr_desc[63:50] != 0) begin
        fail($sformatf("stg_wr_desc bits 63:50 are %h", stg_wr_desc[63:50]));
      end
      packet = burst_packet(stg_wr_data, stg_wr_desc);
      open_burst.packet = packet;
      if (packet == null) begin
        fail($sformatf("staged burst of no known packet (word 0 %h, descriptor %h)",
                       stg_wr_data[31:0], stg_wr_desc));
      end else begin
        if (stg_wr_desc[31:0] != packet.release_time || stg_wr_desc[35:32] != packet.copies[3:0]
            || int'(stg_wr_desc[41:36]) != packet.last_bytes - 1
            || int'(stg_wr_desc[49:42]) != packet.cells - 1) begin
          fail($sformatf("packet %0d staged with descriptor %h", packet.id, stg_wr_desc));
        end
        if (stg_wr_epoch != epoch_of(packet.release_time, tick_shift)) begin
          fail($sformatf("packet %0d staged in epoch %0d, its first copy is in %0d", packet.id,
                         stg_wr_epoch, epoch_of(packet.release_time, tick_shift)));
        end
      end
      if (requested_any && epoch_not_after(stg_wr_epoch, last_requested)) begin
        fail($sformatf("burst of epoch %0d opened after the request for %0d", stg_wr_epoch,
                       last_requested));
      end
    end else if (stg_wr_desc != open_burst.desc || stg_wr_epoch != open_burst.epoch) begin
      fail("stg_wr_desc or stg_wr_epoch changed inside a burst");
    end

    // Compare the defined bytes of the beat with the packet's cell
    packet = open_burst.packet;
    beat = open_burst.beats.size();
    if (packet != null && beat < packet.cells) begin
      expected = cell_data(packet.id, beat);
      defined = (beat == packet.cells - 1) ? packet.last_bytes : 64;
      for (int b = 0; b < defined; b++) begin
        if (stg_wr_data[8*b +: 8] !== expected[8*b +: 8]) begin
          fail($sformatf("packet %0d staged beat %0d: byte %0d is %h, expected %h", packet.id,
                         beat, b, stg_wr_data[8*b +: 8], expected[8*b +: 8]));
          break;
        end
      end
    end

    open_burst.beats.push_back(stg_wr_data);
    beats_out++;
    if (stg_wr_last) begin
      if (open_burst.packet != null) begin
        open_burst.packet.staged = 1;
        open_burst.packet.staged_now = current_now;
      end
      if (open_burst.beats.size() != int'(open_burst.desc[49:42]) + 1) begin
        fail($sformatf("burst of %0d beats, its descriptor gives %0d", open_burst.beats.size(),
                       int'(open_burst.desc[49:42]) + 1));
      end
      stored.push_back(open_burst);
      bursts_out++;
      open_burst = null;
    end
  endtask

  task automatic sample_cycle();
    bit write_fire;
    bit request_fire;

    // Forget everything on a core reset, or keep the stored bursts when told to
    // A controller must drop the bursts of a block whose core is reset, so keeping any
    // breaks its reset duty.
    if (!core_rst_n) begin
      if (keep_across_reset && !reset_seen) begin
        if (stored.size() != 0) begin
          fail($sformatf("controller keeps %0d bursts (epochs %0d to %0d) across a core reset, but must drop them",
                         stored.size(), stored[0].epoch, stored[stored.size() - 1].epoch));
        end
        returning.delete();
      end else if (!keep_across_reset) begin
        stored.delete();
        returning.delete();
      end
      reset_seen = 1;
      open_burst = null;
      sending = null;
      read_fire = 0;
      requested_any = 0;
      restarted = 1;
      write_held = 0;
      request_held = 0;
      request_waited = 0;
      return;
    end
    reset_seen = 0;

    // Track the room in use only where it is limited, because the count walks every stored burst
    if (room_beats > 0) begin
      most_held = (beats_held() > most_held) ? beats_held() : most_held;
    end

    // Report a beat held for room, then every thousand cycles that it waits
    if (room_refused && stg_wr_valid) begin
      room_refusals++;
      if (room_refusals == 1 || room_refusals % 1000 == 0) begin
        fail($sformatf("controller holds a write beat for room (%0d of %0d beats held, %0d cycles so far), but must never wait for a request or a return",
                       beats_held(), room_beats, room_refusals));
      end
    end

    // Allow the sequence one restart for each TIMING write begun
    // A new TICK_SHIFT renumbers the epochs once. Any other break in the sequence is an error.
    if (timing_writes + int'(timing_write_busy) != timing_writes_seen) begin
      timing_writes_seen = timing_writes + int'(timing_write_busy);
      renumber_allowed = 1;
    end

    // Check that raised beats and requests hold until taken
    if (write_held && (!stg_wr_valid || stg_wr_data !== write_data || stg_wr_desc !== write_desc
                       || stg_wr_epoch !== write_epoch || stg_wr_last !== write_last)) begin
      fail("stg_wr changed a beat before it was accepted");
    end
    if (request_held && (!stg_rq_valid || stg_rq_epoch !== request_epoch)) begin
      fail("stg_rq changed a request before it was accepted");
    end

    write_fire = stg_wr_valid && stg_wr_ready;
    request_fire = stg_rq_valid && stg_rq_ready;
    if (stg_rq_valid && !stg_rq_ready) begin
      request_waited++;
    end
    if (request_fire) begin
      take_request(write_fire);
    end
    if (write_fire) begin
      take_beat();
    end

    read_fire = stg_rd_valid && stg_rd_ready;
    if (read_fire) begin
      beats_in++;
      if (stg_rd_last) begin
        bursts_in++;
        if (sending.packet != null) begin
          sending.packet.returned = 1;
          sending.packet.returned_now = current_now;
        end
      end
    end

    write_held = stg_wr_valid && !stg_wr_ready;
    write_data = stg_wr_data;
    write_desc = stg_wr_desc;
    write_epoch = stg_wr_epoch;
    write_last = stg_wr_last;
    request_held = stg_rq_valid && !stg_rq_ready;
    request_epoch = stg_rq_epoch;
  endtask

  // Drive after the edge and sample before the next one
  always begin
    @(posedge clock);
    #(partner_period_ns * 0.15ns);
    drive_cycle();
    #(partner_period_ns * 0.55ns);
    sample_cycle();
  end

endmodule
