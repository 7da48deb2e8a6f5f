Clock closure at both levels
============================

The clock trees of both levels are built by the tree builder, at the top
below the scripted trunk of the run record Top clock trunk. After the tree
stands, ``flow/clock_repair.tcl`` runs three steps of its own before the
timing repair: ``flow/clock_slew.tcl`` (both levels), ``flow/clock_balance.tcl``
(top) and ``flow/clock_layers.tcl`` (both levels). Figures are flat across
both levels from ``make check-clock``, trunk lengths from ``make
check-chip-rules``, and slack from the sign-off command's slack, electrical,
clocks and routing checks. Each run below is the build of both levels from
the commit named.

Trunk layers
------------

The rule counts every net from a clock port to the last buffer level as
trunk, with the nets into and out of the clock gates. The old step in the
tree's hook gave the double-width rule only to nets that reached no
sequential cell, and a clock gate counts as one, so the nets into the gates
were routed as leaves. The layers themselves were left to the global
router's clock layer range, which in a trial on the partition's tree database
changed no route at all (6,545 um of trunk guides on Metal2 and Metal3 with
the range and without it).

``flow/clock_layers.tcl`` finds the trunk nets by query from the built tree.
A net is trunk when it drives a cell whose own output is in the clock network
(buffer, inverter, delay cell, clock gate or mux), so a net that drives only
register, macro or partition clock pins is a leaf. Each trunk net gets the
``clock_trunk`` rule and a layer range of its own, Metal4 to Metal5, which is
kept in the database, so the route stage and the repairs on routed wires
keep to it. The partition has 572 trunk nets, the top 304.

What is left is short jogs on Metal2 and Metal3. In the partition, 445 of
the 810 um lie under a TopMetal1 strap column and most of the rest within
about 1 um of one, near the via stacks that join each strap to the rails.
The step also moves trunk cells sideways so that their trunk pins keep 1 um
clear of every column (66 cells in the partition, 17 at the top), which did
not shorten the jogs.

Rail stacks
-----------

The jogs were runs that the global router itself had put on Metal2 and
Metal3, not ways into pins. In the layouts of 74a6d66 the partition's trunk
had 777 um off Metal4 and Metal5 (451 um on Metal3, 326 um on Metal2), and
the trunk nets that carried such wire had guides on Metal2 and Metal3 that
ran over several gcells, 1,274 um of them beyond the first. The net layer
range gives way where Metal4 and Metal5 are full. ``clknet_11_2__f_clk``, for example, ran on
Metal4 at x = 216 um down to y = 720 um and then 18.3 um on Metal2 to its
leaf buffers, inside a Metal2 guide from y = 712.8 to 741.6 um. The segments
gathered beside the SRAM edges, where the signal nets crowd Metal4 (x near
100, 200 and 500 to 580 um, y 700 to 760 and 925 to 1,100 um).

The grid's stacks take most of that room. Every rail crossing of a
TopMetal1 strap, one every 5.04 um along every row, has a stack whose
landings are 1.84 um wide on Metal2 to Metal4. A trunk wire of the
``clock_trunk`` rule keeps 0.63 um from each landing, so a vertical Metal4
trunk wire had about 1.9 um in each 5.04 um. Because the strap columns and
their margins cover most of the core's width, the distance to the nearest
column told nothing. The earlier figure of 445 um under a column only
followed from that.

A trial (run ``rail_stacks``, commit 0f998d4 of a trial branch, not in the
release build) took the partition's rail stacks out on every second strap
pair in ``flow/power_straps.tcl`` (11,317 stacks, 67,902 shapes). The straps
themselves stay, since they are the partition's supply pins, and the top's
grid is unchanged. The global router then found 208,369 Metal4 tracks
instead of 171,314, and Metal4 ended 57% used with an overflow of 6 tracks
instead of 66% with 425. The partition's trunk came down to 96.4 um off
Metal4 and Metal5 (78.8 um on Metal3, 17.7 um on Metal2) and the top's to
14.5 um. IR drop in the partition went from 0.064 to 0.13% a rail.

Most of what is left (65.5 um) lies outside every guide on its layer, so it
comes from the detailed router's own detours. The horizontal jogs pass
under Metal5 that another net holds (33.7 um) or that the kept stacks'
landings and the Metal5 straps hold (24.4 um). The longest vertical one
is where a second trunk net's pin rises on the same Metal4 track.
``clknet_3_2_0_clk`` drops to Metal2 for 6.9 um at x = 378.2 um there,
under the Metal4 landings of ``clknet_leaf_3_clk``. At the top,
27.4 of the 34.7 um before were on ``clk_trunk_east_1_x``, a Metal3 run at
y = 300 um, which the partition's grid does not reach.

Stacks on one pair in four were tried as well (run ``rail_stacks_4``).
That run left 175.8 um in the partition and 24.4 um at the top. The
placement and the partition's tree change with the grid (572 trunk nets in
74a6d66, 577 with one pair in two), and the top's figure moved between 14.5
and 34.7 um with no change of its own. One run of each pattern therefore
does not rank them, and the denser pattern was the one taken further for its
lower IR drop. The trial was not taken into the build, because the top then
failed its slack (below) and the trunk still missed zero, and the whole
sign-off of both levels could not be run again in this session.

Detours mended on the routed database
-------------------------------------

The rail stacks on one strap pair in two went into the build of 8b8763a,
together with the extraction on sign-off's RC model (``runs/rc_model.rst``),
which also accounts for the top's setup miss of ``rail_stacks``: the flow
had read that path +0.095 ns on vias of 0.002 ohm. What the stacks left are
the detailed router's detours, so ``flow/trunk_reroute.tcl`` mends them on
the routed database, as a stage between the repair on routed wires and the
final database (``build/LEVEL/trunk.log``):

- each trunk net (the nets that carry the ``clock_trunk`` rule, so the
  query of ``flow/clock_layers.tcl``) with wire off Metal4 and Metal5 more
  than 1 um outside its pins' cells is found, with windows 4 um round its
  detours (8 um from round 8, 12 um from round 16);
- the trunk nets and the other signal nets with Metal4 or Metal5 wire in a
  window lose their wires and are set aside, and the detailed router routes
  the detoured trunk nets alone, then the trunk nets set aside, then the
  others;
- from the second round, the rail-to-strap stacks of the grid within 2 um
  of a detour are taken out (the rails keep their stacks at the other
  crossings);
- a round runs in a session of its own, from the last round's database,
  and the stage keeps the round with the least such wire, up to 24 rounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, off Metal4 and Metal5 (um, the stage's own measure)
     - Top (um)
   * - 8b8763a, before the stage
     - 83.5
     - 9.5 (``make check-chip-rules``)
   * - stage without stack removal, 12 rounds (aae4038)
     - 8.5 (best round 11; rounds swing 8 to 28)
     - 0.0 (round 1)
   * - stack removal, widening windows, 24 rounds (3a18450)
     - 0.0 (round 9)
     - 2.34 (round 4, unchanged to round 24)
   * - the stage before the repair on routed wires and once more after it,
       top stacks thinned under the trunk (a6ad7e1)
     - 0.0 (round 8; none after the repair)
     - 0.0 (round 5 before the repair, none after; ``make check-chip-rules``
       0.0 at both levels)

Setting only the signal nets aside, without the trunk nets beside a detour,
left 32 um after the third round and no change after it: the detours that
remained sat among other trunk nets and the kept stacks. The stage took
under a minute a round in the partition.

What remains at the top in 3a18450 is the tap net ``clk_top_tap_0_0_x`` at
the grant map's clock pin, on the SRAM's north edge at x = 421.5 um: 1.32 um
of Metal2 and 0.72 um of Metal3 from the pin up to the Metal4 wire, which
end 0.12 um beyond the check's 1 um of pin access round the SRAM. The
grant map's Metal4 and Metal5 supply grid stands over the pin, and no round
routed it otherwise.

On sign-off's RC model
----------------------

The extraction of the flow's own checks took the vias at 0.002 ohm until
8b8763a (``runs/rc_model.rst``), so the clock figures above rest on it.
Read on the technology LEF's via resistance and the slow corner's
capacitance, the build of 3a18450 gave (``make check-clock``)::

    clk: 26192 registers, arrival 2.638 to 3.482 ns
    FIGURE skew_clk_func_slow_ns 0.843
    clock pins: 38962, worst slew 0.378 ns at aclk_trunk_east_2_2/A, limit 0.3
    FIGURE clock_slew_over_limit_func_slow_pins 6

and the flat hold check failed by 0.019 ns at the fast corner, from
``u_core_regs`` (clk) into ``u_axil_regs`` (aclk), whose clock came 0.34 ns
later. Three causes were traced on the extracted wires:

- The top's trunks run along the band's two top rows, where each rail had
  a stack to TopMetal1 every 5.04 um. The 420 um aclk stage
  ``aclk_trunk_east_2_1_x`` went through 50 vias after routing and 140 after
  the trunk reroute, its double-width Metal5 wire hopping between tracks
  every 10 um; its end saw 0.378 ns. The trunk reroute had also run after
  the repair on routed wires, so the repair never saw the routes it left.
- The reference counter was placed at the east end of the band (x 2,235 to
  2,752 um) beside its clk-side readers, so ref_clk's tree ran 2.2 mm from
  the corner pin, with an 827 um root wire (0.31 to 0.367 ns at its leaf
  buffers).
- The top's 45 register taps spread over 0.44 ns of mean arrival (2.73 to
  3.18 ns), on wires of different lengths from the taps to their
  registers, while the partitions' registers lay between 3.11 and 3.48 ns,
  the 512x64 capture registers last.

Fixes, in ``a6ad7e1``:

- ``flow/power_straps.tcl``: the rails of the band's top five rows keep
  their stacks on one strap pair in four, and a rail piece never loses its
  last stack. A first version left two 10 um rail pieces without one, and
  the final report's connectivity check stopped the flow (``PSM-0069``).
- ``flow/ref_corner.tcl``: the 68 ref_clk registers go into a region over
  the west end of the grant map's corridor, as the floorplan has them. The
  tree builder then hung nine leaf buffers on the ref_clk port, which
  sign-off's fanout limit of 8 failed; ``flow/clock_repair.tcl`` now drives
  them through two buffers grouped west to east.
- ``flow/clock_eco.tcl``, in the repair on routed wires, on the extracted
  wires: a clock driver whose worst pin passes 0.8 of the limit is sized up,
  and at size 16 with one load gets a buffer half way; in the first session
  each register and clock-gate tap of the top more than 0.06 ns ahead of
  the partitions' registers gets delay cells ahead of it. The target is the
  mean arrival at the partitions' clock pins plus the mean insertion that
  the partition's view session writes (``desync_part_insertion_slow.txt``).
- The trunk reroute (``flow/trunk_rounds.sh``) runs before the repair and
  once more after it, and keeps, among rounds with equal detours, the one
  with the fewest trunk vias.

Fixes after a6ad7e1, each seen on a rebuilt top:

- Over the grant map the corridor's own one-in-four thinning of the rail
  stacks, at another phase than the trunk rows', left the rails of the
  trunk rows without a stack for 740 um: the own IR check read 12.1% (VDD)
  and 9.8% (VSS) at the top on the build of 2167275, and 0.32% and 0.24%
  once the trunk rows were thinned outside the grant map only (ff93f49).
- The grant map's clock pin, on the SRAM's north edge, kept 1.3 um of
  Metal2 and up to 0.7 um of Metal3 of its tap net outside the pin access
  in every routed build. Each SRAM clock pin of the top now gets a
  ``sg13g2_buf_16`` of its own 6.8 um outside the SRAM, so that only a leaf
  wire meets the pin. On the tap itself that buffer clocked the grant map
  after 28 of its capture registers at the fast corner; it hangs on the
  branch ahead of the tap instead, and its leaf wire loses the trunk rule
  that the buffer took over.
- The tree builder left one top tap of 31 registers with no tree, which
  sign-off's fanout check failed; ``flow/clock_repair.tcl`` splits any
  clock net of more than eight loads into buffers of eight, the ref_clk
  port's nine leaf buffers included.
- A clock-gate tap whose gated trees differ (its registers 3.07 to 3.58 ns)
  took a delay cell for its low mean, and the slew buffers of the repair's
  later sessions came on the same gated branch, so its last registers came
  3.76 ns, 0.83 ns after the earliest. The tap balance now leaves a tap
  whose registers spread over more than 0.25 ns, and takes no cell that
  puts a register of a tap past the partitions' latest (their clock pins'
  arrival and the view's largest insertion). Slew repair in the first
  session only was tried as well: it left that branch's buffer input at
  0.376 ns, over the limit.

Attempts on the way, each on the build of the commit before it, in build
folders of their own:

- One buffer half way along a clock wire with several loads, driving them
  all: the new wires were unrouted when the repair timed them, and after
  routing the ref_clk leaf buffers saw 0.49 to 0.51 ns and two top taps
  0.35 ns. The repair buffers wires to one load only, which leaves the
  aclk tree's first buffer driving four leaf buffers 200 to 300 um south at
  0.356 to 0.374 ns (build of ff93f49, listed in ``signoff/pending``).
- A buffer half way to each load over the aim, each driving that load
  alone: the four aclk leaf buffers came to 0.255 ns at worst and the flat
  skew stayed 0.555 ns, but the new trunk wires took the Metal4 and Metal5
  of the trunk row there, and the branch ``clk_top_branch_1_1_x`` was routed
  630 um on Metal2 and Metal3 (the trunk rule 633.7 um off Metal4 and Metal5
  at the top; the 24 reroute rounds ended at 642 um). Not taken.
- Taps balanced to the mean of the top's own registers (2.995 ns): skew
  0.808 ns at the slow corner, the top's registers still 0.3 ns ahead of
  the partitions' mean.
- Taps balanced to the partitions' registers: skew 0.577 ns; the repair's
  new tap nets left a 2.6 um Metal3 detour, which the second trunk pass
  removed.

.. list-table:: Flat clock figures on sign-off's RC model (``make check-clock``, both modes alike)
   :header-rows: 1

   * - Build
     - Skew slow / typ / fast (ns)
     - Insertion slow (ns)
     - Pins over 0.3 ns (slow / typ / fast)
     - Flat hold, fast (ns)
     - Trunk off Metal4 and Metal5, partition / top (um)
   * - 3a18450
     - 0.843 / 0.586 / 0.428
     - 3.482
     - 6 / 1 / 1
     - -0.019
     - 0.0 / 1.97
   * - taps to the top's mean
     - 0.808 / 0.570 / 0.418
     - 3.499
     - 0 / 0 / 0
     - +0.116
     - 0.0 / 1.62
   * - taps to the partitions' registers
     - 0.577 / 0.430 / 0.332
     - 3.499
     - 0 / 0 / 0
     - +0.116
     - 0.0 / 4.23
   * - a6ad7e1
     - 0.523 / 0.360 / 0.263
     - 3.473
     - 0 / 0 / 0
     - +0.116
     - 0.0 / 0.0
   * - ff93f49 (as built; SRAM clock buffers, fanout split, tap spread,
       trunk-row thinning outside the grant map)
     - 0.524 / 0.369 / 0.272
     - 3.565
     - 4 / 1 / 0 (aclk leaf buffers, worst 0.374 ns)
     - +0.116
     - 0.0 / 0.0
   * - 002fe1c (aclk reset synchronizer's region, aclk tap balanced,
       tap spread 0.4 ns)
     - 0.516 / 0.394 / 0.315
     - 3.593
     - 0 / 0 / 0 (worst 0.260 ns)
     - +0.116
     - 0.0 / 0.0

The aclk tree's slew
--------------------

The four pins over the limit on the layouts of ff93f49 were the inputs of
the aclk tree's four branch buffers. Read on the routed top
(``build/desync_top/final.odb``), the tree's first buffer,
``clkbuf_0_aclk_trunk_tap_x`` (``sg13g2_buf_16``), stood at (1,695, 255) um,
between its tap at (2,031, 301) and a branch buffer at (845, 47) um that
clocked only the two registers of ``u_reset_axi``, the aclk reset
synchronizer. The other 90 aclk registers lay at x 1,989 to 2,379 um, beside
the AXI4-Lite ports, whose registers the synchronizer resets. Placed freely,
the synchronizer had gone next to the clk reset synchronizer, with which it
shares the tied input, 1,200 um west of the registers of its own clock; its
branch wire of about 1,050 um loaded the first buffer's output, and every
branch buffer on it saw 0.36 to 0.37 ns.

Fix, in ``002fe1c``:

- ``flow/axi_reset.tcl`` puts the synchronizer's two registers in a region
  over the AXI4-Lite ports (x 1,939.5 to 2,055.0 um, 60 um high, other cells
  free to share it). With that alone the worst clock pin came to 0.260 ns,
  but the aclk tree, now 0.46 ns faster, put the aclk registers at 2.87 ns
  against clk registers up to 3.59 ns (skew across clk and aclk 0.719 ns),
  and three gated clk taps whose registers spread over 0.254 to 0.286 ns
  were left by the tap balance, the earliest at 2.917 ns (clk skew
  0.668 ns).
- ``flow/clock_eco.tcl`` balances the aclk tap with the top's clk taps, to
  the partitions' registers (2 delay cells, mean arrival 2.862 to 3.237 ns), since aclk is
  divided from clk in the chip and timed as synchronous to it.
- The tap balance leaves taps whose registers spread over 0.4 ns (was 0.25).
  The ceiling at the partitions' latest register, which the balance keeps,
  holds the late registers of the wider taps under it; the tap that the
  spread rule was made for spread over 0.51 ns.

``make check-clock`` on the build of 002fe1c: no pin over the limit at any
corner or mode (worst 0.260 ns at ``clkbuf_leaf_3__00417_/A``, slow), skew
0.516 / 0.394 / 0.315 ns across both levels and clocks, insertion 3.593 ns
at the slow corner; ``make check-flat-timing`` setup +0.359 ns, hold
+0.116 ns; ``make check-chip-rules`` passes at both levels. The partition's
layout did not change (final DEF MD5 ``c1355a4e7b62...``). The top's global
route ended with 19 tracks on 17 edges over the adjusted capacity, all with
free tracks (``runs/top_overflow.rst``).

Skew
----

The skew came from the top's gated registers. In flat timing of the layouts
of 83ed2a7 at the slow corner, the partitions' registers arrived at 2.61 to
2.92 ns and the top's ungated registers at 2.56 to 2.85 ns, while the gated
branches came at 1.94 to 2.40 ns, from ``u_grant_tracker.g_frame[1]`` (10
registers) to ``u_core_regs.g_mon[1]`` (32), and ``u_xgem_parser.u_burst_gate``
last at 2.86 to 2.93 ns. The gate taps feed the gates straight from the leaf
input, and the tree builder does not balance the listed gated nets against
the rest.

``flow/clock_balance.tcl`` measures, at the slow corner on placement
estimates, the mean arrival of the registers behind each of the 37 clock
gates and of the 1,261 ungated registers of the top, which the trunk's
delay cell balances to the partitions. Each gate then gets delay cells ahead
of its clock pin, one at a time, each chosen from the three delay cells and
the smallest buffer as the one that lands nearest the target, for as long as
that brings the registers nearer. It placed 49 cells, and every gated mean
landed within 0.15 ns of the target on the estimates.

The partition view's clock tree paths (0.59 and 1.06 ns at the first slew)
were tried as the target first. In flat timing the partition's registers lie
1.3 to 1.6 ns behind its clock pin, so a target built from the view would
have left the gated registers 0.5 ns early.

Clock slew
----------

The pins over 0.3 ns at the slow corner were in the gated tree of
``_00417_``, a single ``sg13g2_inv_4`` over a long wire to one ``sg13g2_buf_4``
that drove three ``sg13g2_buf_16``, and the routed slew came out 1.5 times the
placement estimate there. ``flow/clock_slew.tcl`` sizes up tree buffers and
inverters whose slow-corner edge on the estimates passes half the clock-path
limit, and puts a ``sg13g2_buf_8`` behind a clock gate whose output does,
because the gate comes in one size. Half the limit also covers sign-off's
150 ps on register clock pins at the typical corner, which the partition
missed by 3 ps on six pins behind one gate once its trunk had moved.

Hold and electrical
-------------------

With the trunk on wide Metal4 and Metal5 wires, sign-off's fast corner read
hold 0.11 to 0.18 ns below the flow's own extraction, on paths from early
gated registers into late ungated ones (partition, -0.053 ns on 95
endpoints) and from ``aclk`` registers into the balanced ``g_cfg`` registers
(top, -0.033 ns on 17). The hold margin of the repairs after the tree and
after global routing (``HOLD_SLACK_MARGIN``) went from 0.1 to 0.2 ns, which
cleared both. At the top the repairs then left four data pins over the
slow-corner slew limit (2.88 ns against 2.507 at ``rebuffer4477/A``) and three
over the capacitance limit, on chains of small rebuffering cells that the
repair after the tree had put in.

A ``repair_design`` after that repair (run ``clock_repair_design``) took the
slew misses away, but two pins stayed over the capacitance limit (312.6 fF at
``rebuffer4444/Y``), the top's hold slack fell to +0.007 ns, and the router's
antenna repair put a diode on the gate tap ``clk_gate_tap_2_1_x``, and 435 um
of that net were routed on Metal2 and Metal3. It was taken back.

Results
-------

Flat skew and insertion of ``clk``, and the clock pins over 0.3 ns, from
``make check-clock``. Both modes gave the same figures in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew slow / typ / fast (ns)
     - Insertion slow / typ / fast (ns)
     - Pins over 0.3 ns, worst slow (ns)
     - Trunk off Metal4 and Metal5, partition / top (um)
     - Sign-off slack setup / hold, partition (ns)
     - Sign-off slack setup / hold, top (ns)
   * - 83ed2a7 (before)
     - 0.99 / 0.63 / 0.42
     - 2.93 / - / -
     - 5, 0.333
     - 6,902 / 3,387
     - +0.087 / +0.009
     - +0.373 / +0.036
   * - ``clock_layers`` (ac48b79)
     - 0.969 / 0.623 / 0.431
     - 3.018 / 1.946 / 1.337
     - 6, 0.326
     - 788 / 3.9
     - +0.076 / -0.053
     - -
   * - ``clock_balance`` (9b51f74)
     - 0.415 / 0.288 / 0.213
     - 3.033 / 1.961 / 1.350
     - 0, 0.291
     - 788 / 17.4
     - as ``clock_layers``
     - +0.329 / -0.033
   * - ``clock_slew_hold`` (565f697, as committed)
     - 0.427 / 0.278 / 0.192
     - 2.977 / 1.910 / 1.306
     - 0, 0.226
     - 810 / 7.4
     - +0.120 / +0.043
     - +0.210 / +0.085
   * - ``clock_repair_design`` (taken back)
     - 0.424 / 0.277 / 0.205
     - 3.042 / 1.965 / 1.352
     - 0, 0.236
     - 810 / 450
     - as ``clock_slew_hold``
     - +0.278 / +0.007
   * - 74a6d66 (before ``rail_stacks``)
     - 0.493 / 0.327 / 0.227
     - 3.053 / 1.971 / 1.355
     - 0, 0.249
     - 777.0 / 34.7
     - +0.084 / +0.069
     - +0.227 / +0.041
   * - ``rail_stacks`` (0f998d4)
     - 0.507 / 0.339 / 0.237
     - 3.045 / 1.963 / 1.347
     - 0, 0.232
     - 96.4 / 14.5
     - +0.143 / +0.111
     - -0.145 / -0.001

No 512x64 capture register was clocked ahead of its SRAM in any run, and
there were no shapes in reserved tracks and no unpadded listed cells.

IR drop from ``make check-ir`` was 0.064% (VDD) and 0.062% (VSS) in the
partition of 74a6d66 and 0.096% and 0.129% in ``rail_stacks``, and 0.119%
and 0.120% at the top in both runs. The sign-off command's grid, electrical,
clocks and routing checks passed at both levels in both runs.

Open
----

- The trunk jogs of the build of 35371c6 (781 and 24 um) are gone in
  a6ad7e1: 0 um at both levels. The setup miss of the trial ``rail_stacks``
  (-0.145 ns at the top) was the flow's via resistance of 0.002 ohm, which
  put that path +0.095 ns in the repair (``runs/rc_model.rst``).
- The clock gates' balance at the tree is still measured on placement
  estimates; the taps are balanced again on the extracted wires, the gates
  themselves are not.
- The taps' delay cells come in steps of about 0.2 ns at the slow corner,
  so a tap can land up to 0.12 ns past its target.
- The stack removal beside the trunk's detours and under the top's trunk
  rows takes stacks out of the grid; the own IR check and sign-off's grid
  and IR checks are run on the result.
