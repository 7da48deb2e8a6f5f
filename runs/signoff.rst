Sign-off runs
=============

Both levels were run whole by the sign-off command on the routed and filled
layouts: the partition first, since the top reads its run, then the top.
The top's run is on the layouts of ``002fe1c``; ``197b562`` builds the same
final DEFs of both levels (MD5 ``c1355a4e7b62...`` and ``5806daf793e0...``).
The partition's run was made on ``1662e44``, whose partition layout is the
same as that of ``ff93f49`` and ``002fe1c`` (its final DEF's MD5
``c1355a4e7b62...`` in all three builds). Both were run with ``--record``,
which wrote the figures to ``signoff.csv`` beside this file, and in the
working checkout, where the lock check has the locked limits to compare.
``signoff/pending`` lists what is open in the project's own checks.

Partition
---------

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_ingress_accept_pct=100 bench_loop_interval_cycles=128 synth_cells=22264
     die_area_um2=1.4174e+06 core_area_um2=1.3885e+06 cell_area_um2=5.9497e+05
     wire_length_um=1.8457e+06 power_mw=40.379 period_ns=7.692 setup_slack_ns=0.34881
     hold_slack_ns=0.080178 timed_endpoints=24536 exceptions=4 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 30 of 30 items, setup +0.349 ns (slow, func), hold +0.080 ns (fast)
   * - corners
     - pass; its note: "IHP_rcx_patterns.rules is nominal only: max and min
       RC are its capacitance times 1.12 and 0.88", the model that the flow
       now extracts with (``rc_model.rst``)
   * - drc, lvs, antenna, routing, grid
     - pass (the SRAMs are black boxes)
   * - ir
     - pass, static, 0.028% with the supplies ideal at the TopMetal1 pin
       shapes
   * - mutants
     - all 30 of 30, control 20 of 20
   * - coverage
     - lines 98.3%, branches 97.6%
   * - equiv, rtl
     - pass; the rtl check leaves 137 of 19,132 compare points (the
       multipliers' partial products) to random cycles, so it is not a full
       proof there; the project's own proof (``make equiv``) is full
   * - power
     - 40.4 mW, activity from a run without cell delays (no glitch power)

Top
---

::

   SIGNOFF PASS desync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_ingress_accept_pct=100 bench_loop_interval_cycles=128 synth_cells=8449
     die_area_um2=6.9477e+06 core_area_um2=6.8706e+06 cell_area_um2=3.4258e+05
     wire_length_um=1.8765e+06 power_mw=178.08 period_ns=7.692 setup_slack_ns=0.54286
     hold_slack_ns=0.16892 timed_endpoints=15493 exceptions=14 excepted_endpoints=150
     max_delays_ns=7.692

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 48 of 48 items, setup +0.543 ns, hold +0.169 ns, with the partitions
       timed by their views
   * - drc, lvs, antenna, routing, grid, ir
     - pass (IR static with ideal supplies over the 329 TopMetal1 pin
       shapes of each rail)
   * - levels
     - pass, on the partition's passing run of the same GDS
   * - mutants
     - all 29 of 30 (96.7%), control 18 of 20 (90%); survivors 24 (the
       realigner's window flag), control 91 and 94; mutant 15 set aside by
       rule in the all draw and 102 in the control draw (``mutants.rst``)
   * - coverage
     - lines 99.2%, branches 98.6%
   * - power
     - 178.1 mW for the whole block, each partition counted with its own run

Earlier whole runs of this session, on layouts that changed after them: the
partition of 3a18450 passed (28 checks, lock not applicable in a worktree),
and a top run of 2167275 was stopped once the own IR check read 12% there
(``clock_closure.rst``).

The top's run above is the whole run of 002fe1c, whose top changed from
ff93f49 in the aclk reset synchronizer's region and the clock repair
(``clock_closure.rst``); it took 1,112 s in the working checkout with the
lock check passing, and wrote its figures to ``signoff.csv``. On ff93f49 the
top had passed with setup +0.562 ns, hold +0.166 ns, 341,120 um2 of cells
and 177.99 mW, and the same mutant results.

Not judged by the sign-off command and open in the project's own checks:
the top's global-route overflow before detailed routing (19 tracks, all on
edges with free tracks), utilization against the floorplan's targets, and
the surviving mutants (``signoff/pending``).
