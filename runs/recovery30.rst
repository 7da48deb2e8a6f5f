Release 3.0: cells and power recovered
======================================

Release 3.0 re-implements release 2.1's RTL at both levels with the flow's
cells and power recovered at their causes. This record starts with the
breakdown of release 2.1 that the plan rests on, then the plan, then each
trial.

Breakdown of release 2.1
------------------------

All figures in this section were read from the release run of release 2.1
(``make signoff`` in a clean clone of 7d2fcb6). Nothing was rebuilt for
them.

Cells as placed
~~~~~~~~~~~~~~~

``scripts/cell_origin.py tables`` opens every saved database of a level in
turn (31 sessions) and writes each instance with its master, area and the
stage that first holds it; ``scripts/cell_origin.py report`` classifies
them by name and master and traces each hold cell on the final database to
the pins it serves. The count is the sign-off's ``placed_cells``: every
core cell with a signal pin, so fillers, decaps and SRAMs are left out.
Both levels add up to the recorded figures, with nothing unclassified::

    python3 scripts/cell_origin.py tables --build BUILD --out OUT --level desync_part_eco --level desync_top
    python3 scripts/cell_origin.py report --build BUILD --out OUT

.. list-table:: Cells as placed by origin, release 2.1
   :header-rows: 1

   * - Origin
     - Partition
     - Top
     - Block
   * - synthesized flops, clock gates, combinational
     - 5,906 / 284 / 14,757
     - 3,182 / 37 / 4,644
     - 26,806 / 1,173 / 63,672
   * - scan port buffers
     - 48
     - 36
     - 228
   * - clock tree (buffers, delay cells, trunk, clock repair)
     - 1,194
     - 776
     - 5,552
   * - electrical repair
     - 4,144
     - 3,007
     - 19,583
   * - setup repair
     - 886
     - 404
     - 3,948
   * - hold repair
     - 1,791
     - 3,135
     - 10,299
   * - the ECO's cells
     - 1,555
     - 0
     - 6,220
   * - spares / ties / antenna cells
     - 264 / 2,106 / 2
     - 189 / 853 / 1,545
     - 1,245 / 9,277 / 1,553
   * - total
     - 32,937
     - 17,808
     - 149,556

The partition's electrical repair is mostly the timing-driven placer's own
buffering (3,676 cells at global placement, against 1,311 synthesis
buffers that it removed first). The tie cells are what remains of 7,188
after the placement repair merged them, and 1,316 of them each drive one
unused SRAM pin (run record Utilization at placement).

.. list-table:: Hold cells by the stage that added them and the path they serve, release 2.1
   :header-rows: 1

   * - Level, stage
     - Scan hop
     - Boundary
     - SRAM
     - Functional
     - Total
   * - partition, clock tree
     - 41
     - 132
     - 711
     - 6
     - 890
   * - partition, global route
     - 4
     - 3
     - 24
     - 0
     - 31
   * - partition, routed repair
     - 451
     - 26
     - 225
     - 138
     - 840
   * - partition, ECO repair
     - 10
     - 15
     - 4
     - 1
     - 30
   * - top, clock tree
     - 106
     - 22
     - 151
     - 176
     - 455
   * - top, global route
     - 46
     - 46
     - 16
     - 90
     - 198
   * - top, routed repair
     - 1,473
     - 364
     - 78
     - 567
     - 2,482

A hold cell is traced forward through buffers to the pins it feeds and back
to its real driver, and counted as boundary (a port or a partition pin),
SRAM, scan hop (a flop's Q into a scan input) or functional, in that order.
In the partition the SRAM cells sit on flop-to-SRAM address and data
paths: the SRAMs' library hold time is 0.32 to 0.40 ns at the fast corner,
so with the SRAM clocked with its registers each input needs about one
delay cell. At the top, the routed repair's margin of 0.15 ns pads 1,473
scan hops.

Power by group
~~~~~~~~~~~~~~

``scripts/power_groups.tcl`` reads the sign-off's DEF and typical
parasitics and groups each instance as OpenSTA's ``report_power`` does
(macros, cells whose every output is a clock, other sequential cells, the
rest). Applied to the sign-off's own per-instance table it gives the
sign-off's figures exactly, 43.135 mW and 189.781 mW, at the typical
corner with the sign-off's activity. The clock pins of registers count in
the register group.

.. list-table:: Workload power by group, release 2.1 (mW, sign-off activity)
   :header-rows: 1

   * - Group
     - Partition
     - Top, own cells
   * - clock buffers and inverters
     - 6.460
     - 8.078
   * - clock gates
     - 0.638
     - 0.080
   * - registers
     - 13.903
     - 7.806
   * - SRAMs
     - 20.717
     - 0.512
   * - combinational logic
     - 0.720
     - 0.369
   * - hold, repair and port cells
     - 0.697
     - 0.396
   * - total
     - 43.135
     - 17.241 (189.781 with the partitions)

Half of the partition is its SRAMs, so the 3% target (1.3 mW) is 6% of the
standard cells' 22.4 mW. Hold and repair cells carry 0.7 mW; the clock
network and the registers' clock pins carry most of the rest.

The workload's VCD, read over the sustained window that its log gives,
gives 40.0 and 176.5 mW: the sign-off averages its whole run, in which the
registers toggle more. Read whole, the VCD ends in 29.6 us of unknown
values, and the data nets lose about a quarter of their activity; the IR
check reads it whole (weakness, below).

Hold estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_estimate.tcl`` times the clock-tree and global-route
databases as the flow does (both corners, ``flow/rc_model.tcl``, placement
or global-route parasitics) and the sign-off's layout with its fast-corner
parasitics; ``scripts/hold_estimate.py`` pairs the endpoints under 0.3 ns in
either. Error is estimate minus sign-off, positive when the estimate was
optimistic.

.. list-table:: Fast-corner hold, estimate minus sign-off (ns)
   :header-rows: 1

   * - Level, stage
     - Endpoints
     - Median
     - 10% / 90%
     - Worst optimism near the margin
   * - partition, clock tree
     - 7,732
     - +0.003
     - -0.013 / +0.019
     - +0.074
   * - partition, global route
     - 7,821
     - +0.006
     - -0.016 / +0.018
     - +0.046
   * - top, clock tree
     - 3,528
     - -0.001
     - -0.092 / +0.012
     - +0.016
   * - top, global route
     - 3,629
     - +0.002
     - -0.112 / +0.017
     - +0.015

The endpoints counted are those with no hold cell added after the stage.
The top's estimates are pessimistic where the capture clock arrives later
at sign-off than estimated, and on partition pins, whose views changed
from release 2.0 to 2.1 after the stage. The margin that keeps +0.05 ns at
sign-off is 0.05 ns plus the worst optimism of the endpoints that the
repair left near the margin: 0.10 ns in the partition (as now) and 0.065 ns
at the top. The routed repair, whose margins are 0.08 and 0.15 ns, adds
most of the top's hold cells.

Plan
----

Each item with its cause and the expected figure, judged at the clock
tree and global route before any detailed route.

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Expected
   * - SRAMs clocked ahead of their registers
     - about one delay cell on each SRAM address and data input, for the
       SRAMs' 0.32 to 0.40 ns hold time
     - 400 to 900 cells a partition, and the SRAMs' input slews; the
       partition's insertion rises by the advance
   * - hold margin per level
     - 0.1 ns at both levels on the estimates, 0.15 ns at the top on routed
       wires
     - the top's scan hops: several hundred cells
   * - the tree balanced for the skew that hold repair pays for
     - gated branches reach registers up to 0.7 ns before the last one
     - hold cells and clock buffers
   * - sizing recovery on paths with slack
     - setup slack of +0.45 ns in the partition
     - power of the combinational cells and flops
   * - spare cells at about 1% of each level's new count
     - the spare grid sized at release 2.0's counts
     - a few cells at the top

Trials
------

Each trial rebuilt the levels from synthesis or from the stage it changed,
in a build folder of its own (not committed), with the flow of this tree.
Cells are as placed on the final DEF, hold cells are those named ``hold``,
and the flow's slack is the routed repair's last report. Power and sign-off
slack come from ``signoff run --only power,slack`` on the trial's layout.
The baseline is release 2.1's RTL through the flow as release 2.1 left it.

.. list-table:: Partition trials
   :header-rows: 1

   * - Trial
     - Cells
     - Hold cells
     - Clock cells
     - Tree latency (slow, ns)
     - Flow setup / hold (ns)
     - Power (mW)
   * - baseline
     - 33,201
     - 1,927
     - 1,204
     - 1.233 to 1.703
     - +0.464 / +0.109
     - 43.138
   * - SRAMs clocked 0.35 ns ahead
     - 32,660
     - 1,484
     - 1,179
     - 1.565 to 2.002
     - +0.504 / +0.118
     -
   * - SRAMs clocked 0.2 ns ahead
     - 32,978
     - 1,679
     - 1,174
     - 1.609 to 1.887
     -
     -
   * - 0.35 ns ahead, synthesis at high effort
     - 32,578
     - 1,770
     - 1,180
     - 1.497 to 1.926
     - +0.401 / +0.112
     -
   * - power priced at placement
     - (to global route)
     -
     -
     - 1.146 to 1.603, clock wire 151.6 mm against 172.5
     -
     -
   * - power priced, 0.35 ns ahead
     - 33,304
     - 2,079
     - 1,494
     - 1.514 to 1.904
     - +0.413 / +0.112
     -
   * - power priced, 0.2 ns ahead (chosen)
     - 32,622
     - 1,373
     - 1,125
     - 1.443 to 1.747, clock wire 145.5 mm
     - +0.378 / +0.123
     - 42.555 (sign-off slack +0.382 / +0.119)
   * - chosen, with 0.05 ns hold margin on estimates
     - 32,948
     - 1,695
     - 1,125
     - as chosen
     - +0.385 / +0.114
     -
   * - chosen, registers into the SRAMs clocked 0.3 or 0.5 ns late in place of the advance
     - (to global route)
     - 939 and 878 added by global route
     -
     - skew 0.583 and 0.754 ns
     -
     -
   * - chosen, placement price 2
     - 33,193
     - 1,516
     - 1,134
     - 1.423 to 1.729
     - +0.363 / +0.115
     -
   * - chosen, power priced in the tree and global route too
     - 32,633
     - 1,373
     - 1,125
     - as chosen
     - +0.387 / +0.118
     -
   * - chosen, routed setup margin 0.3 ns
     - 32,622
     - 1,373
     - 1,125
     - as chosen
     - as chosen
     -
   * - chosen, tree of inverters only
     - 33,128
     - 1,738
     - 1,196
     - 1.371 to 1.650
     - +0.356 / +0.117
     - 42.150 (sign-off slack +0.339 / +0.109)

The SRAMs' hold cells stay near 1,000 in every trial. They sit on the
write-data inputs (979 of 1,038 on ``A_DIN``), whose registers hang behind
the write-data clock gates; the tree leaves gated branches early, and
neither an advance of the SRAMs' clocks nor a later clock on those
registers moved them without delaying the whole tree or spreading its
skew.

.. list-table:: Top trials, on the chosen partition unless stated
   :header-rows: 1

   * - Trial
     - Cells
     - Hold cells
     - Flat setup / hold (ns)
   * - baseline (baseline partition)
     - 17,408
     - 2,950
     -
   * - margins 0.065 ns on estimates, 0.10 ns routed (baseline partition)
     - 16,757
     - 2,253
     -
   * - margins, power priced, SRAMs 0.2 ns ahead
     - 16,710
     - 2,177
     -
   * - the same, routed margin 0.08 ns (chosen)
     - 16,566
     - 2,042
     - +0.242 / +0.106 (top's sign-off slack +0.251 / +0.104)
   * - chosen without the power price
     - 16,884
     - 2,398
     - +0.311 / +0.105
   * - chosen without the SRAM advance, tree of inverters only
     - 16,501
     - 2,046
     - +0.303 / +0.104
   * - chosen without the SRAM advance
     - 16,291
     - 1,933
     - +0.144 / +0.062

Without the advance at the top, the grant map's capture registers came out
level with its clock at the slow corner in one build (capture at 2.948 ns
early against 3.087 ns late, 0.236 ns of the common path given back), and
its read, which leaves 0.34 ns, set the flat slack at +0.144 ns. The
advance gives that read 0.2 ns by the tree itself, so the top keeps it.

The top's spare grid then had to follow its new count. With 189 spare
cells of release 2.0's 180 um grid it came to 1.27% of its standard cells,
over the 1.25% of ``make check-spares`` (design review, finding 39), and
every square pitch up to 190 um keeps 27 clusters in the 306 um band. A
grid of 240 by 190 um places 22 clusters (154 spares, 1.01%). Each of
these three top layouts drew the top's tree and routes anew:

.. list-table:: Top layouts with the chosen settings, by spare grid
   :header-rows: 1

   * - Spare grid
     - Cells
     - Spares (share)
     - Flat setup / hold (ns)
     - Skew / insertion, slow (ns)
     - Overflow (tracks)
   * - 180 um square
     - 16,570
     - 189 (1.26%, counted from the DEF)
     - +0.242 / +0.106
     - 0.463 / 3.570
     - 23
   * - 190 um square
     - 16,374
     - 189 (1.27%)
     - +0.197 / +0.112
     - 0.459 / 3.436
     - 41
   * - 240 by 190 um (release 3.0)
     - 16,830
     - 154 (1.01%)
     - +0.218 / +0.105
     - 0.511 / 3.381
     - 27
   * - 240 by 190 um with the top's SRAMs 0.3 ns ahead
     - 16,766
     - 154
     - flow -0.036 at the routed repair
     - 0.584 / 3.489
     - 44

Release 3.0 takes the last: it is the only one whose spares pass, and its
timing targets are met but the skew, 11 ps over 0.50 ns.

Release 3.0 against release 2.1
------------------------------

Release 3.0 is the flow of commit 33640a1: placement that prices the
workload's power at both levels, the SRAMs clocked 0.2 ns ahead at both
levels, hold margins of 0.1 ns (partition) and 0.065 ns (top) on the
estimates and 0.08 ns on routed wires, and the top's spare grid of 240 by
190 um. Its layouts were built and signed off in the working build; the
release run from a clean clone is still to come.

.. list-table:: Cells as placed by origin (``scripts/cell_origin.py``)
   :header-rows: 1

   * - Origin
     - Partition, 2.1
     - Partition, 3.0
     - Top, 2.1
     - Top, 3.0
   * - synthesized (flops, clock gates, combinational)
     - 20,947
     - 22,661
     - 7,863
     - 7,869
   * - scan port buffers
     - 48
     - 48
     - 36
     - 38
   * - clock tree
     - 1,194
     - 1,189
     - 776
     - 788
   * - electrical repair, with the routed repair's port buffers
     - 4,144
     - 4,570
     - 3,007
     - 2,839
   * - setup repair
     - 886
     - 409
     - 404
     - 471
   * - hold repair
     - 1,791
     - 1,373
     - 3,135
     - 2,317
   * - the ECO's cells
     - 1,555
     - 0
     - 0
     - 0
   * - spares, ties, antenna cells
     - 2,372
     - 2,372
     - 2,587
     - 2,508
   * - total
     - 32,937
     - 32,622
     - 17,808
     - 16,830

In the block, 149,556 cells become 147,318. Hold cells fall by 2,490
(10,299 to 7,809): the scan hops at the top (1,625 to 947) and in the
partition (506 to 152) and the partition's port paths (176 to 166) by the
margins and the power-priced placement, while the SRAMs' 1,038 remain.
Resynthesis of release 2.1's RTL costs 1,714 synthesized cells a partition
against the ECO's 1,555, which it replaces.

.. list-table:: Workload power by group at sign-off (mW, typical corner, sign-off's activity)
   :header-rows: 1

   * - Group
     - Partition, 2.1
     - Partition, 3.0
     - Top's own cells, 2.1
     - Top's own cells, 3.0
   * - clock buffers and inverters
     - 6.460
     - 6.140
     - 8.078
     - 8.129
   * - clock gates
     - 0.638
     - 0.637
     - 0.080
     - 0.080
   * - registers
     - 13.903
     - 13.864
     - 7.806
     - 7.831
   * - SRAMs
     - 20.717
     - 20.717
     - 0.512
     - 0.512
   * - combinational and repair cells
     - 1.417
     - 1.195
     - 0.765
     - 0.696
   * - total
     - 43.135
     - 42.555
     - 17.241
     - 17.247

The partition's cut of 0.58 mW (1.35%) is the clock network's 0.32 mW and
the repair cells' 0.22 mW; the top's own cells stay where they were, so
the top's figure moves by four times the partition's.

Sign-off in the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/desync_part.toml --record`` on the partition of
33640a1 (its DEF has the MD5 sum 674a34bc)::

    SIGNOFF PASS desync_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=42.555 period_ns=7.692 setup_slack_ns=0.38232 hold_slack_ns=0.11889

Mutants 100% at both bars, coverage at its bar, IR drop 0.027%.
``signoff run signoff/desync_top.toml --record`` on the top then took 98
minutes beside the session's other runs::

    ERROR lvs          12 of 13 items passed, 810 s
            error inside/desync_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    ERROR drc          2 of 3 items passed, 5859 s
            error run: klayout exited with -9: no output
    FAIL  levels       0 of 1 items passed, 0 s
            fail desync_part: no run of its own has judged this GDS
    SIGNOFF FAIL desync_top (not signed off): 27 passed; failed: drc, lvs, levels

The DRC process was killed by the kernel for memory (``dmesg``: out of
memory, 17 GB resident) while the own checks' strict antenna deck and a CI
trial ran beside it. The partition's GDS had been written again by the
flow after the partition's run, when the top's spare grid changed; its DEF
is the same, but the GDS is a new file, so the levels check and the LVS of
the top found no run that judged it. The top's mutants left release 2.1's
survivors 1, 25, 91 and 94, and its other 27 checks passed, among them
slack (+0.219 / +0.104 ns), power, routing, antenna, IR and the bench. Its
power figure, 17.247 mW, leaves out the partitions because of the levels
check, so its figures were not recorded. The release run from a clean
clone makes the partition's run and the top's in order.

The partition's whole run was then made again on its current GDS
(``SIGNOFF PASS desync_part: 30 passed``, the record check's 16 figures
within 2%), and the top's three checks on their own::

    PASS  lvs          12 of 12 items passed, 453 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  levels       1 of 1 items passed, 0 s

So every check of the top has passed on the layouts of 33640a1, in two
runs rather than one, and the top's SIGNOFF PASS waits for the release run.

``make -k own-checks`` on the same build passed every check but
utilization (69.35% and 30.91% at placement, listed).

Weaknesses found
----------------

- Before this release the stages after the floorplan did not hash the
  level's settings, so a changed setting left those stages as they were;
  placement, the tree and global routing now hash them.
- A top layout moves with small changes elsewhere: over the top trials of
  release 3.0 overflow ranged from 10 to 87 tracks and skew from 0.459 to
  0.584 ns on the same floorplan.
- The SRAMs' write-data hold cells, about 1,000 a partition, resisted
  every attempt made by the layout.
- A rebuild writes a new GDS for an unchanged DEF, so a top's run needs the
  partition's run on that same file.
- The IR check read the workload's VCD whole, including the 29.6 us of
  unknown values at its end, so its activity was low by about a quarter
  on data nets. It now reads the window that the run's log states.
