Partition route trial
=====================

The placed partition was routed once, without a clock tree, to try the side
pin access of the turned SRAMs and their supply vias under the reserved
Metal5 tracks. Global and detailed routing take about 6 s.

First grid
----------

The first route closed its signal nets but the router's own check left
23,824 violations on the supplies after 5 rounds (its log line is in
``tools/log_excerpts.rst``)::

      22696 Metal Spacing   (VDD and VSS on Metal5)
        752 Cut Short       (VDD on Via4)
        376 Cut Spacing

Two faults of the grid script caused them. The script that moves the rail
stacks off the reserved tracks moved their vias but left the Metal5 patch
that the grid generator puts in each stack, so the patch sat on the reserved
track beside the moved landing. On the SRAM supply rows, which run 2.81 um
tall across a turned column, the script placed the grid's own via, sized for
the whole row, at every free band, so the copies overlapped each other and
crossed the reserved tracks.

Fix
---

Patches are now moved with their stack, and the SRAM rows get the smallest
Metal4 to Metal5 and Metal5 to TopMetal1 vias that the grid uses, one pair in
each free band inside the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - Grid fixed
   * - Router violations
     - 23,824
     - 0
   * - Tracks over adjusted capacity
     - 4,807
     - 3,182 (all gcells with free tracks)
   * - Antenna violations after global route
     - 33
     - 29 (jumpers inserted)
   * - Supply shapes in reserved tracks
     -
     - 0
   * - Signal shapes in reserved tracks
     -
     - 0

``partition_route_pins.png`` shows the east edge of P0 near the partition's
south end: the SRAM's Metal2 side pins are reached by Metal3 wires, and the
Metal5 landings of the grid lie between the reserved tracks. Pin access from
the side and the supply of the turned SRAMs work.

Not checked
-----------

The clock net was routed as a signal, with a ring left on ``clk``. Neither
KLayout's DRC nor LVS was run on this database, and no parasitics were
extracted.
