Partition area against the outline cap
======================================

The placed partition at TAPS 7 needed an outline of about 8.0 mm2 at 60%
utilization, over the 7 mm2 cap. Registers were most of its standard-cell
area: 7,223 of them at 63.5 um2 as scan flops, of which 1,024 were the
payload buffer's filler marks (16 per tributary).

The payload buffer now keeps every free queue slot at the filler value, so
a slot skipped for a sequence gap already plays as filler and needs no
mark. After reset both payload SRAMs are written with all ones, the pacer
writes each slot it has played back to all ones, and slots of an aborted
packet are cleared from an eight-entry queue. The ports behave as before,
except that initialization after reset takes about 520 cycles instead of
260.

Synthesis of the partition (logic cells without buffers and ties;
standard-cell area with every register as a 63.5 um2 scan flop):

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells before
     - Cells after
     - Registers after
     - Area before (um2)
     - Area after (um2)
     - Outline (mm2)
   * - 4
     - 22,116
     - 21,023
     - 5,809
     - 598,586
     - 531,848
     - 6.746
   * - 5
     - 23,675
     - 22,566
     - 6,003
     - 623,768
     - 557,425
     - 6.917
   * - 6
     - 25,167
     - 23,929
     - 6,147
     - 645,747
     - 579,532
     - 7.304
   * - 7
     - 26,648
     - 25,486
     - 6,308
     - 669,343
     - 602,332
     - 7.556

The outline comes from ``flow/outline.py`` on each synthesized netlist,
with the top at its present size. TAPS 5 is the largest tap count within
the cap, and is the partition's default; TAPS 7 lies nearer the planned
26,000 cells but needs 7.56 mm2. TAPS 4 would fit with more margin but
leaves the second tap SRAM out. The margin at TAPS 5 is 1.2%.

Sharing each prefilter multiplier between two taps, since a visit comes
every second cycle, was estimated at about 1,900 cells and 25,000 um2 at
TAPS 5, but adds a cycle to the loop latency (11 to 12, the limit), so it
was not taken.
