Top overflow
============

The top's global route had left 995 tracks of overflow in the corridor over
the grant map, which carries the pins of ``u_part0`` east to the
distributor, the merge and the register file. This record gives the cause,
the fix and the routed result. Every idea was judged at global route on the
frozen outline (die 3326.40 x 2088.66 um, band 310.80 um), and the layouts
were built by ``make flow`` at 4 threads unless a run says otherwise.

Congestion
----------

The frozen layout (commit ``83ed2a7``, built at 8 threads) ended its global
route with 995 tracks of overflow on 741 gcell edges, 147 of them short of
tracks, and its tightest area, (676.8, 302.4) to (705.6, 331.2) um, at 119%
of what detailed routing can fill (the router's log lines are in
``tools/log_excerpts.rst``).

Every overflowing edge but the west channel's was horizontal, between x 530
and 830 um and in every gcell row of the corridor (y 194 to 310 um). A
typical line of the congestion report::

   violation type: Horizontal congestion
     srcs: ... net:u_distributor.g_part\[0\].data\[22\] ... net:u_grant_tracker.u_sram.rdata\[12\]
     comment: capacity:17 usage:28 congestion:11
     bbox = (806.4000, 201.6000) - (813.6000, 208.8000)

The route guides cross the cut at x = 780 um with about 410 nets, 250 on
Metal3 and 170 on Metal5: the ``in_*``, ``cfg_*``, ``mon_*`` and ``out_*``
pins of ``u_part0`` and the grant map's data. Summed over the corridor's
gcell rows, the router gave that cut about 280 tracks.

Cause
-----

Two things took the corridor's capacity, neither of them the nets:

* The corridor's region adjustment of 0.0 never lifted the layer
  adjustments. The router's region adjustment can only cut capacity
  further, so Metal3 and Metal5 kept their cuts of 20% and 15% for pin
  access in a corridor that holds few cells.
* The core grid puts a via stack from each Metal1 rail to each TopMetal1
  strap, and the straps alternate between VDD and VSS every 5.04 um. Each
  stack lands on Metal2 to Metal5, so a row of landings stood every 5.04 um
  along every rail of the corridor.

The west channel, 20.16 um between the west edge and the grant map, also
overflowed vertically. It carries the clock and reset trunks from the
southwest corner, the ``ref_clk`` tree and the scan ports of ``u_part0``,
and the router also sent some of ``u_part0``'s nets down it to run east on
Metal5 over the grant map.

The pin order and the distributor were kept. Every pin of ``u_part0`` lies
west of the grant map's east end, so all of its nets cross the corridor's
east end, where the overflow was, whatever their order along the edge. A
distributor slice loads 161 bits of the shared ingress bus and drives 160
partition inputs, so placing it under the partition moves the same number
of wires through the corridor.

Fix
---

* The top sets the Metal3 and Metal5 adjustments to 0 (``flow/route_layers.tcl``).
  Its logic fills about a third of the band's rows.
* In the corridor only one TopMetal1 strap pair in four keeps its rail
  stacks, with their vias and metal pads (``flow/partition_straps.tcl``).
  The rails there are still fed every 40.32 um, and the grid check passes.
* The channel west of the grant map is 30.24 um (``flow/desync_top.cfg.tcl``),
  which moves the grant map 10.08 um east. Its halo still ends inside
  ``u_part0``'s width.
* Wires over 800 um at the top are buffered before global route
  (``flow/hooks/global_route_pre.tcl``). Without this, one rebuild left an
  inverter driving a 2.4 mm net, whose slew of 4.5 ns failed the sign-off's
  electrical check.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (``83ed2a7``, 8 threads)
     - Fixed (``a1d85b8``)
   * - Overflow, last global route round
     - 995 tracks, 741 edges, 147 short of tracks
     - 13 tracks, 13 edges, 10 short of tracks
   * - Overflow by layer at the end of the first route (Metal2, Metal3, Metal4, Metal5)
     - 84, 1472, 61, 675
     - 17, 0, 12, 0
   * - Edges with more wires than free tracks after the repairs
     - 4
     - 6
   * - Detailed route violations
     - 0
     - 0
   * - Wire length after detailed route (um)
     - 1,884,207
     - 1,862,084
   * - Setup and hold slack at sign-off (ns)
     - +0.373, +0.036
     - +0.100, +0.049
   * - Global route and detailed route run time (s)
     - 18, 21
     - 7, 22

The fixed figures are from the build of ``a1d85b8``. Its sign-off run
(``build/so-top-route``, checks routing, slack, electrical and grid) passed
all four, with a wire length of 1.8669e+06 um. The frozen sign-off figures
are those of the whole run in ``signoff.rst``.

.. list-table:: Steps
   :header-rows: 1

   * - Commit
     - Change
     - Overflow (tracks)
     - Edges with more wires than free tracks after the repairs
   * - ``d36e20c``
     - no cut on Metal3 and Metal5, corridor stacks at one pair in four
     - 74
     - 7
   * - ``02c2322``
     - west channel 30.24 um
     - 7
     - 7
   * - ``850a4b3``
     - the stacks' pads removed too (the final grid check had failed on
       1218 floating pads of VDD)
     - 15
     - 0
   * - ``a1d85b8``
     - long wires buffered
     - 13
     - 6

Attempts that failed
--------------------

These ran the global route alone on the frozen clock-tree database, without
timing, except where a commit is named. The frozen database gave 995
tracks in the flow and 1193 in such a run, and the last two rounds of one
run differed by 135, so a change of less than about a fifth is not seen at
this level.

* TopMetal1 over the grant map, with three strap pairs in four taken out,
  or all of them: the router's TopMetal1 capacity stayed at 528 tracks
  (907 before its adjustment) for the whole die, and overflow was 1058 and
  1193. The straps there stand 5.04 um apart, so no TopMetal1 wire fits
  between them, but freeing them did not give the router any tracks either,
  and the cause was not found. TopMetal1 also runs north and south, so it
  could only bring wires down to the Metal5 over the grant map.
* Every rail stack in the corridor taken out: 412 tracks on the frozen
  placement, but 1391 on the next one, where the same run without the
  change gave 1400, so the first figure was noise.
* The cut kept on the band east of ``u_part0`` as a region adjustment, with
  no cut in the corridor: 706 and 767 tracks, because the gcell edges that
  cross the region's border lost most of their capacity (about 90 tracks
  over the corridor's rows, against 280).
* One strap pair in eight keeping its stacks: 13 tracks, then 9 with 100
  congestion rounds in place of 30, no better than one in four within the
  noise.
* The grant map on the 7.2 um gcell grid (channel 31.20 um): 15 tracks.
* No Metal5 capacity over the grant map below its top gcell row, so that no
  wire drops into it: 53 tracks, and 25 edges with more wires than free
  tracks after the repairs.

* Each SRAM raised by 2.1 um steps until its north edge, where its pins
  lie, falls in the lowest 30% of a 7.2 um routing tile row (grant map at
  y = 10.5 um, north edge 201.84; flow table at 12.6 um, 131.38), on the
  build of 3a18450. In that build the edges over capacity lay in the pin
  rows' tiles, whose vertical capacity was 2 to 16 tracks where most of the
  tile lay over the SRAM. With the SRAMs raised, 34 edges exceeded the
  adjusted capacity by 34 tracks, most of them now in the west channel
  beside the grant map (x 0 to 28.8 um, y 144 to 202 um); not taken.

* No vertical capacity below the top tile row in a tile column that an
  SRAM's edge cuts with less than half of it beside the SRAM (the grant
  map's east edge at x 813.6 to 820.8 um and both edges of the flow table),
  on the build of a6ad7e1: the same 3 edges over by 3 tracks, two of them
  the grant map's east sliver at its pin row, where the region ends; not
  taken.

In the build of a6ad7e1 the global route before detailed routing ends with
3 gcell edges over the adjusted capacity by 3 tracks, all with free tracks:
the west channel beside the grant map (capacity 16, usage 17) and the grant map's east sliver at its pin row (2 and 4 tracks, usage
one more). In the build of 2167275 it ends with 6 tracks over on 6 edges,
and in the as-built layouts of ff93f49, whose top clock changed since, with
9 tracks over on 7 edges, one of them with more wires than free tracks,
at the grant map's north-east corner and pin row. Detailed
routing ends with 0 violations in each.

In the layouts of 002fe1c, where the aclk reset synchronizer's two
registers moved into a region over the AXI4-Lite ports, the global route
ends with 19 tracks over the adjusted capacity on 17 gcell edges, all with
free tracks; the tightest area is (792.0, 302.4) to (820.8,
331.2) um, the grant map's north-east corner under u_part0's pin row, at
122% of what detailed routing can fill. The congestion report's edges lie
there and along the corridor west of it (x 720 to 806 um, y 209 to
302 um), in the wires of ``u_core_regs`` and ``u_distributor`` to u_part0.
Detailed routing ends with 0 violations.

With the estimates and extraction on sign-off's RC model (3a18450) the top's
global route ends with 15 gcell edges over the adjusted capacity by 9
tracks in all, 6 of them over the free tracks, at the grant
map's north-east corner, its pin row and the flow table's east edge
(``congestion_post_recover_power.rpt``). The figure moves between builds
with no change at the top: the trial of 63b849c gave 3 tracks on 3 edges,
all with free tracks.

Not met
-------

The overflow is not zero. What remains are single tracks at the grant
map's edges: wires that drop through the zero-capacity edges into the
SRAM's top gcell row to run on the free Metal5 over it, and the strip along
its east edge. Every such edge has free tracks, and detailed
routing ends with 0 violations. Setup slack at sign-off fell from +0.373 to
+0.100 ns, and the paths that lost it were not traced. The partition was not
changed, so its sign-off was not run again.
