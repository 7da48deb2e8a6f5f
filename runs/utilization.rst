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

Top
---

The top's band is set by the grant map's height and the corridor over it
for u_part0's pins, and its width by the four partitions, so the band holds
three times the top's logic. The outline is frozen at RTL freeze; nothing
short of a new outline brings the top to 62%.
