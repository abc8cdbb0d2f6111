// Egress stream sink

module tpb_stream_sink
  import tpb_bench_pkg::*;
  import tpb_reference_pkg::*;
  import tpb_scoreboard_pkg::*;
(
  input  logic         clock,
  input  logic         core_rst_n,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic [511:0] m_axis_tdata,
  input  logic [63:0]  m_axis_tkeep,
  input  logic         m_axis_tlast,
  input  logic [31:0]  s_axis_time
);

  // Ready shape
  int ready_percent = 100;
  bit paused;

  longint beats;
  longint idle_cycles;

  // Previous cycle, for the stability check
  logic held_valid;
  logic [511:0] held_data;
  logic [63:0] held_keep;
  logic held_last;

  initial begin
    m_axis_tready = 0;
  end

  always begin
    @(posedge clock);

    // Drive the ready
    #(partner_period_ns * 0.15ns);
    m_axis_tready = !paused && (ready_percent >= 100 || $urandom_range(99) < ready_percent);

    // Sample the beat
    #(partner_period_ns * 0.55ns);
    current_now = longint'(s_axis_time);
    if (!core_rst_n) begin
      held_valid = 0;
    end else begin
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data
                         || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last)) begin
        fail("m_axis changed a beat before it was accepted");
      end
      if (scoreboard.in_copy && !m_axis_tvalid && !egress_exempt) begin
        fail("m_axis left a gap inside a copy");
      end
      reference.cycle(current_now, m_axis_tvalid, m_axis_tready);
      if (!m_axis_tvalid) begin
        idle_cycles++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        beats++;
        scoreboard.beat_seen(current_now, m_axis_tdata, m_axis_tkeep, m_axis_tlast);
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
    end
  end

endmodule
