Partition size against TAPS
===========================

The partition was synthesized at every TAPS of the accepted range to choose
the one nearest the planned 26,000 cells. Cells are counted without buffers
and tie cells. Area is the standard-cell area before the scan swap.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - SRAMs
     - Cell area (um2)
     - Partition core at 60% (mm2)
     - Outline (mm2)
   * - 4
     - 22,116
     - 6,724
     - 5
     - 501,013
     - 1.449
     - 7.33
   * - 5
     - 23,675
     - 6,918
     - 5
     - 523,379
     - 1.491
     - 7.50
   * - 6
     - 25,167
     - 7,062
     - 6
     - 543,269
     - 1.579
     - 7.87
   * - 7
     - 26,648
     - 7,223
     - 6
     - 564,528
     - 1.618
     - 8.03
   * - 8
     - 28,023
     - 7,351
     - 6
     - 583,669
     - 1.653
     - 8.18
   * - 9
     - 29,478
     - 7,531
     - 6
     - 605,090
     - 1.693
     - 8.35
   * - 10
     - 31,065
     - 7,675
     - 7
     - 625,964
     - 1.782
     - 8.72

TAPS 7 is nearest 26,000 and keeps the planned six SRAMs, so the flow builds
the partition with it (``PART_TAPS`` in the Makefile). The RTL's default is
still 8, and the top instantiates the partition without an override, so the
default must follow before the views are used for sign-off.

The core column adds 14.52 um2 for each register's scan twin and the SRAMs to
the cells at 60%. The outline is four partitions of that core on a
780.48 um wide core, 26.4 um channels, and a 340.2 um south band. At every
TAPS the outline is over the 7 mm2 cap. The registers are the reason: about
7,000 in each partition against the plan's allowance, and each costs
63.5 um2 as a scan flop. Even TAPS 4 leaves 0.33 mm2 too much, so the cap
needs fewer registers in the partition (the per-tributary queue state held
in flip-flops is the largest share) rather than a smaller TAPS.

Synthesis met the clock by its own estimate at every TAPS. The latest path
runs from a coefficient register into the first multiplier stage
(``u_regs.g_coef[5].g_used.u_coef.value[11]`` to
``u_prefilter.g_tap[5].u_mult.partial_high[22]`` at TAPS 7).
