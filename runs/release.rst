Release runs
============

Release 3.1: commit 649e99b
---------------------------

Release 3.1 mends four faults of release 3.0 and is laid out anew at both
levels. Reference events and transit samples wait in per-tributary flags
until the tributary's next visit, behind eight clock gates (design review,
finding 45); the AXI4-Lite slave passes an access on only once its
handshakes are done (finding 46); the XGEM and bandwidth-map ports lie on
the west edge (finding 47, ``runs/west_ports.rst``); and the top's two
crossing waivers name their synchronizers (finding 48). The testbench has
three new runs, ``ref_events``, ``ref_samples`` and ``aresetn_cut``, each
failing on release 3.0 and passing on release 3.1
(``runs/bench_release31.rst``).

``make signoff`` was run once in a clean clone of ``649e99b``, beside the
locked limits, with an empty build folder and an empty HOME. It took
93 minutes (5,551 s): both levels to GDS from the RTL (7 minutes), the
sign-off command whole on the partition (21 minutes) and on the top (31
minutes, its mutant check last), each with ``--record``, then the own
checks (33 minutes, 15 of them the strict antenna check). An earlier
release run of ``826d14b``, whose pending flags were not yet clock-gated,
gave SIGNOFF PASS at both levels too and was stopped in its own checks;
its partition's power breakdown is quoted below. A CI trial of
``649e99b`` ran beside the release run. The
final DEFs equal the working build's of the same commit byte for byte (MD5
``2a67fa7335eb...`` and ``d5dc67018392...``).

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS desync_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check passed at both levels. ``record`` is not applicable because
each run wrote its figures to ``runs/signoff.csv``. The top's levels check
read the partition's run of the same clone, and its power counts each
partition at that run's 43.72 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (8dd7ad8)
     - Release 3.1 (649e99b)
   * - Workload power, partition / top
     - 42.555 / 187.465 mW
     - 43.720 / 192.334 mW
   * - Setup, slow, func: partition / top / flat
     - +0.382 / +0.219 / +0.218 ns
     - +0.367 / +0.270 / +0.244 ns
   * - Hold, fast, func: partition / top / flat
     - +0.119 / +0.104 / +0.105 ns
     - +0.118 / +0.078 / +0.078 ns
   * - Clock across both levels, slow: insertion / skew
     - 3.381 / 0.511 ns
     - 3.430 / 0.490 ns
   * - Cells as placed: partition / top / block
     - 32,622 / 16,830 / 147,318
     - 33,845 / 16,975 / 152,355
   * - Spare cells: partition / top
     - 264 (0.81%) / 154 (1.01%)
     - 264 (0.78%) / 154 (1.00%)
   * - Utilization, partition placed / routed; top placed
     - 69.35% / 73.05%; 30.91%
     - 69.63% / 74.18%; 31.11%
   * - Global-route overflow, top / partition (tracks)
     - 27 / 4
     - 412 / 6
   * - Static IR drop, both levels together, VDD / VSS
     - 0.477% / 0.488%
     - 0.423% / 0.477%

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all / control
     - Survivors
     - Coverage, lines / branches
   * - ``desync_part``
     - 93.3% / 100%
     - 11, 19
     - 98.9% / 98.3%
   * - ``desync_top``
     - 93.3% / 90.0%
     - 1, 25, 91, 94
     - 99.1% / 98.5%

The top's survivors are the same four as at release 3.0 (``runs/mutants.rst``).
The partition's two are new, since the mutants are drawn from the changed
RTL: 11 makes the age of a tributary saturate at 1022 visits, and 19 keeps
one tributary's sample flag from being cleared by its visit
After the release run, a check in the ``tributaries`` run (y at
``FILL_SHIFT`` 7 after more than 1,023 visits without a packet) and one in
the ``references`` run (no tributary plays before its last reference
round) were seen to fail on each mutant and pass on the design
(``runs/mutants.rst``, Release 3.1). The mutant check alone at
``1883445``, with both checks, caught every partition mutant (100% of all
and of control) and left the top's four survivors as they were.

The cells by origin (``scripts/cell_origin.py`` on the working build of
the same commit, whose DEFs are the release run's) show where the
partition's 1,223 cells more than release 3.0 come from. Synthesis gives
the same count; the clock tree, the setup repair and the hold repair on
the SRAMs' write-data inputs give more, the electrical repair fewer:

.. list-table::
   :header-rows: 1

   * - Origin, partition
     - Release 3.0
     - Release 3.1
   * - synthesized (flops, clock gates, combinational)
     - 22,661
     - 22,657
   * - clock tree
     - 1,189
     - 1,524
   * - electrical repair, with port buffers
     - 4,570
     - 4,074
   * - setup repair
     - 409
     - 957
   * - hold repair
     - 1,373
     - 2,209
   * - spares, ties, antenna cells
     - 2,372
     - 2,376

The partition's power moves with its clock tree: its clock cells take
7.15 mW against 6.55 mW in the run of the commit before, whose flags were
ungated (0.716 mW for the flags, 0.081 mW gated). The top's own share,
17.45 mW, is 0.21 mW over release 3.0's; the rest is four partitions at
43.72 mW.

The own checks ran on release 3.1's layouts: floorplan (the XGEM and
bandwidth-map ports on the west edge; the partition's 67.6% over its band,
listed as partition-floorplan), scan (24 and 115 chains flushed, longest
247), chip rules (all zero at both levels), IR drop from the bench's
workload on the routed netlists (0.112% and 0.167% in the partition,
0.311% and 0.310% at the top, 0.423% and 0.477% together), clock
(insertion 3.430 ns, skew 0.490 ns at slow against 0.7 ns, no clock pin
over the slew limit, no capture register ahead of its SRAM), reset and
loop latency (11 cycles), flat timing (func slow setup +0.244 and hold
+0.319 ns, fast hold +0.078 ns, every port budget positive), the hand-off
views and their check, the spare cells (264 in the partition, 0.78%, and
154 at the top, 1.00%) and the strict antenna check on the merged top GDS
(``markers 0, violations 0, nets 0``, deck 926 s). Utilization misses
(69.63% placed and 74.18% routed in the partition, 31.11% placed at the
top) and is listed in ``signoff/pending``. The summary of the run:

::

   own checks: 11 of 12 pass, every miss listed in signoff/pending

``make signoff`` exits with 2 on the listed utilization miss, as at
releases 2.0 to 3.0. Against release 3.0's targets, the skew (0.490 ns),
insertion, slack at every level and flat, and the spare cells are met; the
cells (152,355 against 144,000), the power (43.720 and 192.334 mW against
41.8 and 184.1 mW), the partition's routed utilization (74.18% against
73.8%) and the global-route overflow (412 and 6 tracks against 16 and 1)
are missed and listed.

.. image:: release31_top_route.png
   :width: 420

Release 3.0: commit 8dd7ad8 (layouts of 33640a1)
-------------------------------------------------

Release 3.0 is release 2.1's function built again at both levels from its
RTL, with the recovery of cells, power and clock margin recorded in
``runs/recovery30.rst``: placement that prices the workload's power, the
SRAMs clocked 0.2 ns ahead at both levels, hold margins by level, the
ECO's leaf picked by arrival, and the top's spare grid at 240 by 190 um.
The RTL and bench are release 2.1's, the bench locked. ``8dd7ad8`` makes
``make signoff`` release 3.0's and changes nothing that the layouts read,
so its layouts are those of ``33640a1``.

``make signoff`` was run once in a clean clone of ``8dd7ad8``, beside the
locked limits, with an empty build folder and an empty HOME. It took 125
minutes (7,519 s): both levels to GDS from the RTL (about 5 minutes), the
sign-off command whole on the partition (27 minutes) and on the top (about
67 minutes, its mutant check last), each with ``--record``, then the own
checks (27 minutes, 14 of them the strict antenna check). A CI trial of
the same commit ran beside it from its 36th to its 93rd minute. The final DEFs equal the
working build's of ``33640a1`` byte for byte (MD5 ``674a34bc55aa...`` and
``ba56d396d236...``).

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS desync_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check passed against the locked limits beside the clone at both
levels. ``record`` is not applicable because each run wrote its figures to
``runs/signoff.csv`` (16 figures a level) rather than comparing them: the
partition's came out equal to those recorded from the working build, and
the top's replaced release 2.0's, which the top had kept since release
2.1 signed off under ``desync_top_eco``. The top's levels check read the
partition's run of the same clone, and its power counts each partition at
that run's 42.55 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (7d2fcb6)
     - Release 3.0 (8dd7ad8)
   * - Workload power, partition / top
     - 43.135 / 189.781 mW
     - 42.555 / 187.465 mW
   * - Setup, slow, func: partition / top / flat
     - +0.451 / +0.278 / +0.280 ns
     - +0.382 / +0.219 / +0.218 ns
   * - Hold, fast, func: partition / top / flat
     - +0.108 / +0.165 / +0.118 ns
     - +0.119 / +0.104 / +0.105 ns
   * - Clock across both levels, slow: insertion / skew
     - 3.549 / 0.666 ns
     - 3.381 / 0.511 ns
   * - Cells as placed: partition / top / block
     - 32,937 / 17,808 / 149,556
     - 32,622 / 16,830 / 147,318
   * - Spare cells: partition / top
     - 254 (0.77%) / 189 (1.16%)
     - 264 (0.81%) / 154 (1.01%)
   * - Utilization, partition placed / routed; top placed
     - 68.78% / 73.77%; 31.03%
     - 69.35% / 73.05%; 30.91%
   * - Static IR drop, both levels together, VDD / VSS
     - 0.408% / 0.385%
     - 0.477% / 0.488%

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all / control
     - Survivors
     - Coverage, lines / branches
   * - ``desync_part``
     - 100% / 100%
     - none
     - 98.9% / 98.2%
   * - ``desync_top``
     - 93.3% / 90.0%
     - 1, 25, 91, 94
     - 99.1% / 98.5%

The top's survivors are release 2.1's: 1 in the pacer's queue scan, caught
by ``make loop-unit-21``; 25 and 91 proved equivalent; 94 listed with its
argument (``runs/mutants.rst``). The RTL did not change for release 3.0,
so no survivor is new (design review, finding 43).

The own checks ran on release 3.0's layouts: floorplan (the partition's
67.3% over its band, listed as partition-floorplan), scan (24 and 115
chains flushed, longest 248), chip rules (all zero at both levels), IR
drop from the bench's workload on the routed netlists (0.092% and 0.129%
in the partition, 0.385% and 0.359% at the top), clock (insertion 3.381
ns, skew 0.511 ns at slow against 0.7 ns, no clock pin over the slew
limit, no capture register ahead of its SRAM), reset and loop latency (11
cycles), flat timing (func slow setup +0.218 and hold +0.273 ns, fast hold
+0.105 ns, every port budget positive), the hand-off views and their
check, the spare cells (264 in the partition, 0.81%, and 154 at the top,
1.01%) and the strict antenna check on the merged top GDS (``markers 0,
violations 0, nets 0``, deck 844 s). Utilization misses (69.35% placed in
the partition, 30.91% at the top; 73.05% routed in the partition) and is
listed in ``signoff/pending``. The summary of the run:

::

   own checks: 11 of 12 pass, every miss listed in signoff/pending

The clock and flat-timing checks read the routed Verilog netlists, which
leave out the antenna diodes that the layout places (1,524
``sg13g2_antennanp`` at the top beside the partitions' pins, one in the
partition), while the SPEF keeps their nodes: their logs warn of each
(STA-1647, STA-1654), and the diodes' pins, about 1.1 fF each, are not
counted in those figures. After the release, the extraction writes the
netlist of the same database beside its SPEF and the two checks read it;
on the same layouts the skew reads 0.512 ns at the slow corner (0.511
here), insertion and port budgets move by at most 1 ps, and no flat slack
moves.

``make signoff`` exits with 2 on the listed utilization miss, as at
releases 2.0 and 2.1. Against release 3.0's own targets, the cells
(147,318 against 144,000), the power (42.555 and 187.465 mW against 41.8
and 184.1 mW), the skew (0.511 against 0.50 ns) and the global-route
overflow (27 and 4 tracks against 16 and 1) are missed and listed with
their attempts; insertion, slack at every level and flat, routed
utilization and the spare cells meet theirs (``runs/recovery30.rst``).

.. image:: release30_top_route.png
   :width: 420

Release 2.1: commit 7d2fcb6
---------------------------

Release 2.1 is release 2.0 with a functional ECO on its routed partition,
in which the loop's phase detector takes the NCO's phase (specification,
Phase detector of release 2.1; design review, Release 2.1). The RTL and
bench change is ``eco/rel21.patch``; release 2.0's sources, layouts and
sign-off configurations are unchanged. The ECO is ``runs/eco21.rst``.

``make signoff`` was run once in a clean clone of ``7d2fcb6``, beside the
locked limits, with an empty build folder and an empty HOME. It took
107 minutes (``real 107m20.586s``): release 2.0's levels to GDS and release 2.1's ECO (13 minutes),
the sign-off command whole on release 2.0's partition, on the ECO'd
partition and on the top with the ECO'd partition, then the own checks on
release 2.1's layouts. Release 2.0's final DEFs are byte for byte those of
its release (MD5 ``e061b53111a9...`` and ``16316ecb5233...``), and the
ECO'd partition's DEF is that of the trial run before it (MD5
``b23a0a28892b...``).

::

   SIGNOFF PASS desync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS desync_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS desync_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The lock check passed against the locked limits beside the clone, and the
record check against ``signoff.csv`` for all three configurations (16, 16
and 17 figures). The ECO'd partition's frozen check held ports, pins, pin
order, outline, clock tree and placement against release 2.0's DEF with
the ECO's cells under except, its goals held the cells added (2,102),
removed (1,153) and moved (23) and the nets routed again (3,876), and its
equivalence check proved the routed netlist equal to the resynthesized
patched RTL. The top's levels check read the ECO'd partition's run of the
same clone.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all / control
     - Survivors
     - Coverage, lines / branches
   * - ``desync_part`` (release 2.0)
     - 100% / 100%
     - none
     - 99.1% / 98.6%
   * - ``desync_part_eco``
     - 100% / 100%
     - none
     - 98.9% / 98.2%
   * - ``desync_top_eco``
     - 93.3% / 90.0%
     - 1, 25, 91, 94
     - 99.1% / 98.5%

Top survivors 25 and 91 are release 2.0's proved mutants 24 and 91, 94 is
listed with its argument, and 1, in release 2.1's queue scan, is caught by
``make loop-unit-21`` (``runs/mutants.rst``, Release 2.1).

The own checks ran on release 2.1's layouts (the ECO'd partition and
release 2.0's top with it merged in): floorplan, scan (24 and 115 chains
flushed), chip rules (all zero), IR drop from the 2.1 bench's workload on
the routed netlists (0.105% and 0.108% in the partition, 0.303% and 0.277%
at the top, 0.408% and 0.385% together, run 932 s), clock (insertion 3.55
ns, skew 0.666 ns at slow against 0.7 ns, see ``runs/eco21.rst``), reset
and loop latency (11 cycles), flat timing (func slow setup +0.280 and hold
+0.294 ns, fast hold +0.118 ns, every port budget positive), the hand-off
views and their check, the spare cells (254 in the partition, 0.77%, ten
taken by the ECO and checked as wired in) and the strict antenna check on
the merged top GDS. Utilization misses as on release 2.0 (68.78% placed in
the partition, 31.03% at the top; 73.8% routed in the partition after the
ECO) and is listed in ``signoff/pending``.

The strict antenna check read the top's GDS with the ECO'd partition merged
in: ``markers 0, violations 0, nets 0``. The summary of the run:

::

   own checks: 11 of 12 pass, every miss listed in signoff/pending

``make signoff`` exits with 1 on the listed utilization miss, as at release
2.0.

.. image:: release21_part_eco.png
   :width: 420

Release 2.0: commit e3a3cb3 (layouts of 3859394)
-------------------------------------------------

Release 2.0 replaces the loop so that it recovers each tributary's service
clock (specification, Clock-recovery loop; design review, Loop revision and
Release 2.0, first build). It is the loop's revision C: the phase error is
the fill held just after the last packet plus the packet's latency
deviation against the tributary's own reference, taken against a set point
of ``FILL_TARGET`` less half a word plus half the longest packet; the state
lives in free bits of the T0, T1 and S0 rows and in the transit flops, so no
SRAM or flop array was added and the loop latency stays 11. The outline,
floorplan, pins and spare-cell scheme are release 1.1's. The flow gained two
repairs for this RTL: the top's clock repair hangs an SRAM's clock buffer one
level up when its tap branch is full, and the repair on routed wires routes
again the nets around a marker that the incremental route leaves (one Min
Area marker on Metal4 at the top, gone in the first round). The partition's
sign-off configuration allows the high 16 bits of both timestamp ports as
unread, since the loop keeps the transit modulo 2^16 units, and
``signoff.csv`` was recorded (``--record``) from runs on the same layouts.

``make signoff`` was run once in a clean clone of ``e3a3cb3``, beside the
locked limits, with an empty build folder and an empty HOME. It took
70 minutes (``real 70m21.153s``): both levels to GDS, the sign-off command whole on the partition
and then on the top, then the own checks. Its final DEFs are byte for byte
those of the layouts of ``3859394`` built in another checkout (MD5
``e061b53111a9...`` and ``16316ecb5233...``); later commits change only
documents and records. The partition's routed database of this run is the
start of the metal-only change of the two reset values (integration notes,
Spare cells).

::

   SIGNOFF PASS desync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS desync_top: 31 passed; not applicable: frozen, rebuilt, faults

The lock check passed at both levels against the locked limits beside the
clone, the record check against ``signoff.csv`` (16 and 17 figures), and the
top's levels check on the partition's run in the same clone.

.. image:: release20_top_route.png
   :width: 420

.. image:: release20_part_place.png
   :width: 300

The routed top (the four partitions above the top's band, its Metal3 and
Metal5 wires shown) and the placed partition with its spare-cell clusters
(orange).

Worst paths at the slow corner in ``func``, from the sign-off runs' timing
reports. Both are SRAM reads into their capture registers (6.76 and 6.78 ns
of access time), as in release 1.1; the loop's new logic is not among the
worst endpoints that the reports list, whose nearest loop path, the
prefilter's adder tree, has 1.07 ns of slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Startpoint
     - Endpoint
     - Setup slack
   * - partition
     - ``u_buffer.g_bank[1].u_sram.u_macro`` (``A_DOUT[3]``)
     - ``u_buffer.g_bank[1].u_sram.rdata[3]``
     - +0.442 ns
   * - partition
     - ``u_buffer.g_bank[0].u_sram.u_macro`` (``A_DOUT[4]``)
     - ``u_buffer.g_bank[0].u_sram.rdata[4]``
     - +0.537 ns
   * - top
     - ``u_grant_tracker.u_sram.u_macro`` (``A_DOUT[5]``)
     - ``u_grant_tracker.u_sram.rdata[5]``
     - +0.278 ns
   * - top
     - ``u_grant_tracker.u_sram.u_macro`` (``A_DOUT[11]``)
     - ``u_grant_tracker.u_sram.rdata[11]``
     - +0.350 ns


.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1

   * - Figure
     - 1.1 (fc0ac6f)
     - 2.0 (3859394)
   * - Sign-off slack, partition (setup / hold)
     - +0.378 / +0.115 ns
     - +0.442 / +0.104 ns
   * - Sign-off slack, top (setup / hold)
     - +0.526 / +0.165 ns
     - +0.278 / +0.165 ns
   * - Flat slack (slow setup / fast hold)
     - +0.384 / +0.121 ns
     - +0.280 / +0.118 ns
   * - Clock skew across both levels (slow / typical / fast)
     - 0.532 / 0.385 / 0.304 ns
     - 0.460 / 0.308 / 0.233 ns
   * - Clock-tree pins over 0.3 ns
     - 0
     - 0
   * - IR drop, partition and top (VDD)
     - 0.15%, 0.261%
     - 0.105%, 0.303%
   * - Utilization at placement, partition and top
     - 66.25%, 31.02%
     - 68.78%, 31.03%
   * - Global-route overflow, partition and top
     - 7 and 20 edges, all with free tracks
     - 1 edge with free tracks, and 16 edges of which 15 short of tracks
   * - Antenna rule on the merged top GDS (own check)
     - 0 violations
     - 0 violations
   * - Partition logic cells at synthesis
     - 21,077
     - 22,491
   * - Cells as placed
     - 139,727
     - 145,760, of which 1,245 spare cells
   * - Mutants caught, partition and top (all)
     - 100.0%, 96.7%
     - 93.3%, 90.0%

.. list-table:: Own checks in the clean clone
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass, with the partition's band miss (66.7% against 60 plus 5)
       listed in ``signoff/pending`` as ``partition-floorplan``
   * - ``check-scan``, ``check-reset``, ``check-loop-latency``, ``check-views``
     - pass (24 and 115 chains flushed, longest 248; loop latency 11)
   * - ``check-chip-rules``
     - pass at both levels: trunk 0 um off Metal4 and Metal5, reserved
       tracks, padding, TopMetal2 and TM2.bR 0
   * - ``check-ir``
     - pass: 0.105% / 0.108% (partition), 0.303% / 0.277% (top), from the
       activity of the 2.0 workload run on the routed netlists (542,805
       cycles, a dump of 232 MB, 15 minutes; release 1.1's run had 62,145)
   * - ``check-flat-timing``
     - pass: slow setup +0.280 ns, fast hold +0.118 ns, every port budget
   * - ``check-clock``
     - pass: no clock pin over 0.3 ns at any corner or mode, skew 0.460 /
       0.308 / 0.233 ns, insertion 3.545 ns
   * - ``check-spares``
     - pass: 264 and 189 spare cells
   * - ``check-antenna``
     - pass: 0 violations on the merged top GDS
   * - ``check-utilization``
     - fail: 68.78% in the partition (55 to 65), 31.03% at the top (57 to
       67)

``make signoff`` exits 2, on the utilization check alone, whose misses
are listed; its summary reads "own checks: 11 of 12 pass, every miss listed
in signoff/pending". This run is recorded as release 2.0.

The surviving mutants of this run, with the bars met at both levels, are
top 12, 23, 25 (release 1.1's 24, proved), 91 (proved) and 94, and
partition 30, 31 and control 107 (``signoff/pending``). The model's matrix
misses of (a), (c) and the gap rate, and the partition's added cells, are
listed there with their figures. In the same clone after the
run, ``make check-selftest`` saw every own check refuse its bad input (the
floorplan check among them), the early runs of both placed levels gave
SIGNOFF PARTIAL with 4 checks passed each, ``make equiv`` proved both routed
netlists equal to the RTL, and the model's tests passed (110).
``make -j2 prove-mutants`` on e3a3cb3 gave every expected verdict: mutant 24 and
15 prove PASS and differ FAIL, 15's reach PASS, and mutant 91 prove and both
PASS (353 and 421 s) and differ FAIL. The commits after the release change no input of the layouts.

CI (``.ci/run``) was run on a clean clone of ``70b4cc4``, which adds only
records and ``signoff/pending`` rows to e3a3cb3, with an empty HOME:
``ci: 9 passed, 0 failed`` in 24 minutes (``real 24m24.948s``).

.. list-table:: Acceptance matrix of the model's loop, before and after (``make loop-model-run``, runs/loop_model.rst)
   :header-rows: 1

   * - Cases
     - Release 1.1, pass
     - 2.0 first build (revision B), pass
     - Release 2.0 (revision C), pass
     - Release 2.0, worst figures
   * - 36 plain, deviation 0
     - 0
     - 32 (4 fail (c))
     - 35 (1 fails (c))
     - fill 0.60 words, rate 0.187 ppm, phase 0.37 UI, no drop or wait
   * - 36 plain, deviation random
     - 0
     - 0 (36 fail (a), 25 (c), 6 (d), 1 (b))
     - 0 (36 fail (a), 19 (c))
     - fill 3.64 words, rate 0.447 ppm, phase 0.46 UI, no drop or wait
   * - 24 gap
     - 0
     - 12 (12 fail settled, 2 gap rate)
     - 12 (12 fail settled, 1 gap rate)
     - fill 3.21 words, gap rate 1.02 ppm
   * - 12 reference reset
     - 0
     - 6 (6 fail settled)
     - 6 (6 fail settled)
     - fill 3.04 words, no drop
   * - 12 sequence restart
     - 0
     - 6 (6 fail settled)
     - 6 (6 fail settled)
     - fill 3.46 words, no drop
   * - 2 frequency step
     - 0
     - 2
     - 2
     - overshoot and settling as derived
   * - Total
     - 0 of 122
     - 58 of 122
     - 61 of 122
     -

Every case at deviation 0 passes but one on (c). Every case with random
deviation misses criterion (a), which no loop meets (the ideal NCO on the
same arrivals gives 1.77 to 3.91 words). The 19 misses of (c) lie at 0.7 to
2.5 standard deviations of the derived noise floor, but E1 -50 ppm with 2
slots at 5.2. One gap case misses the 1 ppm gap rate at 1.02 ppm. Each of
these is in ``signoff/pending`` with its derivation. Criterion (d), now in
UI, passes everywhere (0.01 to 0.46 UI), as do (b) and both steps.

.. list-table:: Partition logic cells by function (``make partition-cells``, runs/partition_loop_cells.rst)
   :header-rows: 1

   * - Group
     - Release 1.1
     - 2.0 first build
     - Release 2.0
   * - Transit flops
     - 2,545
     - 2,482
     - 2,479
   * - Length and age
     - 0
     - 220
     - 80
   * - Reference
     - 0
     - 381
     - 494
   * - Scaling products
     - 0
     - 604
     - 507
   * - Start and holdover
     - 0
     - 42
     - 42
   * - Registers (``part_regs``, boundary)
     - 1,667
     - 1,554
     - 1,562
   * - PI filter and frequency sum
     - 1,098
     - 1,449
     - 1,382
   * - T rows (write and read registers)
     - 96
     - 234
     - 216
   * - Pacer
     - 1,209
     - 1,335
     - 1,334
   * - Other
     - 14,462
     - 14,289
     - 14,395
   * - Total
     - 21,077
     - 22,590
     - 22,491 (+1,414, 6.7%)

Release 1.1: commit 9ded81d (layouts of fc0ac6f)
-------------------------------------------------

Release 1.1 is release 1.0 with spare cells at both levels, on the same
RTL, outline and pins. After global placement a cluster of spare cells
stands at each point of a 180 um grid over each level's logic area
(``flow/spare_cells.tcl``, specification Spare cells): 22 clusters of 12
cells in the partition and 27 of 7 at the top, each with one tie-low and
one tie-high cell, 264 spare cells a partition and 189 at the top, 1,245 in
the block (0.86% and 1.20% of each level's standard cells,
``make check-spares``). Their map is ``spare_cells.csv``. The spare flops
are on ungated ``clk`` leaves and in the scan chains, whose longest now
holds 243 flops.

``make signoff`` was run once in a clean clone of ``9ded81d``, beside the
locked limits, with an empty build folder and an empty HOME. It took
67 minutes (``real 67m9.933s``): both levels to GDS, the sign-off command whole on the partition
and then on the top, then the own checks with the hand-off views. The
final DEFs of both levels came out byte for byte those of the working
checkout whose sign-off figures ``signoff.csv`` records (MD5
``ba54b5e35c69...`` and ``8415b9c6bf17...``). Later commits change
documents, records and the own antenna check's handling of a marker inside
a placed cell, which finds no marker on these layouts, and one comment in
the flow, after which both levels were routed again to the same DEFs.

::

   SIGNOFF PASS desync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS desync_top: 31 passed; not applicable: frozen, rebuilt, faults

The lock check passed at both levels against the locked limits beside the
clone, the record check against ``signoff.csv`` (16 and 17 figures), and
the top's levels check on the partition's run of the same GDS in the same
clone.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - 1.0 (002fe1c)
     - 1.1 (fc0ac6f)
   * - Sign-off slack, partition (setup / hold)
     - +0.349 / +0.080 ns
     - +0.378 / +0.115 ns
   * - Sign-off slack, top (setup / hold)
     - +0.543 / +0.169 ns
     - +0.526 / +0.165 ns
   * - Flat slack (slow setup / fast hold)
     - +0.359 / +0.116 ns
     - +0.384 / +0.121 ns
   * - Clock skew across both levels (slow / typical / fast)
     - 0.516 / 0.394 / 0.315 ns
     - 0.532 / 0.385 / 0.304 ns
   * - Clock-tree pins over 0.3 ns
     - 0
     - 0
   * - IR drop, partition and top (VDD)
     - 0.152%, 0.417%
     - 0.15%, 0.261%
   * - Utilization at placement, partition and top
     - 65.81%, 30.66%
     - 66.25%, 31.02%
   * - Global-route overflow, partition and top
     - 7 and 17 edges, all with free tracks
     - 7 and 20 edges, all with free tracks
   * - Antenna rule on the merged top GDS (own check)
     - 0 violations
     - 0 violations
   * - Cells as placed
     - 137,135
     - 139,727, of which 1,245 spare cells and 230 ties

.. list-table:: Own checks in the clean clone
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``, ``check-reset``, ``check-loop-latency``, ``check-views``
     - pass (24 and 115 chains flushed, longest 243)
   * - ``check-chip-rules``
     - pass at both levels: trunk 0 um off Metal4 and Metal5, reserved
       tracks, padding, TopMetal2 and TM2.bR 0
   * - ``check-ir``
     - pass: 0.15% / 0.13% (partition), 0.261% / 0.209% (top)
   * - ``check-flat-timing``
     - pass: slow setup +0.384 ns, fast hold +0.121 ns, every port budget
   * - ``check-clock``
     - pass: no clock pin over 0.3 ns at any corner or mode, skew 0.532 /
       0.385 / 0.304 ns
   * - ``check-spares``
     - pass: 264 and 189 spare cells, every input tied, every output open,
       every flop on an ungated clock and in a chain
   * - ``check-antenna``
     - pass: 0 violations on the merged top GDS (16 minutes)
   * - ``check-utilization``
     - fail: 66.25% in the partition (55 to 65), 31.02% at the top (57 to
       67)

``make signoff`` exits 2, on the utilization check alone. This run is
recorded as release 1.1. The utilization misses stay open in
``signoff/pending`` with the bounds that the floorplan sets on them
(specification, Utilization bounds), as do the overflow at global routing
of both levels (detailed routing ends with 0 violations) and the surviving
top mutants. The spare cells added 0.44 and 0.41 points of utilization.

CI (``.ci/run``) was run on a clean clone of ``e749efc``, which adds only
records to 9ded81d, with an empty HOME: ``ci: 9 passed, 0 failed`` in 26
minutes (``real 25m40.141s``), both final DEFs again byte for byte the
same. It was run again on ``5277dec``, after the mutant proofs, the flow
comment and the later records: ``ci: 9 passed, 0 failed`` in 22 minutes
(``real 22m16.669s``), the same final DEFs.

Release 1.2: stopped at the model run
-------------------------------------

The change request for release 1.2 resets the partition's ``FILL_TARGET``
to 24 and ``KI`` to 11. Before any layout work, the model's loop was run
from a cold start at the workload's rates with both pairs of reset values
(``eco_reset_values.rst``). The queue fill settles at its target at
neither pair, and the new pair drops more packets (92 to 187 against 34 to
148 in six traffic cases) and decays its phase error later (88 to 105 ms
against 65 to 84 ms to 10% of its peak). No word is played from an empty
queue after the first fill at either pair. The change therefore was not
made: there is no patch in ``eco/``, no ECO stage and no release 1.2, and
the reset values stay 16 and 10. The cause, that the integrator's step
``y >>> KI`` rounds every positive sample to 0 and every negative one to
-1, so the loop can only slow down at these settings, is a weakness of the
loop at its reset values that stays open beside this record.

Release 1.0: commit 8a2f088 (layouts of 002fe1c)
-------------------------------------------------

``make signoff`` was run once in a clean clone of ``8a2f088`` with an empty
build folder and an empty HOME. It took 48 minutes (``real 47m43.902s``):
both levels to GDS, the sign-off command whole on the partition and then on
the top, then the own checks with the hand-off views. The final DEFs of both
levels came out byte for byte those of the working checkout that
``signoff.rst`` and the README's table come from (MD5 ``c1355a4e7b62...``
and ``5806daf793e0...``; ``002fe1c``, ``197b562`` and ``8a2f088`` build the
same layouts).

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS desync_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check passed at both levels against ``signoff.csv`` (16 and 17
figures), and the top's levels check passed on the partition's run of the
same GDS in the same clone. The lock check found no locked copies beside
that clone and compared nothing; it passed in the working checkout's whole
run of the top on 002fe1c.

.. list-table:: Own checks in the clean clone
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``, ``check-reset``, ``check-loop-latency``, ``check-views``
     - pass (24 and 115 chains flushed)
   * - ``check-chip-rules``
     - pass at both levels: trunk 0 um off Metal4 and Metal5, reserved
       tracks, padding, TopMetal2 and TM2.bR 0
   * - ``check-ir``
     - pass: 0.152% / 0.131% (partition), 0.417% / 0.328% (top)
   * - ``check-flat-timing``
     - pass: slow setup +0.359 ns, fast hold +0.116 ns, every port budget
   * - ``check-clock``
     - pass: no clock pin over 0.3 ns at any corner or mode, skew 0.516 /
       0.394 / 0.315 ns, insertion 3.593 ns at the slow corner
   * - ``check-utilization``
     - fail: 65.81% in the partition (55 to 65), 30.66% at the top (57 to
       67)

``make signoff`` exits 2, on the utilization check alone. This run is
recorded as release 1.0: the sign-off command passes both levels whole with
their recorded figures, and every own check but utilization passes. The
utilization misses stay open in ``signoff/pending`` with their cause: the
outline frozen at RTL freeze sized the partition for its synthesized area
at 60%, and the fanout, capacitance and port buffers of placement bring it
to 65.8% (three placement trials missed, ``utilization.rst``); the top's
band is set by the grant map and the corridor, and holds about three times
the top's logic. Neither can change without a new outline. Also open at
release, and not judged by ``make signoff``: the top's global-route
overflow before detailed routing (19 tracks on edges with free tracks;
detailed routing ends with 0 violations) and three top mutants argued
equivalent (``signoff/pending``).

CI (``.ci/run``) was run on a clean clone of ``2baba19``, which records this
release and changes only documents and the CI script's install of pytest
after 8a2f088, with an empty HOME: ``ci: 9 passed, 0 failed`` in 25 minutes,
both final DEFs again byte for byte the same (MD5 ``c1355a4e7b62...`` and
``5806daf793e0...``).

Release candidate runs before 1.0
=================================

Commit cec74be (layouts of ff93f49)
-----------------------------------

``make signoff`` was run once in a clean clone of ``cec74be`` with an empty
build folder and an empty HOME. It took 43 minutes (``real 43m6s``): both
levels to GDS, the sign-off command whole on the partition and on the top,
then the own checks with the hand-off views. The final DEFs of both levels
came out byte for byte those of the working checkout that ``signoff.rst``
and the README's table come from (MD5 ``c1355a4e7b62...`` and
``d14fe45d4f27...``), as they did in the CI trial of ``07d40fd``
(``ci: 9 passed, 0 failed``).

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS desync_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check passed at both levels against ``signoff.csv``; the lock
check has no locked copies beside a clone, and passed in the working
checkout's runs.

.. list-table:: Own checks in the clean clone
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``, ``check-reset``, ``check-loop-latency``, ``check-views``
     - pass
   * - ``check-chip-rules``
     - pass at both levels: trunk 0 um off Metal4 and Metal5, reserved
       tracks, padding, TopMetal2 and TM2.bR 0
   * - ``check-ir``
     - pass: 0.152% / 0.131% (partition), 0.321% / 0.244% (top)
   * - ``check-flat-timing``
     - pass
   * - ``check-clock``
     - fail: skew 0.524 ns and insertion within their targets, but 4 clock
       pins over 0.3 ns at the slow corner and 1 at the typical (worst
       0.374 ns at ``clkbuf_2_0__f_aclk_trunk_tap_x/A``)
   * - ``check-utilization``
     - fail: 65.81% in the partition (55 to 65), 30.67% at the top (57 to 67)

``make signoff`` therefore exits 2, and release 1.0 is not declared. Both
misses are in ``signoff/pending``.

Commit fa4e9f8 (layouts of 35371c6)
-----------------------------------

``make signoff`` was run once in a clean clone of commit ``fa4e9f8``, with
an empty build folder: both levels to GDS, the sign-off command whole on
the partition and then on the top, then the project's own checks with the
hand-off views. The clone rebuilt the final DEFs of both levels byte for
byte equal to those of 35371c6, which the README's figures come from.
Release 1.0 is not declared from it, because the project's own checks still
fail on the trunk rule and on utilization.

Sign-off
--------

::

   SIGNOFF PASS desync_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS desync_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check passed at both levels (16 and 17 figures within 2% of
``signoff.csv``), and the top's levels check passed on the partition's run
of the same GDS. The lock check had nothing to compare in the clone, which
has no locked copies beside it. It passed in the whole runs of
``signoff.rst``, taken in the working checkout.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - pass, 24 chains in the partition, 115 at the top
   * - ``check-chip-rules``
     - fail: clock trunk off Metal4 and Metal5 781.13 um in the partition
       and 24.19 um at the top; reserved tracks, padding, TopMetal2 and
       TM2.bR 0
   * - ``check-ir``
     - pass, VDD/VSS 0.064/0.062% partition, 0.120/0.129% top,
       0.184/0.191% together
   * - ``check-clock``
     - pass, skew 0.438 ns and insertion 3.000 ns at the slow corner
   * - ``check-reset``, ``check-loop-latency``
     - pass, loop latency 11 cycles
   * - ``check-utilization``
     - fail: 65.80% in the partition against 55 to 65%, 30.67% at the top
       against 57 to 67%
   * - ``check-flat-timing``
     - pass, setup +0.158 ns (slow), hold +0.155 ns (fast)
   * - ``check-views``
     - pass at both levels

Every miss is listed in ``signoff/pending``.
