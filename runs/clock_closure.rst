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

- Trunk jogs on Metal2 and Metal3 remain in the release build of 35371c6:
  781 um in the partition and 24 um at the top (``make check-chip-rules``).
  The trial ``rail_stacks`` left 96.4 and 14.5 um, most of them the
  detailed router's detours round Metal5 held by other nets or by the kept
  stacks.
- In ``rail_stacks`` the top failed sign-off's slack check: setup -0.145 ns
  at the slow corner on one endpoint (``u_xgem_parser.u_hec.ok``, from
  ``u_xgem_parser.check_data[62]``) and hold -0.001 ns at the fast corner on
  one (``u_xgem_parser.ing_arr_ts[22]``). The top's netlist and layout were
  rebuilt from the partition's new views, and the launch came 0.2 ns later
  through ``clk_trunk_delay_2``, at the end of the 425 um net
  ``clk_trunk_east_2_x``, than in 74a6d66. The top passed with +0.227 and
  +0.041 ns there.
- The top's electrical misses of ``clock_slew_hold`` (slew, capacitance and
  the bare ``ref_rst_n`` port) are mended in the repair on routed wires
  (``runs/timing_closure.rst``).
- The partition view's clock tree paths fall about 0.5 ns short of the
  partition's flat insertion, so the top's tree is balanced against the
  top's ungated registers rather than against the view.
- The balance is measured on placement estimates, which put the gated
  registers 0.2 to 0.4 ns earlier than the routed layout does and the ungated
  ones 0.24 ns earlier. No target is taken from the routed layout.
