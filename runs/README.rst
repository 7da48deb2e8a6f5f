Runs
====

Each run that decided something has a record beside this file. Timing is at
the slow corner (1.08 V, 125 C) in the ``func`` mode, with 5% derates, 0.25 ns
setup uncertainty, scan flops and clock gates in place, and ideal clocks, so
the hold figures are before any hold repair. Overflow is the global router's
count of tracks over the adjusted capacity. Area is the outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (mm2)
   * - ``partition_taps``
     - synthesis, TAPS 4 to 10
     - +0.08 to +0.20 (estimate)
     -
     -
     -
     -
     -
   * - ``partition_loop_cells`` (release 2.0's loop, reduced and revision C)
     - synthesis, TAPS 4
     - +0.20 (estimate)
     -
     -
     -
     -
     -
   * - ``partition_place``
     - placement, TAPS 7
     - +0.222
     - 0.000
     - -0.760
     -
     -
     - 1.644
   * - ``partition_route_trial`` (first grid)
     - detailed route
     -
     -
     -
     - 4807
     - 23824
     - 1.644
   * - ``partition_route_trial`` (grid fixed)
     - detailed route
     -
     -
     -
     - 3182
     - 0
     - 1.644
   * - ``top_place``
     - placement
     - -0.053
     - -0.296
     - -0.695
     -
     -
     - 8.005
   * - ``partition_route``
     - routed and filled, sign-off slack check
     - +0.149
     - 0.000
     - -0.035
     - 296 (0 over real tracks)
     - 0
     - 1.426
   * - ``top_route``
     - clock tree; global route failed
     - +0.403 (after tree)
     - 0.000
     - +0.100 (flow)
     - 8558 (1195 edges short)
     -
     - 7.064
   * - ``top_band``
     - clock tree; global route failed
     - +0.049 (after tree)
     - 0.000
     - +0.101 (flow)
     - 10584 (1560 edges short)
     -
     - 6.918
   * - ``top_floorplan`` (column)
     - global route failed
     -
     -
     -
     - 47159 (16039 edges short)
     -
     - 6.857
   * - ``partition_route`` (TAPS 4, hold repair on routed wires)
     - routed and filled, sign-off slack check
     - +0.098
     - 0.000
     - +0.048
     -
     - 0
     - 1.420
   * - ``top_floorplan`` (flat, corridor)
     - routed and filled, hold repair on routed wires
     - +0.341 (flow)
     - 0.000
     - +0.109 (flow)
     - 1078 (142 edges short)
     - 0
     - 6.960
   * - ``signoff`` (partition, as frozen)
     - routed and filled, whole sign-off run
     - +0.087
     - 0.000
     - +0.009
     -
     - 0
     - 1.417
   * - ``signoff`` (top, as frozen)
     - routed and filled, whole sign-off run
     - +0.373
     - 0.000
     - +0.036
     - 995 (147 edges short)
     - 0
     - 6.948
   * - ``rtl_fixes`` (top, functional fixes)
     - synthesis
     - -1.984 (ideal clocks, before repair)
     -
     -
     -
     -
     -
   * - ``top_overflow``
     - routed and filled, sign-off routing, slack, electrical and grid
     - +0.100
     - 0.000
     - +0.049
     - 13 (10 edges short)
     - 0
     - 6.948
   * - ``clock_closure`` (partition, trunk on Metal4 and Metal5, balance, slew)
     - routed and filled, sign-off slack, electrical, clocks and routing
     - +0.120
     - 0.000
     - +0.043
     -
     - 0
     - 1.417
   * - ``clock_closure`` (top)
     - routed and filled, sign-off slack, electrical, clocks and routing
     - +0.210
     - 0.000
     - +0.085
     -
     - 0
     - 6.948
   * - ``timing_closure`` (partition, merged closure, repair by level)
     - routed and filled, sign-off slack, electrical, clocks, routing, antenna
     - +0.114
     - 0.000
     - +0.054
     - 800 (0 edges short)
     - 0
     - 1.417
   * - ``timing_closure`` (top)
     - routed and filled, sign-off slack, electrical, clocks, routing, antenna
     - +0.072
     - 0.000
     - +0.058
     - 26 (18 edges short)
     - 0
     - 6.948
   * - ``rc_model`` (partition, 63b849c, trial at 7 threads)
     - routed and filled, sign-off slack, electrical, clocks
     - +0.366
     - 0.000
     - +0.076
     -
     -
     - 1.417
   * - ``rc_model`` (top, 63b849c, trial at 7 threads)
     - routed and filled, sign-off slack, electrical, clocks
     - +0.204
     - 0.000
     - +0.166
     - 3 (all with free tracks)
     -
     - 6.948
   * - ``clock_closure`` (partition, ff93f49, whole sign-off)
     - routed and filled, whole sign-off
     - +0.350
     - 0.000
     - +0.081
     - 2 (all with free tracks)
     - 0
     - 1.417
   * - ``clock_closure`` (top, ff93f49, whole sign-off)
     - routed and filled, whole sign-off
     - +0.562
     - 0.000
     - +0.166
     - 9 (1 edge short)
     - 0
     - 6.948
   * - ``clock_closure`` (top, 002fe1c, aclk reset region, whole sign-off)
     - routed and filled, whole sign-off
     - +0.543
     - 0.000
     - +0.169
     - 19 (all with free tracks)
     - 0
     - 6.948
   * - ``antenna_strict`` (top, 002fe1c, merged GDS)
     - routed and filled, own antenna check
     -
     -
     -
     -
     - 0 (antenna)
     - 6.948
   * - ``release`` (partition, 3859394, release 2.0, clean ``make signoff`` of e3a3cb3)
     - routed and filled, whole sign-off
     - +0.442
     - 0.000
     - +0.104
     - 1 (with free tracks)
     - 0
     - 1.417
   * - ``release`` (top, 3859394, release 2.0, clean ``make signoff`` of e3a3cb3)
     - routed and filled, whole sign-off
     - +0.278
     - 0.000
     - +0.165
     - 16 (15 edges short of tracks)
     - 0
     - 6.948
   * - ``release`` (partition, fc0ac6f, release 1.1 with spare cells, clean ``make signoff``)
     - routed and filled, whole sign-off
     - +0.378
     - 0.000
     - +0.115
     - 7 (all with free tracks)
     - 0
     - 1.417
   * - ``release`` (top, fc0ac6f, release 1.1 with spare cells, clean ``make signoff``)
     - routed and filled, whole sign-off
     - +0.526
     - 0.000
     - +0.165
     - 24 (all with free tracks)
     - 0
     - 6.948
   * - ``eco21`` (partition, release 2.1's ECO on release 2.0's routed partition, ba22ad3)
     - ECO placed, routed, repaired and filled, whole sign-off
     - +0.451
     - 0.000
     - +0.108
     - not reported (incremental)
     - 0
     - 1.417
   * - ``release`` (top on the ECO'd partition, 7d2fcb6, release 2.1, clean ``make signoff``)
     - release 2.0's routed top, whole sign-off with the ECO'd partition's views
     - +0.278
     - 0.000
     - +0.165
     - 16 (release 2.0's)
     - 0
     - 6.948
   * - ``recovery30`` (partition, 33640a1, release 3.0 in the working build)
     - routed, whole sign-off
     - +0.382
     - 0.000
     - +0.119
     - 4 (all with free tracks)
     - 0
     - 1.417
   * - ``recovery30`` (top, 33640a1, release 3.0 in the working build)
     - routed, whole sign-off, 27 of 30 passed (DRC killed for memory, LVS and levels on a rewritten partition GDS); those three passed on their own after the partition's second run
     - +0.219
     - 0.000
     - +0.104
     - 27 (23 edges short of tracks)
     - 0
     - 6.948
   * - ``release`` (partition, 8dd7ad8, release 3.0 with the layouts of 33640a1, clean ``make signoff``)
     - routed, whole sign-off with ``--record``
     - +0.382
     - 0.000
     - +0.119
     - 4 (all with free tracks)
     - 0
     - 1.417
   * - ``release`` (top, 8dd7ad8, release 3.0 with the layouts of 33640a1, clean ``make signoff``)
     - routed, whole sign-off with ``--record``, 30 of 30 passed
     - +0.219
     - 0.000
     - +0.104
     - 27 (23 edges short of tracks)
     - 0
     - 6.948
   * - ``west_ports`` (top, t1 and t2, ports on the west edge placed freely, release 3.0's partition)
     - global route failed (640 nets across 521 tracks out of the corridor)
     -
     -
     -
     - failed
     -
     - 6.948
   * - ``west_ports`` (top, t4, ports on Metal5, their cells in a region east of the grant map)
     - routed, routed repair; sign-off crossings, slack, electrical (17 of 19)
     - +0.236
     - 0.000
     - +0.106
     - 298 (195 edges)
     - 0
     - 6.948
   * - ``release`` (partition, 649e99b, release 3.1, clean ``make signoff``)
     - routed, whole sign-off with ``--record``, 29 of 29 passed
     - +0.367
     - 0.000
     - +0.118
     - 6 (all with free tracks)
     - 0
     - 1.417
   * - ``release`` (top, 649e99b, release 3.1, clean ``make signoff``)
     - routed, whole sign-off with ``--record``, 30 of 30 passed
     - +0.270
     - 0.000
     - +0.078
     - 412 (103 edges short of tracks)
     - 0
     - 6.948

The placed figures rest on the partition's views written from its placed
database, and on typical-only wire estimates before extraction, so they are
estimates. The ``partition_route`` figures are those of the sign-off's slack
check on the extracted layout at both corners and in both modes. Overflow
there is over the global router's adjusted capacity.

The ``recovery30`` record also holds the trials of release 3.0, each built
through global route or to GDS in a folder of its own.

Records without a row of their own: ``ir_workload`` (IR drop from the
workload's activity), ``utilization`` (three placement trials of the
partition), ``mutants`` (tests and equivalence proofs for the surviving
mutants), ``compliance`` (the chip-rule figures), ``eco_reset_values`` (the
model's loop at the reset values that release 1.2 asks for),
``loop_model`` (release 2.0's loop against its acceptance matrix in the
model, and release 1.1's), ``bench_loop`` (the testbench's loop runs at
several seeds, and its list on release 1.1's RTL and 2.0's),
``bench_release31`` (the runs that release 3.0 fails and release 3.1
passes) and
``spare_cells`` (the spare cells' reach and count), ``bench_hold`` (how
often the pacer has no room in the loop runs, the runs that release 2.0
misses, and the loop unit bench on both releases).

Three files here are written by make rather than by hand. ``compliance.rst``
holds the chip-rule figures of both routed levels (``make compliance``),
``partition_pins.csv`` the partition's pin order with the top-level net at
each copy (``make pin-order``), and ``spare_cells.csv`` the spare-cell
clusters of both levels (``make spare-map``). Each names the commit and command that
produced it, and both are regenerated whenever the layouts change.
