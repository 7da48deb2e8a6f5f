Spare-cell grid
===============

The mix and pitch of the spare cells that release 1.1 adds (specification,
Spare cells) were derived by ``make spare-grid`` on the placed and routed
layouts of 002fe1c, with the partition's extraction from the own checks of
the same build. The reach of each gate comes from the slow Liberty's tables,
and the count from a 180 um grid laid over each level's logic area.

The slew limit that the sign-off applies to data nets is the Liberty's
2.507 ns, and at that limit the weakest spare (``o21ai_1``) still reaches
629 um, so the limit does not bound the pitch. The pitch was kept at 180 um
for the count. The wire figure was taken from the flow's estimates rather
than the technology LEF, because the LEF's figure is about half of what the
routed partition extracts. Lines of the output::

   wire LEF: 0.515 ohm/um, 0.0930 fF/um typical, 0.1042 fF/um slow
   wire platform: 2.535 ohm/um, 0.1828 fF/um typical, 0.2048 fF/um slow
   wire extracted: 0.1648 fF/um typical over 1917 routed partition nets longer than 200 um
   shortest reach, LEF wire, 2.5074 ns: sg13g2_o21ai_1 1333 um
   shortest reach, platform wire, 0.3 ns: sg13g2_o21ai_1 56 um
   shortest reach, platform wire, 2.5074 ns: sg13g2_o21ai_1 629 um
   desync_part: logic area 0.8600 mm2, 26.5 points by area (1.06%), 27 on the grid, cluster 12 cells and 2 ties, 324 spare cells against 29984 placed and routed (1.08%), 378 with the ties
   desync_part: farthest logic 250 um from a cluster, at (797, 910) um; sg13g2_o21ai_1 there, platform wire: slew 0.997 ns, delay 1.111 ns
   desync_top: logic area 0.7804 mm2 (below y 306.00 um), 24.1 points by area (0.98%), 29 on the grid, cluster 7 cells and 2 ties, 203 spare cells against 17199 placed and routed (1.18%), 261 with the ties
   desync_top: farthest logic 355 um from a cluster, at (7, 10) um; sg13g2_a21oi_1 there, platform wire: slew 1.205 ns, delay 1.320 ns

The top's grid was first laid over the whole free area that the utilization
check counts. A full row of points then fell in the 5.7 um strip along the
north edge, and 47 points gave 1.91% of the top's cells. No top cell stands
there or in the channels, so the grid now covers the band alone.

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Partition clusters, share
     - Top clusters, share
     - Result
   * - 180
     - 27, 1.08%
     - 29, 1.18%
     - passes
   * - 140
     - 44, 1.76%
     - 39, 1.59%
     - fails (``make check-selftest`` runs this case)

Not checked: no spare was placed, and no layout was timed with one, so the
delays are the Liberty's table figures with an Elmore estimate of the wire.
The extracted wire figure was measured on the partition only. The top's
share depends on the grid's phase, which puts 29 points where the area gives
24.1.
