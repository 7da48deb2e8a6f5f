Release 2.1 as an ECO on the routed partition
=============================================

Release 2.1 changes the loop's sample and its integrator (specification,
Phase detector of release 2.1). It is made as a functional ECO on release
2.0's routed partition, which ``make flow`` rebuilds byte for byte
(``build/desync_part/final/desync_part.def``, MD5 ``e061b531``). The RTL
and bench changes are ``eco/rel21.patch``, applied by ``make eco-src`` to
a copy of the sources in ``build/rel21/src``. ``make eco`` then runs these
steps, each saving its result in ``build/desync_part_eco``:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Time
   * - patched sources, synthesis
     - the partition's synthesis on the patched RTL (files.synth of the
       ECO's sign-off)
     - 4 s
   * - changed points
     - the two releases' synthesized netlists compared with registers
       paired by name, the registers of one release alone cut into ports:
       153 compare points differ, 3 registers are new
       (``u_filter.age_capped_4``, ``age_capped_6``,
       ``u_buffer.advance_at_sample``) and 8 are gone
       (``u_phase.sample[15:8]``)
     - 5 s
   * - patch
     - the fan-in cones of the changed points taken from the 2.1 netlist
       (``flow/eco_patch.py``), release 2.0's logic kept where 2.1 only
       replaces an input, and the patched netlist proved equal to the 2.1
       netlist before the layout is touched
     - 14 s
   * - edit, place, route
     - new cells placed by the global placer with every 2.0 cell locked,
       nearby spare gates taking matching new gates, legalization, new
       flops stitched into the nearest scan chain on existing clock
       leaves, changed nets routed incrementally (``flow/eco_apply.tcl``)
     - 5 s
   * - repair
     - setup, hold and electrical repair on the routed wires by mode,
       func, shift and func, with release 2.0's cells locked and held in
       size except 341 cells at the patch's edge (``flow/eco_repair.tcl``)
     - 32 s
   * - final, views
     - fill, DEF, netlist and GDS, then the three timing views and the
       abstract, one session a corner
     - 27 s

The first attempts failed, each for a cause that the next one fixed:

- Legalizing the new cells alone moved 1,139 cells over 12 rows (one by
  249.5 um, ``DPL-9537``), global routing overflowed by 4,007 and detailed
  routing stopped at 7,506 violations. Global placement of the new cells
  with every other cell locked gave 0 violations.
- Keeping release 2.0's tap-0 multiplier behind the new sample left setup
  at -6.48 ns before repair and -2.83 ns after. Cones whose new input lies
  more than four gates deep are now taken from the 2.1 netlist, which was
  synthesized for it.
- Repair with every 2.0 cell held in size stopped at -0.094 ns on the S1
  read register ``rdata[58]`` (the smallest flop, 0.156 pF and 0.98 ns of
  slew). Letting the cells at the patch's edge be resized closed it.
- A reused 2.0 net that the patch itself rewires made a combinational
  loop, and random simulation once accepted a wrong replacement for
  ``integral_7``, which the proof refused (32 points). Reuse is now limited
  to logic that unchanged points also read, with biased patterns, and the
  proof stays the judge.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (ECO)
   * - Cells added
     - 
     - 2,102 (1,555 patch cells, 547 repair cells: 88 electrical, 429
       setup and 30 hold buffers)
   * - Cells removed
     -
     - 1,153 (1,145 left driving nothing, the 8 registers of
       ``sample[15:8]``)
   * - Cells moved
     -
     - 23, each a 2.0 cell at the patch's edge that the repair upsized
       (37 resized in all)
   * - Spare cells used
     -
     - 10 gates of cluster ``spare_14`` at (274.8, 1175.6) um: two inv_1,
       two nor2_1, two nand2_1, nor2b_1, a21oi_1, nand2b_1, o21ai_1
   * - Nets routed again
     -
     - 3,876 (sign-off's count): 1,836 by the patch, 1,241 by the repair
   * - Wire, Metal2 / Metal3 / Metal4 / Metal5 (um)
     - 459,008 / 597,675 / 588,736 / 245,049
     - 472,535 / 617,856 / 612,954 / 256,550
   * - Cell area (um2)
     - 624,132
     - 634,468
   * - Utilization (sign-off's figure)
     - 81.12%
     - 81.86%

Half of the patch cells lie at x 0 to 400 um, y 1,000 to 1,400 um (the
prefilter's tap 0, the phase detector and the pacer), another 276 around
(600 to 800, 800 to 1,000) um. The new flops hang on existing leaves:
``age_capped_6`` behind the gate ``u_hop_gate_6``, ``age_capped_4``
behind ``u_hop_gate_4``, and ``advance_at_sample`` on a leaf of ``clk``.
The clock tree's own cells are unchanged. The figures above are those of
the ECO's records on ``build/desync_part_eco`` of commit ``ba22ad3``; the
slack table below is from the sign-off run named there.

Sign-off of the ECO'd partition
-------------------------------

``signoff run signoff/desync_part_eco.toml --record`` on the ECO of commit
``ba22ad3`` (the RTL of the patch that later commits keep) gave SIGNOFF
PASS, with frozen (ports, pins, pin order, outline, clock tree and
placement against release 2.0's DEF, the added, removed and moved cells
listed under except), the goals on the ECO's figures, the equivalence of the
routed netlist with the resynthesized patched RTL, and the bench, coverage
and mutants of release 2.1's sources. Release 2.0's figures are from its
whole run on the same configuration settings.

.. list-table::
   :header-rows: 1

   * - Slack (ns), slow / typical / fast
     - Release 2.0
     - Release 2.1 (ECO)
   * - setup, func
     - +0.442 / +1.809 / +2.182
     - +0.451 / +1.781 / +2.159
   * - hold, func
     - +0.276 / +0.194 / +0.104
     - +0.277 / +0.195 / +0.108
   * - setup, shift
     - +28.171 / +28.777 / +29.118
     - +28.028 / +28.689 / +29.067
   * - hold, shift
     - +0.276 / +0.194 / +0.104
     - +0.277 / +0.195 / +0.108

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (ECO)
   * - Cells as placed
     - 31,988
     - 32,937
   * - Synthesized cells (sign-off's count)
     - 23,804
     - 24,305
   * - Mutants, all / control
     - 93.3% / 95.0%
     - 100% / 100%
   * - Coverage, lines / branches
     - 99.1% / 98.6%
     - 98.9% / 98.2%
   * - Power, workload
     - 43.0 mW
     - 43.1 mW

The worst setup path of the ECO'd partition runs from ``fill_read_ptr[0]``
into ``sample[7]``, the queue scan at cycle 1. Not checked in this run: the
top with the ECO'd views, which the release run signs off.

.. image:: release21_part_eco.png
   :width: 420

The ECO'd partition (``make eco-picture``): SRAMs grey, cells blue, the
ECO's new cells magenta and the spare clusters orange. The block at the
left is the prefilter's tap 0, whose multiplier cones were taken from the
2.1 netlist; the group at the right is the phase detector's sample and the
pacer's queue scan.

Clock skew after the ECO
------------------------

The flat clock check on release 2.1's layouts (``make check-clock`` with
the ECO'd partition) gives a skew of 0.666 ns at the slow corner across
both levels, against 0.46 ns on release 2.0 and the limit of 0.7 ns. The
earliest registers are the new ``u_buffer.advance_at_sample`` of the four
partitions (2.883 to 2.932 ns against 3.087 ns for release 2.0's earliest),
which the ECO hung on the nearest leaf of ``clk``, one that also feeds
clock gates and so arrives early. Hold at those flops passes (the
partition's worst hold stays +0.108 ns at the fast corner). The margin to
the skew limit is 34 ps; a later leaf for the new flop was not tried.
