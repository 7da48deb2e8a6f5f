Sign-off runs
=============

Both levels were run whole by the sign-off command on the routed and filled
layouts that commit ``83ed2a7`` builds: the partition first, since the top reads its
run, then the top. ``signoff/pending`` lists what is open. The figures are
recorded in ``signoff.csv`` beside this file (``signoff run --record``).

Partition
---------

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_ingress_accept_pct=100 bench_loop_interval_cycles=128 synth_cells=22264
     die_area_um2=1.4174e+06 core_area_um2=1.3885e+06 cell_area_um2=5.8841e+05
     wire_length_um=1.8823e+06 power_mw=40.594 period_ns=7.692 setup_slack_ns=0.086623
     hold_slack_ns=0.009098 timed_endpoints=24536 exceptions=4 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 30 of 30 items, setup +0.087 ns (slow, func), hold +0.009 ns (fast)
   * - drc, lvs, antenna, routing
     - pass
   * - ir
     - pass, static, with the supplies ideal at the 237 TopMetal1 pin shapes
   * - mutants
     - all 29 of 30 (96.7%), control 20 of 20
   * - coverage
     - lines 98.3% (594 of 604), branches 97.6% (247 of 253)
   * - equiv, rtl
     - pass; the rtl check leaves 137 of 19,180 compare points to 20,000
       random cycles (the multipliers' partial products), so it is not a
       full proof there; the project's own proof (``make equiv``) is full
   * - power
     - 40.6 mW, activity from a run without cell delays (no glitch power)

The first whole run of this layout failed setup by 0.300 ns on
``u_sequencer.visit_trib[0]`` to ``u_buffer.fill_read_ptr[0]``, a path
with a 640 um wire. The flow, which extracts with one typical RC model, had
put it at +0.088 ns. The repair on routed wires now repairs setup with a
margin of 0.5 ns, and the mission mode again after the shift mode, whose
session had also resized cells on mission paths it does not time.

Top
---

::

   SIGNOFF PASS desync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_ingress_accept_pct=100 bench_loop_interval_cycles=128 synth_cells=8368
     die_area_um2=6.9477e+06 core_area_um2=6.8706e+06 cell_area_um2=3.2214e+05
     wire_length_um=1.8934e+06 power_mw=178.33 period_ns=7.692 setup_slack_ns=0.37276
     hold_slack_ns=0.035961 timed_endpoints=15439 exceptions=14 excepted_endpoints=150
     max_delays_ns=7.692

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 48 of 48 items, setup +0.373 ns, hold +0.036 ns, with the partitions
       timed by their views (not flat)
   * - drc, lvs, antenna, routing
     - pass (DRC 1,330 s of the run)
   * - levels
     - pass, on the partition's passing run of the same GDS
   * - mutants
     - all 27 of 30 (90%), control 16 of 20 (80%)
   * - coverage
     - lines 99.2% (1,182 of 1,192), branches 98.6% (482 of 489)
   * - structure, crossings
     - pass, with the unread AXI4-Lite and bandwidth-map bits, the constant
       response bits and the three reset synchronizers listed with reasons
   * - power
     - 178.3 mW for the whole block, each partition counted with its own run

Earlier runs of this top failed on what is now mended: the partitions'
fanout from a clock tap (39, then 11, then 9 on a driver of the trunk,
against 8), the removal check of ``rst_n`` at its synchronizer in shift at
the fast corner (-0.020 ns, by sign-off's port model, which the flow read
as +0.18 ns), unlisted reset crossings and unread inputs, and the lvs check
of a partition GDS rebuilt after the partition's passing run.

Not judged by the sign-off command and open in the project's own checks:
clock skew across both levels (0.99 ns at the slow corner against 0.7),
five clock pins over the slew limit at the slow corner, and clock-tree nets
behind clock gates routed off Metal4 and Metal5 (``clock_trunk.rst``).
