Top route
=========

The top was run by the same flow on the outline from ``flow/outline.py``
(3366.72 by 2098.32 um, 7.064 mm2, over the 7 mm2 cap), with the routed
partition's views. Placement met setup (+0.217 ns, ideal clocks) and the
tree and repair left +0.403 ns and hold +0.100 ns, but global routing did not
converge, and no detailed route was tried.

Scan ports under the SRAMs
--------------------------

The first global route ended with 33,688 tracks of overflow and 7,019 gcell
edges short of tracks, up to 545% near (144.0, 14.4) um. The congestion
report named the scan ports in every crowded gcell along the south edge. The
flat SRAMs fill the south edge from 4.8 to about 1216 um and block Metal1 to
Metal4, and the 234 scan ports had been placed under them from 30 um, so
their wires had only the 8 um strip below the SRAMs. The scan ports now
start 20 um east of the SRAMs, still in the west half of the south edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Scan ports under the SRAMs
     - Scan ports east of them
   * - Overflow (tracks)
     - 33,688
     - 8,558
   * - Gcell edges short of tracks
     - 7,019
     - 1,195

What is left lies over the SRAMs (x 200 to 1200 um, y 100 to 300 um),
horizontal on Metal3 and Metal5, with clock and west-port nets among the
sources. Over the SRAMs only Metal5 runs across, and it loses one track in
five to the reservation besides the SRAM grid's Metal5 straps. Lowering the
placement density from 0.70 to 0.45 changed nothing, so the wires are not
there for want of room beside the logic. The congestion map and a picture
were not read before the session ended, and the cause is not found.

Not checked
-----------

Detailed routing, the final database, GDS and the sign-off slack check of
the top. The clock trunk from the southwest corner, its buffers placed by
script and the balance of ``aclk`` to ``clk`` are not built; the tree is the
tree builder's own (latency 0.66 to 1.94 ns, skew 1.29 ns across all sinks,
partitions' clock pins included).
