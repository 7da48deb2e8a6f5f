Top placement
=============

The top was placed with the four partitions as blocks timed by their placed
views, in a row along the north edge with 26.4 um channels, on an outline of
3279.84 by 2440.62 um (8.005 mm2). The south band is 340.2 um high.
Floorplan and placement take about 8 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -0.053 ns
   * - Total negative slack
     - -0.296 ns
   * - Worst hold slack, before repair
     - -0.695 ns
   * - Utilization of the band
     - 24.8%
   * - Scan flops
     - 3,130

Every failing path starts at ``egr_ready``, whose 4.2 ns budget leaves about
3.1 ns for the input buffer and ten levels of logic into the egress merge's
fill counters. One of them::

    4.204 ^ egr_ready (in)
    4.888 ^ input4699/X (sg13g2_buf_1)
    ...
    7.128 ^ u_egress_merge.fill[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.040   slack (VIOLATED)

The same path read -0.306 ns and -0.125 ns in earlier placements with
earlier partition views and grids, so it moves by up to 0.25 ns with the
placement and is never safe.

The port's input buffer drives a long wire to the merge, which placement put
far from the east edge. The RTL should register ``egr_ready`` before the fill
arithmetic. That one pipeline stage is the only path of the top that needs
one now.

Padding in the global placer decided the placement settings. The legal
placement pads the dense masters by a site on each side, and the global
placer must pad as well, or it packs cells that legalization then spreads:

.. list-table::
   :header-rows: 1

   * - Global placer padding
     - Partition WNS (ns)
     - Top WNS (ns)
     - Top TNS (ns)
   * - none
     - +0.146
     - -0.389
     - -1.960
   * - one site each side
     - +0.222
     - -0.053
     - -0.296

The top's 512x64 read keeps 0.188 ns and the flow table's 256x32 read
1.077 ns. The ref_clk crossings and reset inputs keep their bound of one clk
period with over 6.9 ns to spare.

The outline is over the 7 mm2 cap (see ``partition_taps.rst``), and the band
is a quarter full because the top's RTL has 7,711 cells against the plan's
30,000.

Not checked
-----------

The band's TopMetal1 straps end at each partition's edge, where its supply
pins start, and ``check_power_grid`` finds both nets whole. No router or
KLayout DRC has seen that joint yet. The
``early`` sign-off run fails its sdc check only for ports without a
``[[timing.port]]`` entry (the scan ports in ``func``, every non-scan port in
``shift``, and the drivers of the clock and reset ports).
