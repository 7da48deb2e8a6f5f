Top south band
==============

The south band had been 331.8 um high because the west ports were stacked
above the flat SRAMs, which put the outline at 7.064 mm2. The ports now
stand in a 48 um column between the west edge and the SRAMs, beside the
grant map, and the band is derived from the SRAM height, its halo and a
corridor for the 327 signal pins of ``u_part0``, whose south edge lies over
the grant map. At 3.5 horizontal tracks per um (Metal3 and Metal5 after the
adjustments and the reservation) the corridor is 93 um, so the band is
298.2 um. The partition is derived again at the aspect ratio.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports above the SRAMs
     - Port column, derived band
   * - Die (um)
     - 3366.72 x 2098.32
     - 3326.40 x 2079.84
   * - Area (mm2), aspect
     - 7.064, 1.604
     - 6.918, 1.599
   * - Partition (um)
     - 816.48 x 1746.36
     - 806.40 x 1761.48
   * - Overflow (tracks)
     - 8,558
     - 10,584
   * - Gcell edges short of tracks
     - 1,195
     - 1,560

In the same run the SRAM grid's Metal5 straps went from an 8.4 um to a
25.2 um pitch, and the top's Metal5 adjustment from 0.3 to 0.15, because
its reserved tracks are blockages that the router already counts.

Congestion
----------

The first congestion report put every crowded gcell in the strip between
the grant map and ``u_part0`` (x 390 to 1270 um), horizontal, with
``u_part0``'s scan, ``in_*``, ``cfg_*`` and ``out_*`` nets, the
``xgem_data`` and ``bmap_data`` ports, the grant map's data and the clock
roots among the sources. The router counted 555 nets that must cross the edge
of the area from (0.0, 187.2) to (777.6, 338.4) um against 387 tracks across
it.

After the change the hot spot moved to the east end of the flow table: the
tightest area, (1224.0, 86.4) to (1252.8, 115.2) um, was at 208% of what
detailed routing can fill, 3.1% of the die was above 100%, and 1009 nets
had to cross the edge of the area from (640.8, 115.2) to (1252.8, 302.4) um
against 875 tracks. The router's log lines are in ``tools/log_excerpts.rst``.

The wires still run east and west over the two SRAMs, which together cover
1.2 mm of the band's west end below the pins of ``u_part0`` and ``u_part1``.
Global placement also added 7.7% of area in timing buffers (2,280
``rebuffer`` cells), many of them on these nets.

Not done
--------

Global route still overflows, so no detailed route or GDS was tried. Setup
after the clock tree is +0.049 ns and hold +0.101 ns, placement was -0.546 ns.
The run was made in a copy of the checkout, and ``make flow``,
``make check-floorplan`` and ``make early`` were not run again in the main
build, whose partition must be rebuilt at the new size. The next step is to
move the flow table and the grant map apart, so that neither lies under the
pins of a partition, or to give the band the height the crossing asks for.
