Integration notes
=================

The CES desynchronizer is placed once in the chip as the hardened block
``desync_top``. It contains four copies of the hardened partition
``desync_part`` and 26 SRAMs, and is delivered as one macro with its own
power grid up to TopMetal1. The ports and registers are defined in the
interface manual, and the design, floorplan and clocking in the
specification.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/desync_top`` and ``build/handoff/desync_part`` from the
routed and filled databases, after ``make flow``. The layout is not run
again, and a missing database stops the target. The partition's views are
used inside the top and are handed over for reference only.
``make check-views`` checks that every view is there, that each abstract's
size, pins and obstructions match its routed database, that TopMetal2 is
empty and that each Liberty has every signal pin of its abstract.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``.gds``
     - Full layout, merged with the standard cells and SRAMs, and at the
       top with the partition's GDS
   * - LEF
     - ``.lef``
     - Outline, signal pins with their layer and shape, the supply straps
       on TopMetal1 as ``VDD`` and ``VSS``, and an obstruction over the
       outline on every layer from Metal1 to TopMetal1. Nothing is on
       TopMetal2.
   * - Liberty
     - ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - One cell per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C for the cells, -55 C for the SRAMs). Each is
       written in a session that loads only its own corner, from the
       routed layout with its parasitics, and gives the port timing against
       the clocks at the block's pins. ``aclk`` is a clock pin, and the
       AXI4-Lite ports are timed against it.
   * - Netlist
     - ``.v``, ``_power.v``
     - Verilog of the routed block without and with supply pins, with the
       partitions as instances
   * - SPEF
     - ``_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics of the routed layout, a file a corner
   * - SDC
     - ``.func.sdc``, ``.shift.sdc``
     - The block's constraints of each mode as plain commands: clocks
       (``aclk`` as ``clk`` divided by 2 in ``func``), uncertainty, derates,
       port delays and loads, with no driving cell
   * - Databases
     - ``.odb``, ``.def``
     - The routed and filled databases

Each corner has its SPEF (``_slow``, ``_typ``, ``_fast``). The platform's
extraction rules hold one RC model, so the three come from one extraction,
with via resistance from the technology LEF and the wire capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off
command's parasitics of this design are; each file's header says so. The
Liberty views of each corner are written on that corner's file.

The port delays in the SDC count from the mean clock arrival at the
block's registers, which the files name as a reference pin. They apply as
written when the block is timed from its netlist and SPEF. The Liberty
views already carry the clock insertion to the port registers, so a chip
that times the block by its views constrains only the clocks at the
block's pins.

Ports and placement
-------------------

The outline is 3326.40 by 2088.66 um (6.948 mm2, 1.59:1), fixed at RTL
freeze, and the LEF carries it. The ports sit on the edges below, within the
south band of the block (310.8 um high).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``clk``, ``aclk``, ``ref_clk``, ``rst_n``, ``aresetn``,
       ``ref_rst_n``
     - South, at the southwest corner (x 8 to 18 um), beside the chip's
       clock unit
   * - ``xgem_*``, ``bmap_*``
     - West, beside the grant map, on Metal5 from 27.7 to 193.7 um
   * - ``egr_*``
     - East
   * - ``axil_*``
     - South, east of the middle, beside the flow table
   * - ``scan_in`` and ``scan_out`` bits 24 to 95
     - South, under the scan pins of ``u_part1`` to ``u_part3``
   * - ``scan_in`` and ``scan_out`` bits 0 to 23
     - West, above the grant map, beside ``u_part0``'s scan pins
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 96 to
       114
     - South, between the AXI4-Lite ports and ``u_part3``'s scan ports

The input and output delays at each port are those of the specification
(Sizes and margins).

Partition pins
--------------

Each partition has all 327 signal pins on its south edge, on Metal2 and
Metal4 in turn, between 210 and 597 um from its west edge. The order
follows the data flow of the band below. Data enters at the band's west
end through the ingress parser, and the distributor carries it east along
the band, so the ingress pins lie west. The egress merge lies at the east end, so the egress pins lie
east. The register block sits between them, and ``clk`` and ``rst_n`` sit
in the middle, where the trunk's H split lands. The scan pins lie
furthest west, chain by chain.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Offset from the west edge (um)
     - Top-level unit met
   * - ``scan_en``, ``test_mode``
     - 2
     - 210.24 to 211.20
     - Ports ``scan_en`` and ``test_mode``, through buffers
   * - ``scan_in`` 0 to 23, then ``scan_out`` 0 to 23
     - 48
     - 212.16 to 254.88
     - Ports ``scan_in`` and ``scan_out``, chain k of ``u_partN`` at bit
       24 N + k
   * - ``in_*``
     - 159
     - 255.84 to 400.32
     - ``u_distributor``
   * - ``clk``, ``rst_n``
     - 2
     - 402.72, 403.68
     - ``clk`` trunk tap, reset pipeline ``g_part_reset[N]``
   * - ``cfg_*``, ``mon_*``
     - 76
     - 406.56 to 530.40
     - ``u_core_regs``
   * - ``out_*``
     - 40
     - 532.32 to 596.64
     - ``u_egress_merge``

Every pin, with its side, layer, offset and the top-level net that each
copy's pin meets, is listed in ``runs/partition_pins.csv``, which
``make pin-order`` generates from the routed databases of both levels. The
unit met is found by following each net through buffers and unnamed gates
to the first cell of a named unit or a port.

Clocks
------

Both core clocks enter at the southwest corner. ``aclk`` is ``clk`` divided
by 2 in the chip's clock unit and is timed as synchronous to ``clk``, so the
offset between them at the pins must be bounded.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Value
   * - ``aclk`` rising edge at its pin, after the matching ``clk`` edge
     - 0.0 to 0.5 ns, at every corner
   * - Insertion delay from the corner pins to any register
     - at most 5.1 ns
   * - Skew across the registers of both levels
     - at most 0.7 ns
   * - ``ref_clk``
     - asynchronous, no phase relation required. Until it has run through
       a ``ref_rst_n`` of its minimum length, and while it is stopped,
       ``STATUS.ref_valid`` and the timestamps are undefined.

The offset is applied in the block's constraints as extra inter-clock
uncertainty at both corners: 0.5 ns more setup uncertainty from ``aclk`` to
``clk`` and 0.5 ns more hold uncertainty from ``clk`` to ``aclk``, because the
sign-off accepts no source latency on a generated clock or its port. A chip clock unit that cannot keep
``aclk`` within it needs the block's timing to be rerun with the wider
range. In ``shift`` every clock port carries the 25 MHz tester clock,
because the clock unit bypasses its divider in test mode.

Resets
------

The three resets are active low, asserted asynchronously and released
inside the block through synchronizers in their own clocks. Their minimum
lengths, and what each does alone, are in the interface manual (Minimum
reset lengths, What each reset does alone). They may be asserted and
released in any order. In test mode each reset port drives its domain
directly.

After ``rst_n`` the block initializes its tables and sets
``STATUS.core_ready``. Software must then reload the flow table.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south.
The chip is expected to lay horizontal TopMetal2 straps of each rail across
the block, every 100 um for each rail, at the heights given below. The
IR-drop analysis of both levels assumes these straps. Each rail is fed as
an ideal source at the crossings of its TopMetal2 straps with the TopMetal1
straps of the same rail, never along whole straps. The partitions lie under
the same straps, so their analysis takes them at the partitions' origin,
310.8 um above the block's.

.. list-table::
   :header-rows: 1

   * - Rail
     - TopMetal2 straps above the block's origin
     - Above a partition's origin
   * - VDD
     - 25 um + n x 100 um
     - 14.2 um + n x 100 um
   * - VSS
     - 75 um + n x 100 um
     - 64.2 um + n x 100 um

The block's limit of 2% static IR drop per rail is shared between its levels,
1% to the partitions and 1% to the top, because the drops of the two levels
add. The drop from the chip's supply to the feed points is the chip's own.

TopMetal2 is left entirely to the chip, and nothing of the block is drawn
on it. The chip's straps over the block must keep the PDK's TM2.bR rule:
5 um between TopMetal2 lines where one is wider than 5 um and the two run
side by side for more than 50 um.

Metal5 reservation
------------------

One Metal5 track in five is kept empty across the whole outline, counted
from the block's origin, which is every 2.1 um in y. These tracks are left
for the chip's feedthroughs. The block must be placed with its origin on
the chip's Metal5 track grid at a multiple of 2.1 um in y, so that the
reserved tracks fall on the tracks the chip routes.

Scan
----

The scan ports and their chains are listed in the interface manual
(Partition ports). Every chain holds flops of one clock domain and holds
at most 400 flops. The longest hold 243, as the measured figures below
give, the spare flops of each level's clusters included.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Domain
   * - 0 to 95
     - 24 per partition
     - ``clk``
   * - 96 to 111
     - 16
     - ``clk``
   * - 112, 113
     - 2
     - ``aclk``
   * - 114
     - 1
     - ``ref_clk``

``scan_en`` and ``test_mode`` are common to all chains. Each chain's ports
are timed against the mean arrival of its own clock, because the
``ref_clk`` flops at the corner are clocked about 3 ns before the ``clk``
registers. No lockup latches are needed between chains.

Spare cells
-----------

Both levels carry spare cells for changes in metal alone after the base
layers are made. They stand in clusters on a grid over each level's logic
area, outside the SRAMs, the partitions and their halos: 180 um square in
the partition, and 240 um (east to west) by 190 um (north to south) at the
top since release 3.0 (specification, Spare cells). ``runs/spare_cells.csv`` lists every cluster with its place and
cells (``make spare-map``, from the routed layouts).

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells of a cluster
     - Spare cells
   * - ``desync_part``
     - 22
     - ``sdfrbpq_1``, ``inv_1`` x2, ``nand2_1`` x2, ``nor2_1`` x2,
       ``nand2b_1``, ``nor2b_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``
     - 264 a copy
   * - ``desync_top``
     - 22
     - ``sdfrbpq_1``, ``inv_1``, ``nand2_1``, ``nor2_1``, ``nand2b_1``,
       ``a21oi_1``, ``mux2_1``
     - 154

Each cluster also has one ``tielo`` and one ``tiehi`` cell, named
``spare_NN_tielo_1`` and ``spare_NN_tiehi_2``. Every input of a spare gate
is on the cluster's tie-low net, and its output is open. The gates and
ties are ``dont_touch``. The spare flop's data input is tied low and its
reset input high, its clock is an ungated leaf of the ``clk`` tree, and it
is stitched into a scan chain like any other flop, so a flop taken into
use keeps its clock and its scan path.

A metal-only change may use:

- any spare gate or flop, reconnected from its tie nets, with the tie
  cells kept for the inputs it leaves tied;
- the existing nets of the level, including the buffered copies of the
  synchronous resets, which are the usual source of a changed reset value
  (a configuration field resets synchronously, so a reset value from 0 to
  1 takes one ``nand2b_1`` with the old data on ``A_N`` and the reset on
  ``B``);
- new wires and vias on Metal2 to Metal5 in the partition and Metal2 to
  TopMetal1 at the top, outside the reserved Metal5 tracks.

It may not add, remove, move or resize a cell, fill included, or change
the partition's pins, its outline or the clock tree's cells. A changed
partition needs its own sign-off and new views, and the top's GDS is then
merged again with it.

No metal-only change has been made. A request of release 1.2 to reset
``FILL_TARGET`` to 24 and ``KI`` to 11 was stopped before the layout,
because release 1.1's loop did not settle at those values
(``runs/eco_reset_values.rst``), and is withdrawn. Release 2.0's reset
gains and target are kept.

Release 2.1
-----------

Release 2.1 is release 2.0 with a functional ECO on the partition
(``runs/eco21.rst``). The partition's ports, pin order, outline, SRAMs,
power grid and clock-tree buffers are those of release 2.0, so the top's
own layout is unchanged and only the partition's views and GDS are new.
Its timing views are written again from the ECO'd layout, one session a
corner, and differ from release 2.0's by the arcs of the registers that the
repair touched. The top's GDS is release 2.0's with the ECO'd partition
merged in (``flow/merge_partition.py``). The ECO starts from the
partition's routed database of release 2.0, ``build/desync_part/final.odb``,
which ``make flow`` rebuilds byte for byte, and ``make eco`` writes the
ECO'd partition into ``build/desync_part_eco``.

The loop's arithmetic changes in two places (interface manual, Loop): the
sample takes the fill less the words that the tributary's NCO has released
and the pacer has not yet played, saturated to 16 bits, and the integrator
holds with the proportional term at 0 while a tributary's age is at its
cap. Without egress back-pressure the two releases differ only at visits
that follow a carry round in which the pacer refused a release. The
registers and their reset values are unchanged.

Egress back-pressure does not move the recovered clocks. ``egr_ready``
may be held low for up to the hold that never drops a packet, which the
interface manual gives (Loop) and the specification derives (Phase
detector of release 2.1). A longer hold can drop the next packet of the
tributaries whose queues fill, and each takes its reference anew.

Release 3.0
-----------

Release 3.0 is release 2.1's function built again at both levels from its
RTL, to give back cells and power that the layout stages added
(``runs/recovery30.rst``). The function, registers, ports, pin order,
outline, floorplan, SRAM places and the top's abstract are those of
release 2.1, and the bench is the same. Every other view is new: the
partition's and the top's netlists, Liberty views, SPEF and GDS.

For chip integration, three things change. The block's SRAMs are clocked
0.2 ns ahead of the registers around them at the slow corner; the clock's
insertion at the slow corner is 3.381 ns (release 2.1: 3.549 ns) and its
skew across both levels 0.511 ns (0.666 ns), by ``make check-clock`` in
the release run of 8dd7ad8, whose layouts are 33640a1's. The hold cells that release 2.1 put on scan hops and
port paths are fewer, since the repair on routed wires keeps 0.08 ns of
hold at both levels. The spare-cell clusters at the top stand on a grid of
240 by 190 um, 22 clusters in place of 27 (specification, Spare cells).
Each level's workload power is 42.555 mW for a partition and
187.465 mW for the block (release 2.1: 43.135 and 189.781 mW), and its
cells as placed 32,622 a partition and 16,830 at the top (release 3.0's
release run, ``runs/release.rst``).

Release 3.1
-----------

Release 3.1 mends four faults of release 3.0 and is laid out anew at both
levels. For chip integration, these change:

- The XGEM and bandwidth-map ports lie on the west edge of the band, on
  Metal5 beside the grant map, between 27.7 and 193.7 um from the south
  edge (Ports and placement). The top's abstract changes with them. The
  partition's pins, pin order and outline are release 3.0's.
- Reference events and samples are held until the tributary's next visit,
  so two ``REF_RESTART`` writes, or the top's own write and one by
  software, make every tributary take its reference anew (Loop bring-up).
- An AXI4-Lite access that ``aresetn`` cuts off before its handshake has
  no effect.
- Each level's workload power is 43.720 mW for a partition and 192.334 mW
  for the block, and its cells as placed 33,845 a partition and 16,975 at
  the top (release 3.1's release run, ``runs/release.rst``). The clock's
  figures are in the table below.

The hand-off views, compliance record, pin order and spare map are
release 3.1's; the pin order is unchanged but for the top's net names.

Loop bring-up
-------------

The loop needs no software to run at its reset settings: every tributary
waits after reset, playing AIS, and starts by itself once its packets have
given it a latency reference and its phase error is small, 30 to 90 ms
after its first packet at the reset gains with one packet a burst
(``runs/loop_model.rst``). The reference takes one sample a visit that
finds a new packet, so with several packets of a tributary in a burst the
reference, and with it the start, takes about 256 bursts rather than 256
packets.
Software writes, in this order, with the traffic of a tributary not yet
flowing or the tributary still waiting:

1. the flow table rows of the tributaries;
2. ``TYPE_LO`` and ``TYPE_HI`` of each partition, and ``NOM_E1`` and
   ``NOM_T1`` if the chip's clock is not 130 MHz;
3. ``KP`` and ``KI`` if other gains are wanted;
4. then the traffic.

``FILL_TARGET`` is best left at 16, where the fill's excursion is centred
in the queue and a packet may come 15.5 - L words late or early, L being
the longest packet in slots (specification, Deviation budget). A packet
dropped for lack of room makes its tributary take its reference anew, as a
sequence restart does, so each overflow costs the tributary a new
acquisition of its reference.

A change of ``KI`` while a tributary runs steps its frequency (interface
manual, Loop). ``REF_RESTART`` is written by the block itself each time
``STATUS.ref_valid`` rises, so software writes it only to make every
tributary of a partition take its reference anew. Bit 63 of a tributary's
S0 snapshot tells whether it runs, so software reads run state through
``SNAP_SEL`` and ``SNAP_S0_A``.

Measured figures
----------------

The figures below are those of the routed layouts, flat across both levels
with the parasitics of both, at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners in both modes. Insertion
is counted from the block's clock pins at the southwest corner to the
register clock pins, skew across every register of both levels. Port
budgets are the worst slack of each interface's ports against the budgets
of the specification (Sizes and margins). The IR drop is the static drop
of each level from the workload's activity, fed at the crossings above.
The chip's own share of drop, up to the feed points, comes on top.

.. figures: generated by scripts/release_table.py from the runs it names; do not edit

Figures of the layouts and runs of commit ``649e99b``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Measured
     - Run
   * - Slack across both levels, flat, func
     - at least 0 ns
     - slow setup +0.244, hold +0.319; fast setup +2.066, hold +0.078
     - ``make check-flat-timing``
   * - Slack across both levels, flat, shift
     - at least 0 ns
     - slow setup +3.886, hold +0.319; fast setup +6.290, hold +0.078
     - ``make check-flat-timing``
   * - Port budgets, ``xgem_*`` (worst of both modes, slow and fast)
     - at least 0 ns
     - in hold +0.365; in setup +0.244; out hold +0.559; out setup +1.173
     - ``make check-flat-timing``
   * - Port budgets, ``bmap_*`` (worst of both modes, slow and fast)
     - at least 0 ns
     - in hold +0.521; in setup +0.301; out hold +0.466; out setup +1.533
     - ``make check-flat-timing``
   * - Port budgets, ``egr_*`` (worst of both modes, slow and fast)
     - at least 0 ns
     - in hold +0.345; in setup +0.355; out hold +0.214; out setup +1.730
     - ``make check-flat-timing``
   * - Port budgets, ``axil_*`` (worst of both modes, slow and fast)
     - at least 0 ns
     - in hold +0.111; in setup +2.984; out hold +0.201; out setup +7.656
     - ``make check-flat-timing``
   * - Port budgets, ``scan_*`` (worst of both modes, slow and fast)
     - at least 0 ns
     - in hold +0.194; in setup +10.125; out hold +0.233; out setup +10.658
     - ``make check-flat-timing``
   * - Clock insertion from the corner pin, ``clk``
     - at most 5.1 ns
     - func_slow 3.43, func_typ 2.24, func_fast 1.59, shift_slow 3.43, shift_typ 2.24, shift_fast 1.59
     - ``make check-clock``
   * - Clock skew across both levels, ``clk``
     - at most 0.7 ns
     - func_slow 0.49, func_typ 0.35, func_fast 0.28, shift_slow 0.49, shift_typ 0.35, shift_fast 0.28
     - ``make check-clock``
   * - Clock-tree pins over 0.3 ns slew
     - 0
     - func_slow 0, func_typ 0, func_fast 0, shift_slow 0, shift_typ 0, shift_fast 0
     - ``make check-clock``
   * - Static IR drop, ``desync_part`` (VDD / VSS / together)
     - 1% a rail, 2% together
     - 0.112% / 0.167% / 0.279%
     - ``make check-ir``
   * - Static IR drop, ``desync_top`` (VDD / VSS / together)
     - 1% a rail, 2% together
     - 0.311% / 0.310% / 0.621%
     - ``make check-ir``
   * - Scan chains, flushed in the routed netlists
     - at most 400 flops a chain
     - ``desync_part`` 24 chains, longest 247, 0 bits wrong; ``desync_top`` 115 chains, longest 247, 0 bits wrong
     - ``make check-scan``
   * - Chip rules, ``desync_part``
     - 0 each
     - trunk off Metal4/Metal5 0 um, reserved-track shapes 0, unpadded cells 0, TopMetal2 shapes 0, TM2.bR 0
     - ``make check-chip-rules``
   * - Chip rules, ``desync_top``
     - 0 each
     - trunk off Metal4/Metal5 0 um, reserved-track shapes 0, unpadded cells 0, TopMetal2 shapes 0, TM2.bR 0
     - ``make check-chip-rules``

.. end of the generated figures

Estimates and checks not run
----------------------------

The following figures rest on models or assumptions, not on a measurement
of this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - Every corner's timing
     - One RC model of the platform's extraction rules, with the
       capacitance scaled by 1.12 and 0.88 for the slow and fast corners
       and no scaling of resistance.
   * - SRAM timing at the fast corner
     - The kit's fast SRAM view, characterised at -55 C where the cells'
       view is at -40 C.
   * - Power and IR drop
     - The typical corner's views only, the SRAMs' included, which give
       most of the block's power.
   * - IR drop
     - The TopMetal2 feed points above, ideal at each crossing, and the
       activity of one workload run in simulation without cell delays. The
       partitions are analysed from ``u_part0``'s activity.
   * - ``aclk`` offset
     - The window of 0 to 0.5 ns that the chip's clock unit must hold,
       applied as inter-clock uncertainty.

Not run on this block: dynamic IR drop and electromigration, signal
integrity (crosstalk delay and noise), timing with on-chip variation
beyond the flat derates of the constraints, and any test on silicon.
