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

Weaknesses found
----------------

- The IR check reads the workload's VCD whole, including the 29.6 us of
  unknown values at its end, so its activity is low by about a quarter
  on data nets.
