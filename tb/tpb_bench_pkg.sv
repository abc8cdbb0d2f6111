// Testbench common items

package tpb_bench_pkg;

  typedef enum {
    RELEASE_ABSOLUTE,
    RELEASE_DELAY,
    RELEASE_EPOCH,
    RELEASE_SERVICE_EPOCH
  } release_mode_t;

  // Release latency L and the settling time it needs (Tigress-PB specification, Release latency and resolution)
  localparam int SPEC_RELEASE_LATENCY = 4;
  localparam int SPEC_RELEASE_SETTLE = 16;

  // Append bound after the last beat without bank contention (Tigress-PB specification, Late copies and the slot in service)
  localparam int SPEC_APPEND_CYCLES = 12;

  // Promise of a packet of 15 copies and the idle count with the five far placeholders
  localparam int SPEC_MAX_PROMISE = 31;
  localparam int SPEC_IDLE_FREE_DESC = 1019;

  // Wait states of a local APB read
  localparam int SPEC_LOCAL_WAITS = 1;

  // Reference-count sweep after a core reset
  localparam int SPEC_SWEEP_CYCLES = 64;

  // Configuration in effect
  int tick_shift = 2;
  int dup_gap = 0;

  // TIMING writes so far, since a new TICK_SHIFT renumbers the epochs
  int timing_writes;
  bit timing_write_busy;

  // Hold the finish at the error limit until a figure is out
  bit hold_finish;

  // Period of the clock that the partners run on
  real partner_period_ns = 0.941176;

  // Progress and errors
  bit trace;
  longint current_now;
  int error_count;
  int error_limit = 20;

  // Exemptions from the idle-egress and order checks
  bit egress_exempt;
  bit order_exempt;
  longint exempt_until;

  class tpb_packet;
    int id;
    int cells;
    int last_bytes;
    int copies;
    release_mode_t mode;
    longint value;
    int tick_offset;
    logic [63:0] last_keep;
    int idle_before;
    bit untracked;
    bit maybe_far;
    bit surely_far;

    // Filled in as the packet is sent
    logic [31:0] release_time;
    bit started;
    bit done;
    bit cut;
    longint start_now;
    longint done_now;
    longint copy_start_now = -1;
    longint copy_starts[$];
    bit discard;
    bit held;
    bit staged;
    longint staged_now;
    bit returned;
    longint returned_now;
    int arrival;

    function new(int id_value, int cell_count, int byte_count, int copy_count);
      id = id_value;
      cells = cell_count;
      last_bytes = byte_count;
      copies = copy_count;
      mode = RELEASE_DELAY;
      value = 100;
      last_keep = keep_of(byte_count);
    endfunction
  endclass

  class tpb_burst;
    tpb_packet packet;
    logic [25:0] epoch;
    logic [63:0] desc;
    logic [511:0] beats[$];
  endclass

  tpb_packet packets[int];
  int next_id = 1;

  function automatic void fail(string text);
    if (error_count >= error_limit) begin
      return;
    end
    error_count++;
    $display("ERROR now=%0d: %s", current_now, text);
    if (error_count >= error_limit && !hold_finish) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  // Let a run end at the error limit again, once its figure is printed
  function automatic void release_finish();
    hold_finish = 0;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic logic [63:0] keep_of(int bytes);
    if (bytes >= 64) begin
      return '1;
    end
    return (64'd1 << bytes) - 64'd1;
  endfunction

  // Take the byte count of a last beat from its highest set keep bit
  function automatic int bytes_of(logic [63:0] keep);
    for (int i = 63; i >= 0; i--) begin
      if (keep[i]) begin
        return i + 1;
      end
    end
    return 1;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value >> 16);
    result = result * 32'h7FEB352D;
    result = result ^ (result >> 15);
    result = result * 32'h846CA68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  // Word 0 carries the packet number so that the egress can tell copies apart
  function automatic logic [511:0] cell_data(int id, int cell_index);
    logic [511:0] data;
    data[31:0] = id;
    data[63:32] = {cell_index[15:0], id[15:0] ^ 16'hA5C3};
    for (int w = 2; w < 16; w++) begin
      data[32*w +: 32] = mix(id * 32'h9E3779B1 + cell_index * 32'h85EBCA77 + w);
    end
    return data;
  endfunction

  function automatic longint tick_of(logic [31:0] release_time, int shift);
    longint value;
    value = longint'(release_time);
    return (value + (longint'(1) << shift) - 1) >>> shift;
  endfunction

  // Round a time that may lie before cycle 0 up to a tick
  function automatic longint tick_at(longint time_value, int shift);
    return (time_value + (longint'(1) << shift) - 1) >>> shift;
  endfunction

  function automatic logic [25:0] epoch_of(logic [31:0] release_time, int shift);
    return 26'(tick_of(release_time, shift) >> 6);
  endfunction

  function automatic tpb_packet new_packet(int cells, int last_bytes, int copies);
    tpb_packet packet;
    packet = new(next_id, cells, last_bytes, copies);
    packets[next_id] = packet;
    next_id++;
    return packet;
  endfunction

endpackage
