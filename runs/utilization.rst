Utilization at placement
========================

``make check-utilization`` holds each level at placement to its floorplan
utilization within five points: standard-cell area over the core less the
macros and their 4.8 um halos. On the build of 3a18450 the partition reads
65.81% against 55 to 65 (0.5660 mm2 of cells in 0.8600 mm2, of which
0.3679 mm2 are scan flops), and the top 30.73% against 57 to 67.

Partition
---------

The partition's placement log (``build/desync_part/place.log``) gives where
the area comes from. The synthesized netlist, with scan flops, sized the
frozen outline at 0.5311 mm2 (``flow/outline.py``). Global placement in
timing-driven mode first removes 1,185 synthesis buffers and then keeps its
own repair, 39,966 um2 (+5.90%) of area in 3,934 ``rebuffer`` cells. The
repair after placement adds 321 buffers for 244 capacitance limits, most at the SRAMs' data outputs, and
268 port buffers. The tie cells are 1,182 high and 920 low.

Three trials each rebuilt the partition's placement alone from the same
floorplan (build folder of the trial, not committed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells at placement (mm2)
     - Utilization (%)
     - What happened
   * - 3a18450 as built
     - 0.5660
     - 65.81
     -
   * - tie cells shared by up to eight loads within 15 um, after global
       placement
     - 0.5673
     - 65.96
     - the repair after placement splits them again (1,050 tie cells
       added for too many pins or too much wire) and merges by its own rule
   * - timing-driven placement keeping none of its repairs
       (``GPL_KEEP_OVERFLOW = 0``)
     - 0.5625
     - 65.40
     - the repair after placement then inserts 3,231 buffers for 430
       fanout and 314 capacitance limits
   * - placement without timing weights (``GPL_TIMING_DRIVEN = 0``)
     - 0.5664
     - 65.86
     - the synthesis buffers stay and the repair adds 2,404

A fourth idea was probed on the placed database of the partition
(``build/desync_part/place.odb`` of 002fe1c, in a script of its own, not a
build): 1,316 of the 2,102 tie cells each drive one SRAM pin (``A_BM``,
``A_BIST_DIN``, ``A_BIST_BM``, unused ``A_DIN`` bits and the BIST controls),
9,550 um2 or 1.1 points, while the flops' ties already serve eight
``RESET_B`` pins each. Joining the SRAM pins of one polarity along each
SRAM's edge in fours removed 976 tie cells and in twos 650, and the
placement repair that every later stage runs gave each SRAM pin its own tie
again, adding 976 and 650 tie cells for too many pins or too much wire
(log lines in ``tools/log_excerpts.rst``), so that trial was not built.

None reached 65%, and none was taken into the build. The cells that the
limits need (fanout 8, the SRAM outputs' capacitance, a buffer at each
port) and the scan flops, which are 65% of the cell area, leave the
partition about five and a half points over the 60% that sized the outline
from the synthesized area.

At the measured cell area, 60% needs a partition core of 1.4717 mm2, which
at 1.6:1 gives a partition of 836.64 x 1814.40 um and a die of 7.396 mm2,
over the 7 mm2 cap. The largest partition under the cap is one row taller
than the frozen one and leaves 65.58%, so no outline within the cap brings
the partition under 65% without fewer cells.

Top
---

The grant map is the only SRAM under partition pins, and the corridor over
it must carry the wires of ``u_part0``'s pins, because TopMetal1 is the only
way down to the free Metal5 over the SRAM and the supply straps fill it. The
band is therefore the grant map, its halo and the corridor at its full
height, 310.80 um on the 2.1 um grid, which is the band the outline was
frozen with. The top's cells fill 35.07% of that band. The check reads
30.66% because it also counts the channels and the strip along the north
edge, where no top cell stands. Only a band without the corridor, which
could not be routed, would give 62.93%.

Bounds
------

The specification derives both bounds (Utilization bounds). ``make
floorplan-bounds`` on the placed layouts of 002fe1c printed::

   corridor 107.80 um (462 nets at 4.286 tracks/um), band rule 311.50 um, on the grid 310.80 um; without a corridor the band could not go below 205.80 um
   top at smallest band 310.80 um: band logic area 0.7804 mm2, utilization 35.07%; free area as the check counts it 0.8926 mm2, utilization 30.66%
   top at no corridor 205.80 um: band logic area 0.4350 mm2, utilization 62.93%; free area as the check counts it 0.5472 mm2, utilization 50.02%
   top at 62% needs 0.4415 mm2 of logic area; 0 top cells stand above the band
   partition at 60%: core 1.4717 mm2, outline 836.64 x 1814.40 um (core 1.4881 mm2), pitch 856.80, channel 20.16 um
   die 3447.36 x 2145.36 um, 7.396 mm2, aspect 1.607, +0.396 mm2 against the 7 mm2 cap
   largest partition under the cap: 806.40 x 1761.48 um (core 1.3915 mm2), die 3326.40 x 2092.44 um, 6.960 mm2, partition utilization 65.58%

Both misses stay listed in the pending list with these bounds. The bounds
were computed from the layouts, and no layout was built at the larger
partition or at another band.
