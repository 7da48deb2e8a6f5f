Sign-off runs
=============

Both levels were run whole by the sign-off command on the routed and filled
layouts that commit ``35371c6`` builds (the later commits change no layout
input; a clean clone rebuilt both DEFs byte for byte): the partition first,
since the top reads its run, then the top. Both were run with ``--record``,
which wrote the figures to ``signoff.csv`` beside this file.
``signoff/pending`` lists what is open in the project's own checks.

Partition
---------

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_ingress_accept_pct=100 bench_loop_interval_cycles=128 synth_cells=22264
     die_area_um2=1.4174e+06 core_area_um2=1.3885e+06 cell_area_um2=6.2606e+05
     wire_length_um=1.945e+06 power_mw=41.043 period_ns=7.692 setup_slack_ns=0.1137
     hold_slack_ns=0.053952 timed_endpoints=24536 exceptions=4 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 30 of 30 items, setup +0.114 ns (slow, func), hold +0.054 ns (fast)
   * - drc, lvs, antenna, routing
     - pass (DRC 1,158 s into the run; density not checked, the SRAMs are
       black boxes)
   * - ir
     - pass, static, 0.027% with the supplies ideal at the 237 TopMetal1 pin
       shapes
   * - mutants
     - all 30 of 30, control 20 of 20
   * - coverage
     - lines 98.3% (594 of 604), branches 97.6% (247 of 253)
   * - equiv, rtl
     - pass; the rtl check proves 5,655 of 5,793 registers' next states and
       leaves the rest (the multipliers' partial products) to random cycles,
       so it is not a full proof there; the project's own proof
       (``make equiv``) is full
   * - power
     - 41.0 mW, activity from a run without cell delays (no glitch power)

Top
---

::

   SIGNOFF PASS desync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_ingress_accept_pct=100 bench_loop_interval_cycles=128 synth_cells=8394
     die_area_um2=6.9477e+06 core_area_um2=6.8706e+06 cell_area_um2=3.3683e+05
     wire_length_um=1.8833e+06 power_mw=180.31 period_ns=7.692 setup_slack_ns=0.071957
     hold_slack_ns=0.057896 timed_endpoints=15493 exceptions=14 excepted_endpoints=150
     max_delays_ns=7.692

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 48 of 48 items, setup +0.072 ns, hold +0.058 ns, with the partitions
       timed by their views, which now carry the partition's extracted wires
   * - drc, lvs, antenna, routing
     - pass (DRC 1,370 s into the run)
   * - levels
     - pass, on the partition's passing run of the same GDS
   * - mutants
     - all 29 of 30 (96.7%), control 18 of 20 (90%); survivors 24 (the
       realigner's window flag), control 91 and 94; mutant 15 set aside by
       rule (``mutants.rst``)
   * - coverage
     - lines 99.2% (1,187 of 1,197), branches 98.6% (484 of 491)
   * - power
     - 180.3 mW for the whole block, each partition counted with its own run

Earlier runs of this round failed on what is now mended: the top's
electrical check (one slew pin, five capacitance pins on the parser's
ingress registers, ``ref_rst_n`` without a buffer) and its hold by 1 ps at
the fast corner (``timing_closure.rst``).

Not judged by the sign-off command and open in the project's own checks:
clock-trunk wire off Metal4 and Metal5 (781 um in the partition, 24 um at
the top), the top's global-route overflow before detailed routing (26
tracks), utilization against the floorplan's targets, and the surviving
mutants (``signoff/pending``).
