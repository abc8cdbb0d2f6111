R24: rate switch under traffic on the revised RTL
=================================================

The rate-switch script on the RTL frozen at adfb186, run from commit 326c317,
whose ``rtl/`` equals adfb186's. ``scripts/rate_switch/run.sh`` with seed 1,
Verilator 5.046 on two cores. The script builds the RTL with the kit's clock
gate and OR models, measures every core clock pulse at the OR's output, and
checks each beat at the ports against the cells sent, with partners that follow
``rate_ack`` on the line clock that it names and a staging controller that
returns each requested epoch.

.. code-block:: text

   rate_switch: built in 33 s
   rate_switch: 90.000 ns ports open, traffic started
   rate_switch: 2869.001 ns switch 0 to 100G requested
   rate_switch: 2906.001 ns switch 0 to 100G done, 1 rate changes, 164 cells held, 1226 in, 1553 out
   rate_switch: 24374.006 ns switch 8 to 100G requested
   rate_switch: 24469.007 ns switch 8 to 100G done, 11 rate changes, 144 cells held, 1705 in, 2820 out
   rate_switch: 52057.010 ns switch 17 to 400G requested
   rate_switch: 52092.010 ns switch 17 to 400G done, 20 rate changes, 201 cells held, 782 in, 1470 out
   rate_switch: 54092.010 ns source stopped, draining
   rate_switch: narrowest core clock pulse: high 470.588 ps at 16777.403 ns, low 470.588 ps at 5353.880 ns, limit 470.588 ps, 95042 pulses
   rate_switch: rate switches 20 (18 requested)
   rate_switch: packets in 4019 (486 far), cells in 19441
   rate_switch: copies out 6600 (6600 of 6600 asked), cells out 32175 of 32175
   rate_switch: staging bursts out 624, back 624, epoch requests 186, left in the controller 0 beats
   rate_switch: PASS core clock pulses (0 below 470.588 ps)
   rate_switch: PASS rate switches (20 of 20, 0 stuck)
   rate_switch: PASS traffic at every switch (0 without)
   rate_switch: PASS no cell lost (0 copies missing)
   rate_switch: PASS no cell repeated (0 copies repeated)
   rate_switch: PASS cell data intact (0 beats differ)
   rate_switch: PASS port handshakes (0 errors)
   7 passed, 0 failed

The script counts a switch at each change of ``rate_ack``. It asked for 18
switches, and in three of them (2, 8 and 14) it changed ``rate_sel`` twice more
before the switch ended. In switch 8 ``rate_ack`` changed three times, and in
the other two once, so the core changed rate 20 times, and cells went in and
out before each of the 18 requests. The narrowest pulse in either phase is half the 400G
period, as the limit requires.

The same script on the RTL of e82a413, applied as a patch to a copy, gives the
same lines to the digit, so the two RTL changes since that freeze (design
review R23 and R30) change nothing at the ports under this traffic.

.. list-table::
   :header-rows: 1

   * - Figure
     - e82a413
     - adfb186 (run at 326c317)
   * - Changes of ``rate_ack`` under traffic
     - 20
     - 20
   * - Narrowest core clock pulse, high and low
     - 470.588 ps, 470.588 ps
     - 470.588 ps, 470.588 ps
   * - Core clock pulses measured
     - 95,042
     - 95,042
   * - Cells in, packets in (far)
     - 19,441, 4,019 (486)
     - 19,441, 4,019 (486)
   * - Cells out of cells expected
     - 32,175 of 32,175
     - 32,175 of 32,175
   * - Copies lost, repeated, beats differing
     - 0, 0, 0
     - 0, 0, 0
   * - Staging bursts out and back
     - 624, 624
     - 624, 624

The script's bad input, ``tests/cases/rate_switch/clock_switch_uncoupled.patch``,
which removes the cross-coupling of the two branch enables, still fails on the
revised RTL:

.. code-block:: text

   rate_switch: narrowest core clock pulse: high 470.588 ps at 16777.403 ns, low 109.785 ps at 9326.584 ns, limit 470.588 ps, 83393 pulses
   rate_switch: FAIL core clock pulses (7 below 470.588 ps)
   6 passed, 1 failed

Only seed 1 was run. The simulation uses the RTL and the kit's behavioral
models of the clock gate and OR, so it checks the switch's logic and not the
timing of the placed gates.
