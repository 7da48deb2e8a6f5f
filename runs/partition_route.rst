Partition route
===============

The partition was taken from its synthesized netlist to GDS by
OpenROAD-flow-scripts, with the project's floorplan, grid, scan, clock and
repair scripts as the flow's hooks. The outline came from the synthesized
area at 60% (816.48 by 1746.36 um). Each stage takes under a minute: floorplan
7 s, placement 10 s, clock tree and repair 28 s, routing 52 s, final
database and GDS 17 s, views 6 s.

Slivers on the SRAM supply
--------------------------

The first route left 204 violations, all on the supply::

    202 violation type: Min Width    (VSS on TopMetal1)
      2 violation type: Metal Spacing (VDD on TopMetal1)

The grid script that splits the stacks on the turned SRAMs' supply rows put
the Metal5 to TopMetal1 via where the grid had centred the stack, on the
pin. With the wider partition a strap crossed the pin's end, and the via
stood 0.25 um past the strap's edge (strap 358.50 to 360.70 um, via to
360.95 um). The upper via now sits on the strap's centre line, and the lower
one stays on the pin.

Capture registers
-----------------

After placement repair each 512x64 read ran through two buffers (the SRAM's
output capacitance limit is met only with a short wire), because the global
placer had pulled the capture registers towards their loads. At the top this
read missed by 0.60 ns with ideal clocks. A script now moves each capture
register and its buffers beside its data pin after global placement, and the
legal placement settles them. The tree builder then clocks the 127 capture
registers found (64 and 63, one of bank 1 sits behind another cell) 0.2 ns
after their SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Fixed
   * - Router violations
     - 204
     - 0
   * - Global route overflow (adjusted capacity)
     - 4008
     - 296 (0 edges short of tracks)
   * - Antenna violations after repair
     - 0
     - 0
   * - Setup WNS after tree and repair (flow)
     - +0.366 ns
     - +0.412 ns
   * - Clock latency, skew (tree builder)
     - 1.12 to 1.57 ns, 0.44 ns
     - 1.11 to 1.60 ns, 0.49 ns

The skew includes the 0.2 ns built on purpose at the capture registers. The
global router's adjustments were lowered (Metal2 0.3, Metal3 and Metal4 0.2,
Metal5 0.3) once the first route showed free tracks everywhere.

Sign-off slack check
--------------------

``signoff run --only slack,electrical`` on the routed partition::

    figures: period_ns=7.692 setup_slack_ns=0.14899 hold_slack_ns=-0.034788
    fail hold/func/fast_1p32V_m40C: -0.034787 ns (at least 0),
      u_sequencer.tap_wdata[59]$_SDFF_PP0_/Q to u_sequencer.g_tap[0].u_sram.rdata[62]$_DFF_P_/SCD;
      23 of 12599 endpoints miss, by 0.25 ns in all
    fail port_buffers: 26 ports meet logic with no buffer or pad between: scan_in[0], ...

The hold misses are scan hops into the tap SRAMs' capture registers at the
fast corner, which the flow's repair held at +0.100 ns on its own
extraction. The scan ports have no buffer because the ports are buffered
before the chains are stitched, so the stitch joins each scan input port
straight to its first flop.

Not checked
-----------

The partition's DRC, LVS, IR drop and antenna check of the GDS were not run.
The views were written from this database, but the top has not routed.
