R19: the staging-out ring
=========================

The RTL of commit e82a413, where the staging-out output register and its skid
entries became a ring of three entries shown at the port through a select on a
registered read pointer (design review R28), with the flow of commit e7d5647.
Four threads, ``make place``.

.. code-block:: text

   synth: cells 103367
       0* | ... |  -58.512 | -110440.2 | -5782.4 | 232 | u_sched.jump_group\[8\]$_DFF_P_/D
    final | ... |    0.102 | -107011.7 |     0.0 |   0 | u_calendar.u_sram.u_macro/raddr_in[1]
   place: cells 103279
   place: cell_area_um2 16083.8
   place: utilization_pct 50.2
   place: setup_wns_slow_ps -0.4
   place: setup_tns_slow_ps -0.4
   place: hold_wns_fast_ps -10.2

Placed setup at SS is -0.4 ps after the repair step and -58.5 ps before it,
against R18's 0.0 and -58.7 ps, so the ring costs the placed design nothing.
The bench gives the same figures as on R18's RTL, coverage is 99.49% of lines
and 99.02% of branches, and the mutants are caught at 29 of 30 and 17 of 20.
The rate switch script passes its 20 switches with the narrowest core pulse at
470.588 ps and 32,175 of 32,175 cells out, and the four-state reset script
passes its 12 checks.

The tree step of this run, with the port-clocked registers gathered by the
port buffers (commit 651e665), was started while R18's detailed route held
41 GB of the machine's 47, and was stopped during its setup repair (WNS
-45 ps after 660 passes, against R18's -92 ps at the same point) to keep the
route from running out of memory. It has not been repeated.
