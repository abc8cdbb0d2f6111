// Ingress stream source

module tpb_stream_source
  import tpb_bench_pkg::*;
  import tpb_reference_pkg::*;
(
  input  logic         clock,
  input  logic         core_rst_n,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [511:0] s_axis_tdata,
  output logic [63:0]  s_axis_tkeep,
  output logic         s_axis_tlast,
  output logic [35:0]  s_axis_tuser,
  input  logic [31:0]  s_axis_time
);

  tpb_packet queue[$];
  tpb_packet current;
  int beat;
  int waited;
  bit fire;
  bit in_reset;

  // Traffic shape
  int gap_percent;
  bit paused;

  // Counts for rates and stalls
  longint cells_accepted;
  longint packets_accepted;
  longint stall_cycles;
  longint longest_stall;
  longint stall_run;
  longint first_stall_now = -1;

  initial begin
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 0;
    s_axis_tuser = '0;
  end

  function automatic bit busy();
    return current != null || queue.size() != 0;
  endfunction

  function automatic void push(tpb_packet packet);
    queue.push_back(packet);
  endfunction

  // Work out the release time when the first beat is raised
  function automatic logic [31:0] release_for(tpb_packet packet, logic [31:0] now);
    longint tick;
    case (packet.mode)
      RELEASE_ABSOLUTE: return 32'(packet.value);
      RELEASE_DELAY: return now + 32'(packet.value);

      // Count from the oldest due copy, because the slot in service lags a busy egress
      RELEASE_SERVICE_EPOCH: begin
        tick = (reference.service_tick(longint'(now)) >> 6) + packet.value;
        tick = (tick << 6) + packet.tick_offset;
        return 32'(tick << tick_shift);
      end
      default: begin
        tick = ((longint'(now) >> tick_shift) >> 6) + packet.value;
        tick = (tick << 6) + packet.tick_offset;
        return 32'(tick << tick_shift);
      end
    endcase
  endfunction

  task automatic drive_beat();
    logic [511:0] data;
    logic [511:0] filler;
    logic [63:0] keep;
    bit last;

    last = (beat == current.cells - 1);
    data = cell_data(current.id, beat);
    keep = last ? current.last_keep : '1;

    // Fill the bytes past the packet's end with noise
    for (int w = 0; w < 16; w++) begin
      filler[32*w +: 32] = $urandom();
    end
    for (int b = 0; b < 64; b++) begin
      if (b >= bytes_of(keep)) begin
        data[8*b +: 8] = filler[8*b +: 8];
      end
    end

    s_axis_tvalid = 1;
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    if (beat == 0) begin
      s_axis_tuser = {current.copies[3:0], current.release_time};
    end else begin
      s_axis_tuser = {$urandom(), $urandom()};
    end
  endtask

  task automatic drive_cycle();
    if (!core_rst_n) begin
      s_axis_tvalid = 0;
      return;
    end

    // Advance past an accepted beat, else hold a raised one
    if (fire) begin
      fire = 0;
      beat++;
      if (beat == current.cells) begin
        current = null;
      end
      s_axis_tvalid = 0;
    end else if (s_axis_tvalid) begin
      return;
    end

    // Take the next packet
    if (current == null) begin
      if (paused || queue.size() == 0) begin
        return;
      end
      if (waited < queue[0].idle_before) begin
        waited++;
        return;
      end
      current = queue.pop_front();
      waited = 0;
      beat = 0;
      current.release_time = release_for(current, s_axis_time);
    end

    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      return;
    end
    drive_beat();
  endtask

  task automatic sample_cycle();
    longint now;
    now = longint'(s_axis_time);

    // Cut the packet in progress on a core reset
    if (!core_rst_n) begin
      fire = 0;
      if (!in_reset && current != null) begin
        if (current.started) begin
          reference.packet_cut(current);
        end else begin
          queue.push_front(current);
        end
        current = null;
      end
      in_reset = 1;
      stall_run = 0;
      return;
    end
    in_reset = 0;

    fire = s_axis_tvalid && s_axis_tready;

    // Track stalls
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
      stall_run++;
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
      if (first_stall_now < 0) begin
        first_stall_now = now;
      end
    end else begin
      stall_run = 0;
    end

    // Record an accepted beat
    if (fire) begin
      cells_accepted++;
      if (beat == 0) begin
        packets_accepted++;
        reference.packet_started(current, now);
      end
      if (beat == current.cells - 1) begin
        reference.packet_done(current, now);
      end
    end
  endtask

  // Drive after the edge and sample before the next one, because the gated core clock has no delay
  always begin
    @(posedge clock);
    #(partner_period_ns * 0.15ns);
    drive_cycle();
    #(partner_period_ns * 0.55ns);
    sample_cycle();
  end

endmodule
