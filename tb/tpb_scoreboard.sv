// Egress scoreboard

package tpb_scoreboard_pkg;

  import tpb_bench_pkg::*;
  import tpb_reference_pkg::*;

  class tpb_scoreboard;
    tpb_copy current;
    bit in_copy;
    bit unknown;
    int beat;
    longint beats_seen;
    longint copies_seen;
    longint cells_checked;

    // Check one egress beat
    function void beat_seen(longint now, logic [511:0] data, logic [63:0] keep, logic last);
      tpb_packet packet;
      logic [511:0] expected;
      logic [63:0] expected_keep;
      int id;

      beats_seen++;

      // Identify the packet on its first beat
      if (!in_copy) begin
        in_copy = 1;
        beat = 0;
        unknown = 0;
        if (last && bytes_of(keep) < 4) begin
          id = reference.match_short(data[31:0], bytes_of(keep));
        end else begin
          id = int'(data[31:0]);
        end
        if (id < 0 || !packets.exists(id)) begin
          fail($sformatf("egress copy of no known packet (word 0 %h)", data[31:0]));
          unknown = 1;
        end else begin
          current = reference.copy_started(id, now);
          unknown = (current == null);
        end
      end

      // Compare the beat with the packet's cell
      if (!unknown) begin
        packet = current.packet;
        if (beat >= packet.cells) begin
          fail($sformatf("packet %0d copy %0d runs past its %0d cells", packet.id, current.index,
                         packet.cells));
          unknown = 1;
        end else begin
          expected = cell_data(packet.id, beat);
          expected_keep = (beat == packet.cells - 1) ? keep_of(packet.last_bytes) : '1;
          if (keep !== expected_keep) begin
            fail($sformatf("packet %0d copy %0d beat %0d: tkeep %h, expected %h", packet.id,
                           current.index, beat, keep, expected_keep));
          end
          for (int b = 0; b < 64; b++) begin
            if (expected_keep[b] && data[8*b +: 8] !== expected[8*b +: 8]) begin
              fail($sformatf("packet %0d copy %0d beat %0d: byte %0d is %h, expected %h",
                             packet.id, current.index, beat, b, data[8*b +: 8], expected[8*b +: 8]));
              break;
            end
          end
          if (last != (beat == packet.cells - 1)) begin
            fail($sformatf("packet %0d copy %0d beat %0d: tlast %0d", packet.id, current.index,
                           beat, last));
          end
          cells_checked++;
        end
      end

      // Close the copy on its last beat
      beat++;
      if (last) begin
        in_copy = 0;
        copies_seen++;
        if (!unknown) begin
          reference.copy_finished(current, now);
        end
        current = null;
      end
    endfunction

    // Drop a copy that a core reset cut
    function void core_reset();
      in_copy = 0;
      current = null;
    endfunction
  endclass

  tpb_scoreboard scoreboard;

endpackage
