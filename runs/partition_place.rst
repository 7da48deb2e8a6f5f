Partition placement
===================

The partition was placed at TAPS 7 on an outline of 790.08 by 2080.26 um,
which puts the synthesized cells with their scan twins at 60.3% of the core
less the SRAMs. The SRAMs stand as columns in two tiers, the pins on the
south edge, and the grid is built as planned (see ``partition_place.png``).
Floorplan, placement and views take about 8 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +0.222 ns
   * - Total negative slack
     - 0
   * - Worst hold slack, before repair
     - -0.760 ns
   * - Utilization after repair
     - 64.1%
   * - Scan flops
     - 7,223
   * - Padded masters
     - 39

The worst paths are the 512x64 reads, from the SRAM's clock to its capture
register. Every SRAM read, from ``place_macro_reads.rpt``::

    0.237    RM_IHPSG13_1P_512x64_c2_bm_bist    u_buffer.g_bank[0].u_sram.u_macro -> u_buffer.g_bank[0].u_sram.rdata[57]$_DFF_P_/D
    0.222    RM_IHPSG13_1P_512x64_c2_bm_bist    u_buffer.g_bank[1].u_sram.u_macro -> u_buffer.g_bank[1].u_sram.rdata[0]$_DFF_P_/D
    1.420    RM_IHPSG13_1P_64x64_c2_bm_bist     u_sequencer.g_tap[0].u_sram.u_macro -> u_sequencer.g_tap[0].u_sram.rdata[38]$_DFF_P_/D
    1.460    RM_IHPSG13_1P_64x64_c2_bm_bist     u_sequencer.g_tap[1].u_sram.u_macro -> u_sequencer.g_tap[1].u_sram.rdata[21]$_DFF_P_/D
    1.526    RM_IHPSG13_1P_64x64_c2_bm_bist     u_sequencer.u_s0_sram.u_macro -> u_sequencer.u_s0_sram.rdata[5]$_DFF_P_/D
    1.521    RM_IHPSG13_1P_64x64_c2_bm_bist     u_sequencer.u_s1_sram.u_macro -> u_sequencer.u_s1_sram.rdata[26]$_DFF_P_/D

Both 512x64 reads keep about 0.22 ns with ideal clocks, close to the 0.34 ns
of the specification's budget less the wire to the capture register. They
hold only if the clock tree clocks each of these SRAMs ahead of its capture
registers. No logic path inside the partition needs pipelining at this stage.

The worst hold path runs from ``u_sequencer.tap_wdata[10]`` into the tap
SRAM's data pin, whose hold time at the slow corner is the whole miss. Hold is
repaired after the clock tree.

Repair added 268 port buffers, 361 buffers on long and heavy nets, and 1,246
tie cells, most of them on the SRAMs' tied BIST and mask pins. They raise
the utilization by about four points, which the floorplan check allows.

Floorplan check
---------------

``make check-floorplan`` passes on the placed partition::

    utilization 64.1% (target 60%)
    cells inside macro keep-outs: 0
    reserved Metal5 tracks: 991, unblocked: 0
    special Metal5 shapes in reserved tracks: 0
    signal Metal5 shapes in reserved tracks: 0
    signal wires above Metal5: 0
    scan flops: 7223, plain flops: 0
    desync_part: PASS (0 faults)

It was seen to fail on a copy of the placed DEF in which P0 was turned to
``N`` instead of ``W``::

    FAIL macro u_buffer.g_bank[0].u_sram.u_macro is turned N, not W
    FAIL 2280 cells inside macro keep-outs
    desync_part: FAIL (2 faults)

Not checked
-----------

Placement padding cannot be read from a DEF, so the check does not count
unpadded cells. The scan chains are not stitched, so chain length and order
are not checked. The partition's port budgets are not yet in its sign-off
configuration, so ``signoff run --early`` fails its sdc check on every port
(``no [[timing.port]] gives input_ns``). Its exceptions and constrained
checks pass.
