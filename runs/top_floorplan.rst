Top floorplan and route
=======================

The top's global route had overflowed on every earlier floorplan because the
flat grant map and flow table filled 1.2 mm of the south band's west end
under the pins of ``u_part0`` and ``u_part1``. This record covers the
floorplans tried in one series of runs, each judged at global route, and
the one that routed. All runs are at TAPS 4 with both tap SRAMs placed
(26 SRAMs), on 8 threads.

Column at the west end
----------------------

The two SRAMs were turned and stacked in a 241 um column west of
``u_part0``, and the band was cut to 149.1 um of logic (outline 6.857
mm2). Global routing overflowed everywhere: 47,159 tracks on 29,495 gcell
edges, 16,039 of them short of tracks, and 764 nets had to cross the edge of
the area from (0.0, 0.0) to (799.2, 734.4) um against 473 tracks across it
(the router's log lines are in ``tools/log_excerpts.rst``).

The band's horizontal overflow was uniform along its length: about 440 nets
cross any cut of the band (the distributor's bus, each partition's
``in_*``, ``cfg_*``, ``mon_*`` and ``out_*``), against about 380 tracks in
149 um. The column's channel also overflowed vertically, because every SRAM
pin net ran down its 800 um length to the band. The column costs 0.5 mm2 for
0.2 mm2 of SRAM, the same as a band tall enough for the SRAMs, and gives no
horizontal tracks, so it was dropped.

Flat SRAMs, flow table between the partitions' pins
---------------------------------------------------

The grant map stays flat at the west end, under ``u_part0``'s pins, and the
flow table moves to the middle of the south edge, between the pins of
``u_part1`` and ``u_part2``, where it lies under no partition pin. The
partition's pins now keep 210 um from its west and east edges (they kept
200), which leaves 440 um between those neighbours for the flow table's
426 um with halos. The band's corridor over the grant map carries the wires
of ``u_part0``'s pins east.

.. list-table::
   :header-rows: 1

   * - Change
     - Band (um)
     - Outline (mm2)
     - Overflow (tracks)
     - Edges short
   * - Column at the west end
     - 149.1
     - 6.857
     - 47,159
     - 16,039
   * - Flat, flow table between the pins
     - 298.2
     - 6.918
     - 4,282
     - 861
   * - and ``u_part0``'s scan ports west of the corridor, ``bmap_*`` beside
       ``xgem_*``, no adjustment in the corridor
     - 298.2
     - 6.918
     - 2,064
     - 55
   * - and the corridor sized from the measured demand
     - 310.8
     - 6.960
     - 1,078
     - 142

The second run's congestion report put the overflow in the corridor, with
``u_part0``'s scan ports among the sources: they stood east of the grant
map, so their 48 wires crossed the corridor and also ran west along the
8 um strip under the SRAM. Those ports now stand on the west edge above the
grant map, and the bandwidth-map ports moved from the west edge to the
south edge beside the ingress ports. The corridor holds few cells, so the
global router takes its Metal3 and Metal5 without the pin-access
adjustment. Its height comes from the demand that the router reported (462
nets for the partition's 327 pins) over 4.29 tracks a micrometre, rounded to
the 2.1 um grid, which keeps the partition's width and the outline under the
cap.

Result
------

Global routing still leaves about 1,000 tracks of overflow at the corridor's
east end, about 0.4% of the die above 100% (995 tracks on 741 gcell edges in
the last run, with the scripted clock trunk); the tightest area, (777.6,
302.4) to (806.4, 331.2) um, was at 119% of what detailed routing can fill
(``tools/log_excerpts.rst``).

Detailed routing was started with this overflow, against the rule of
starting it only at none, and converged to 0 violations in every run since.
Antenna repair once left 8 shorts where the band's TopMetal1 straps stopped
against the partitions' edges beside their cores, where a partition has no
supply pin. Those straps now stop one spacing short.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3326.40 x 2088.66 um, 6.948 mm2, aspect 1.593 (at TAPS 4 with the oldest tap
       unstored; 2092.44 um and 6.960 mm2 before)
   * - Router violations after the repair on routed wires
     - 0 at both levels
   * - Placed cells without fill
     - 15,196 at the top, 29,180 a partition, 131,916 in all
   * - SRAMs placed
     - 2 at the top, 6 a partition, 26 in all

The timing of the routed levels is in the sign-off record (``signoff.rst``).
