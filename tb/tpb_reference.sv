// Release order reference model

package tpb_reference_pkg;

  import tpb_bench_pkg::*;

  class tpb_copy;
    tpb_packet packet;
    int index;
    longint tick;
    longint due;
    longint order;
    bit ordered;
    bit armed;
    bit passed;
    bit started;
    longint start_now;
    int idle_waited;
    bit idle_reported;
  endclass

  class tpb_reference;
    tpb_copy pending[$];

    // Release latency, measured on copies that meet no contention
    int latency = SPEC_RELEASE_LATENCY;
    int latency_min = 1 << 30;
    int latency_max = -1;
    int latency_misses;
    int uncontended;

    // Totals
    int packets_accepted;
    int packets_dropped;
    int copies_expected;
    int copies_sent;
    int copies_voided;
    int far_diverted;

    // Egress history
    longint last_start_now = -1000;
    longint last_finish_now = -1000;
    longint last_ready_low_now = -1000;
    longint quiet_until = -1000;
    int start_count;
    int slack = 2;

    // Copies whose release is this close to their packet's end are not held to L
    int append_margin = SPEC_RELEASE_SETTLE;
    int order_margin = 48;

    // Ticks by which the slot in service can trail the oldest copy still due
    int service_margin = 16;

    int arrival;

    // Take the release tick from the delay at the first beat, a signed 32-bit count
    // A release 2^31 cycles behind the first beat then stays behind it.
    function longint release_tick(tpb_packet packet);
      int delay;
      delay = int'(packet.release_time - 32'(packet.start_now));
      return tick_at(packet.start_now + longint'(delay), tick_shift);
    endfunction

    // Register a packet whose first beat was accepted
    function void packet_started(tpb_packet packet, longint now);
      int delay;
      longint tick;
      tpb_copy copy;

      packet.started = 1;
      packet.start_now = now;
      delay = int'(packet.release_time - 32'(now));

      // Leave a packet that a later core reset voids to the controller model's checks
      // Tens of thousands of pending copies would slow every cycle of the reference.
      if (packet.untracked) begin
        return;
      end
      if (trace) begin
        $display("trace %0d: packet %0d starts, %0d cells, %0d copies, release %0d", now, packet.id,
                 packet.cells, packet.copies, packet.release_time);
      end

      // Drop by copy count, delay and size
      if (packet.copies == 0 || delay >= (1 << 30)) begin
        packets_dropped++;
        return;
      end
      if (packet.cells > 256) begin
        packets_dropped++;
        packet.discard = 1;
        return;
      end

      // Expect one copy per count, each a gap of ticks after the last
      packets_accepted++;
      packet.arrival = arrival++;
      tick = release_tick(packet);
      for (int i = 0; i < packet.copies; i++) begin
        copy = new();
        copy.packet = packet;
        copy.index = i;
        copy.tick = tick + i * dup_gap;
        copy.due = copy.tick << tick_shift;
        copy.order = longint'(packet.arrival) * 16 + i;
        pending.push_back(copy);
        copies_expected++;
      end
    endfunction

    // Note the last beat of a packet
    function void packet_done(tpb_packet packet, longint now);
      int backlog;
      longint service_low;
      packet.done = 1;
      packet.done_now = now;
      packet.held = order_exempt;

      // Judge near or far against a lower bound of the service epoch
      // The block judges by the slot in service, which trails now while the egress is backlogged
      // and which the bench cannot see. The oldest copy still due bounds it, less a margin, and a
      // packet that may have gone far is not held to arrival order within its tick.
      service_low = service_tick(now) - service_margin;
      packet.maybe_far = (release_tick(packet) >> 6) >= (service_low >> 6) + 3;
      packet.surely_far = (release_tick(packet) >> 6)
                          >= (((now + 16) >> tick_shift) >> 6) + 3;

      // Hold the idle check while a discard walks its chain behind the copies due ahead of it
      if (packet.discard) begin
        foreach (pending[i]) begin
          if (pending[i].due <= now) begin
            backlog += pending[i].packet.cells;
          end
        end
        quiet(now + backlog + 256 + 32);
      end
      if (trace) begin
        $display("trace %0d: packet %0d ends", now, packet.id);
      end
      foreach (pending[i]) begin
        if (pending[i].packet == packet) begin
          pending[i].ordered = !order_exempt && pending[i].due > now + order_margin + (2 << tick_shift);
        end
      end
    endfunction

    // Expect a packet's copies on the tick count of another TICK_SHIFT
    // A TIMING write can be taken after the bench registered the packet's first beat, and the
    // packet then follows the new value.
    function void measure_again(tpb_packet packet, int shift);
      int delay;
      longint tick;
      delay = int'(packet.release_time - 32'(packet.start_now));
      tick = tick_at(packet.start_now + longint'(delay), shift);
      foreach (pending[i]) begin
        if (pending[i].packet == packet) begin
          pending[i].tick = tick + pending[i].index * dup_gap;
          pending[i].due = pending[i].tick << shift;
        end
      end
    endfunction

    // Forget a packet that a core reset cut
    function void packet_cut(tpb_packet packet);
      packet.cut = 1;
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].packet == packet) begin
          pending.delete(i);
          copies_voided++;
        end
      end
    endfunction

    // Drop every expectation on a core reset
    function void core_reset();
      copies_voided += pending.size();
      pending.delete();
      last_start_now = -1000;
      last_finish_now = -1000;
      last_ready_low_now = -1000;
      quiet_until = 1000;
    endfunction

    function void quiet(longint end_now);
      if (end_now > quiet_until) begin
        quiet_until = end_now;
      end
    endfunction

    // Count cycles in which the egress sends nothing while a copy is due
    function void cycle(longint now, logic valid, logic ready);
      bit reported;
      bit traced;
      if (!ready) begin
        last_ready_low_now = now;
      end
      if (egress_exempt || now < quiet_until) begin
        foreach (pending[i]) begin
          pending[i].armed = 0;
        end
        return;
      end
      foreach (pending[i]) begin
        tpb_copy copy;
        copy = pending[i];
        if (!copy.packet.done || copy.packet.held || now < copy.due + latency
            || now < copy.packet.done_now + 30) begin
          continue;
        end
        if (copy.packet.staged && (!copy.packet.returned || now < copy.packet.returned_now + 30)) begin
          continue;
        end
        if (!copy.armed) begin
          copy.armed = 1;
          copy.idle_waited = 0;
        end
        if (trace && !valid && !traced) begin
          $display("trace %0d: egress idle with packet %0d copy %0d due at %0d", now, copy.packet.id,
                   copy.index, copy.due);
          traced = 1;
        end
        if (!valid) begin
          copy.idle_waited++;
          if (copy.idle_waited > slack && !reported) begin
            fail($sformatf("packet %0d copy %0d due at %0d is held back while the egress idles%s",
                           copy.packet.id, copy.index, copy.due,
                           copy.packet.staged ? $sformatf(" (returned at %0d)", copy.packet.returned_now)
                                              : ""));
            reported = 1;
          end
        end
      end

      // Report one held-back episode once
      if (reported) begin
        foreach (pending[i]) begin
          pending[i].idle_waited = -(1 << 30);
        end
      end
    endfunction

    // Fail an idle egress cycle while a copy that was appended in time is due
    // Unlike the check above, this one allows no slack, so a phase turns it on only where no
    // other rule lets the egress wait.
    function void settled_idle(longint now);
      foreach (pending[i]) begin
        tpb_copy copy;
        copy = pending[i];
        if (!copy.packet.done || copy.packet.held || copy.idle_reported
            || copy.due < copy.packet.done_now + append_margin || now < copy.due + latency) begin
          continue;
        end
        if (copy.packet.staged && (!copy.packet.returned
                                   || copy.due < copy.packet.returned_now + append_margin)) begin
          continue;
        end
        fail($sformatf("egress idle at %0d while packet %0d copy %0d due at %0d waits", now,
                       copy.packet.id, copy.index, copy.due));
        copy.idle_reported = 1;
      end
    endfunction

    // Find a copy by the low bytes of its packet number
    function int match_short(logic [31:0] word, int bytes);
      logic [31:0] mask;
      tpb_copy best;
      mask = (bytes >= 4) ? '1 : ((32'd1 << (8 * bytes)) - 1);
      foreach (pending[i]) begin
        if (((pending[i].packet.id ^ word) & mask) == 0 && pending[i].packet.cells == 1) begin
          if (best == null || pending[i].due < best.due) begin
            best = pending[i];
          end
        end
      end
      return (best == null) ? -1 : best.packet.id;
    endfunction

    // Free a staged copy from the order check unless it came back well before its release
    function bit returned_late(tpb_copy copy);
      return copy.packet.staged && (!copy.packet.returned
                                    || copy.packet.returned_now + order_margin > copy.due);
    endfunction

    // Check a copy whose first beat has just left
    function tpb_copy copy_started(int id, longint now);
      tpb_copy copy;
      int position;
      bit free_run;
      int measured;

      position = -1;
      foreach (pending[i]) begin
        if (pending[i].packet.id == id) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("extra copy of packet %0d", id));
        return null;
      end
      copy = pending[position];
      pending.delete(position);
      copy.started = 1;
      copy.start_now = now;
      if (trace) begin
        $display("trace %0d: packet %0d copy %0d leaves, due %0d", now, id, copy.index, copy.due);
      end
      copy.packet.copy_starts.push_back(now);
      if (copy.index == 0) begin
        copy.packet.copy_start_now = now;
        if (copy.packet.surely_far && !copy.packet.staged) begin
          far_diverted++;
        end
      end
      copies_sent++;
      start_count++;
      measured = int'(now - copy.due);

      // Check against the packet's end and its release
      if (!copy.packet.done) begin
        fail($sformatf("packet %0d copy %0d left before its last beat arrived", id, copy.index));
      end
      if (now < copy.due) begin
        fail($sformatf("packet %0d copy %0d left at %0d, before its release at %0d",
                       id, copy.index, now, copy.due));
      end else if (latency >= 0 && copy.due > copy.packet.done_now + append_margin
                   && measured < latency) begin
        fail($sformatf("packet %0d copy %0d left %0d cycles after its release, L is %0d",
                       id, copy.index, measured, latency));
      end

      // Check that every copy due ahead of it has left
      foreach (pending[i]) begin
        tpb_copy other;
        other = pending[i];
        if (!other.ordered || !copy.ordered || other.passed || returned_late(other)
            || returned_late(copy)) begin
          continue;
        end
        if (other.tick < copy.tick
            || (other.tick == copy.tick && other.order < copy.order
                && !other.packet.maybe_far && !copy.packet.maybe_far
                && !other.packet.staged && !copy.packet.staged)) begin
          fail($sformatf("packet %0d copy %0d (tick %0d) left ahead of packet %0d copy %0d (tick %0d)",
                         id, copy.index, copy.tick, other.packet.id, other.index, other.tick));
          foreach (pending[j]) begin
            if (pending[j].tick < copy.tick || (pending[j].tick == copy.tick
                                                && pending[j].order < copy.order)) begin
              pending[j].passed = 1;
            end
          end
          break;
        end
      end

      // Measure a copy with an idle egress, nothing earlier waiting and its packet settled
      free_run = copy.due >= copy.packet.done_now + SPEC_RELEASE_SETTLE && !copy.packet.held
                 && !copy.packet.maybe_far && !copy.packet.staged && !egress_exempt
                 && last_start_now < copy.due && last_finish_now < copy.due
                 && last_ready_low_now < copy.due && copy.due > quiet_until;
      last_start_now = now;
      if (free_run && now >= copy.due) begin
        uncontended++;
        if (measured < latency_min) begin
          latency_min = measured;
        end
        if (measured > latency_max) begin
          latency_max = measured;
        end

        // Report the first few misses only, so that a run still reaches its figures
        if (measured != latency) begin
          latency_misses++;
          if (latency_misses <= 4) begin
            fail($sformatf("packet %0d copy %0d met no contention and took %0d cycles, L is %0d",
                           id, copy.index, measured, latency));
          end
        end
      end
      return copy;
    endfunction

    function void copy_finished(tpb_copy copy, longint now);
      last_finish_now = now;
    endfunction

    // Count copies already due that never left
    function int lost(longint now, int margin);
      int count;
      foreach (pending[i]) begin
        if (pending[i].packet.done && pending[i].due + margin < now) begin
          if (count < 8) begin
            fail($sformatf("packet %0d copy %0d due at %0d never left",
                           pending[i].packet.id, pending[i].index, pending[i].due));
          end
          count++;
        end
      end
      return count;
    endfunction

    // Estimate the slot in service as the oldest tick with a copy still due
    function longint service_tick(longint now);
      longint tick;
      tick = now >> tick_shift;
      foreach (pending[i]) begin
        if (pending[i].packet.done && pending[i].due <= now && pending[i].tick < tick) begin
          tick = pending[i].tick;
        end
      end
      return tick;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function int outstanding_due(longint now);
      int count;
      foreach (pending[i]) begin
        if (pending[i].due <= now) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  tpb_reference reference;

endpackage
