Antenna rule on the merged top GDS
==================================

The sign-off command checks antennas on the routed wires of each level, and
at the top the partition is an abstract. A gate inside a partition that a
top-level wire feeds, and a top-level gate that a partition drives, have
their wires on both sides of the partition's edge together only in the
merged GDS. The flow places a guard diode (``sg13g2_antennanp``) 8 um below
each input pin of every partition copy and beside each top-level gate that a
partition drives (``flow/antenna_guard.tcl``), 1,495 of them on the layouts
of 002fe1c, besides the router's own 14 repair diodes at the top.

``make check-antenna`` runs the kit's KLayout antenna deck on the merged GDS
of ``desync_top`` with three edits to its rules and one to the path of its
rule values, which ``scripts/check_antenna.py`` applies to a copy in the
build folder at each run. It stops if an edit does not match exactly once.
The kit's deck counts any diffusion on a net, a driver's drain included, as
a protection diode, and then holds the net to the limit with a diode (20000)
rather than 200, whichever metal joins that diffusion to the gate. The
edited deck counts a layer's area only while no diffusion has joined the
gate through that layer or a lower one, and holds every net to 200.

Each marker is traced to its input pin through GatPoly, contacts and Metal1
of the cell's GDS, and named by the routed DEF of the top or, inside a
partition, of the partition placed as that copy. A marker that the deck
reports inside a placed cell counts at every placement of that cell. The
check prints one line for each net and rule with the worst cumulative ratio
and fails on any. It also fails on a missing GDS, DEF or deck, on a KLayout
error or time-out, and on a report that is missing, unparsable or without
the section of a rule.

Results
-------

The layouts of 002fe1c were copied from the release build and not rebuilt.

.. list-table::
   :header-rows: 1

   * - Layout
     - Deck
     - Markers
     - Violations (nets)
     - Worst ratio
   * - ``desync_top`` of 002fe1c
     - edited
     - 0
     - 0
     -
   * - ``desync_top`` of 002fe1c, guard diodes removed
     - kit's
     - 0
     - 0
     -
   * - ``desync_top`` of 002fe1c, guard diodes removed
     - edited
     - 554
     - 65
     - 542.0
   * - ``antenna_bad`` (``tests/checks/antenna_bad.py``)
     - kit's
     - 0
     - 0
     -
   * - ``antenna_bad``
     - edited
     - 24
     - 2
     - 325.7

On the layout as built the check passes (``build/checks/antenna/check.log``)::

    deck run: 942 s on build/desync_top/final/desync_top.gds
    report build/checks/antenna/antenna.lyrdb: 0 markers
    markers 0, violations 0, nets 0
    FIGURE antenna_violations 0
    ok   antenna: no violation

The whole target took 15 min 48 s, nearly all of it in the deck on one core.
An earlier run of the deck with three threads took 16 min 49 s, because its
net evaluation does not use them. The check therefore runs in ``make signoff``
among the own checks and not in CI.

Bad inputs
----------

``make check-selftest`` writes ``antenna_bad``, in which a buffer drives an
inverter through 390 um of Metal2 on the inverter's side and joins the net
only through a stack up to TopMetal1. The pair is a cell placed twice, the
second time mirrored, so the markers come in the cell's coordinates, as
they would from inside a partition. The check exits 1 with::

    FAIL antenna Ant.b_Metal2 to TopMetal2 ratio 325.7 over 200 at (420.71, 10.96), net long_net_0 at u_load_0/A (sg13g2_inv_1), no diode
    FAIL antenna Ant.b_Metal2 to TopMetal2 ratio 325.7 over 200 at (420.71, 49.04), net long_net_1 at u_load_1/A (sg13g2_inv_1), no diode
    markers 24, violations 2, nets 2
    FIGURE antenna_violations 2

The kit's deck passes the same GDS, because it counts the buffer's drain.
A second case gives a missing GDS, and the check exits 2 with
``FAIL cannot check: missing file``.

On the real layout, ``tests/checks/antenna_unguarded.py`` writes the top's
GDS without the 1,495 guard diodes, each matched by its placement in the
DEF::

    python3 tests/checks/antenna_unguarded.py build/desync_top/final/desync_top.gds \
      build/desync_top/final/desync_top.def build/checks/antenna_unguarded/desync_top.gds
    python3 scripts/check_antenna.py --gds build/checks/antenna_unguarded/desync_top.gds --top desync_top \
      --def build/desync_top/final/desync_top.def --part-def build/desync_part/final/desync_part.def \
      --out build/checks/antenna_unguarded

The kit's deck finds nothing there. The edited deck, in 865 s, finds 65
nets, 53 of them over 220. The diode counts in these lines come from the DEF, which
still holds the guards::

    FAIL antenna Ant.b_Metal4 to TopMetal2 ratio 542.0 over 200 at (1504.45, 297.60), net _00144_ at max_length8002/A (sg13g2_buf_1), 1 diode, nearest 1.2 um
    FAIL antenna Ant.b_Metal4 to TopMetal2 ratio 508.0 over 200 at (1370.41, 242.88), net _00135_ at u_core_regs.g_mon\[1\].rdata\[21\]$_DFF_P_/D (sg13g2_sdfrbpq_1), 1 diode, nearest 14.8 um
    FAIL antenna Ant.b_Metal3 to TopMetal2 ratio 326.5 over 200 at (383.17, 319.39), net u_part0/in_rtp_ts[18] at u_part0/input7281/A (sg13g2_buf_1), no diode, port in_rtp_ts[18] on top net u_distributor.g_part\[0\].rtp_ts\[18\], 1 diode, nearest 20.6 um
    FAIL antenna Ant.b_Metal4 to TopMetal2 ratio 280.6 over 200 at (2901.24, 489.48), net u_part3/in_valid at u_part3/input7320/A (sg13g2_buf_1), no diode, port in_valid on top net u_distributor.in_valid\[3\], 1 diode, nearest 186.7 um
    markers 554, violations 65, nets 65
    FIGURE antenna_violations 65

Sixty of the 65 are top-level gates that a partition output drives: the D
inputs of 24 ``u_core_regs`` monitor flops, 16 output-port buffers, 12
``max_length`` buffers and 8 other buffers and gates. The other five
are partition input buffers in ``u_part0`` and ``u_part3``. Each breaks the
limit first at Metal3 (17 nets) or Metal4 (48 nets), where no diffusion has
joined the gate yet. In the layout as built, the guard diode lies within
28.1 um of the gate on 63 of these nets, and on the other two it sits at the
partition's pin, 127.9 um and 186.7 um from the gate. With the guards in
place none of these nets reaches the limit, so the flow needs no change.

Not checked
-----------

The chip's wires to the block's ports are not part of this GDS. The
partition is checked only inside the top, where all four copies are in the
merged GDS. A marker in a cell that the kit's standard-cell GDS does not
hold, such as an SRAM, would be named by the nearest input pin and marked
so. None occurred.
