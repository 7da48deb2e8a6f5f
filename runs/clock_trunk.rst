Top clock trunk
===============

The top's tree was first the tree builder's own from the corner pin, which
left 1.21 ns of skew by its own report and 1.62 ns by the timer. The trunk
of the plan is now placed by ``flow/clock_trunk.tcl``: ``sg13g2_buf_16``
buffers from the southwest corner, up the channel west of the grant map,
east along the band's top row to the middle of the die in stages of at most
420 um, and an H split of equal stages to the four partition clock pins. The
tree builder then builds only the listed tap nets, the gated nets and
``ref_clk``. Figures are flat across both levels, on the routed and extracted
netlists of both levels, from ``make check-clock`` (``scripts/clock_check.tcl``).

.. list-table::
   :header-rows: 1

   * - Tree
     - clk arrival, slow (ns)
     - clk skew slow / typical / fast (ns)
     - aclk arrival, slow (ns)
     - Clock pins over 0.3 ns slew
   * - Trunk, the top's sinks on each partition's leaf
     - 1.86 to 2.93
     - 1.07 / 0.68 / 0.47
     - 1.62
     - 6
   * - Top registers and clock gates behind a delay cell
     - 2.41 to 3.85
     - 1.44 / 0.93 / 0.60
     - 2.70
     - 30
   * - and a buffer after each delay cell, taps of at most 64
     - 2.43 to 3.69
     - 1.26 / 0.80 / 0.53
     - 2.58
     - 5
   * - and the clock gates without the delay cell
     - 1.86 to 2.96
     - 1.11 / 0.71 / 0.49
     - 2.57
     - 7
   * - and taps of at most 40 behind branch buffers, the clock gates behind
       a buffer (as built)
     - 1.94 to 2.93
     - 0.99 / 0.63 / 0.42
     - 2.60
     - 5

On the first trunk the partitions' registers arrived at 2.61 to 2.93 ns and
the top's own at 1.86 to 2.58 ns (median 2.17), so the top's registers now
hang behind a delay cell, and the partition pins alone on the leaves. The
first try drove eight taps from the weak delay cell over 800 um (1.6 ns of
slew); a ``sg13g2_buf_16`` after it mended that. The tap of ``u_part3`` had
been built with 39 leaf buffers on its one driver, over the fanout limit of
8, so the top's registers of each leaf are split into taps of at most 40,
eight to a branch buffer behind the delay cell, which keeps every driver of
the tree within the fanout of 8. The clock gates, which had shared the leaf's
input with the trunk and given it a fanout of 9, hang behind a buffer of their
own, which also takes 0.1 ns off their lead.
``aclk`` now passes two delay cells to its tap and arrives within the range
of ``clk`` at every corner.

What is left is the spread of the top's own registers at the slow corner: with its nets listed, the tree builder does not balance
the gated branches against each other, and the gated trees differ in
depth (from 10 to 158 registers a gate). With the clock gates behind the
delay cell the gated registers came last (3.69 ns), without it first
(1.86 ns). The skew across both levels stays over the 0.7 ns target at the
slow corner (0.99 ns), and five clock pins of a gated tree exceed the
0.3 ns slew limit there by up to 0.033 ns. Typical and fast corners meet
both. Not tried: a delay on the clock gates chosen by the size of their
gated tree.
