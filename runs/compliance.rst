Chip-rule compliance of the routed layouts
==========================================

The chip-rule script was run on the routed databases of both levels at commit ``5e5fb2e`` by ``make
compliance``, which writes this record. Each level was checked with:

    python3 scripts/check_chip_rules.py --def build/desync_part/final/desync_part.def --report
    python3 scripts/check_chip_rules.py --def build/desync_top/final/desync_top.def --report --lef build/desync_part/views/desync_part.lef

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF
     - SHA-256
     - Written
   * - ``desync_part``
     - ``build/desync_part/final/desync_part.def``
     - ``93d618a5ed2f``
     - 2026-12-24 17:09 UTC
   * - ``desync_top``
     - ``build/desync_top/final/desync_top.def``
     - ``8cf0d18f1fa8``
     - 2026-12-24 17:09 UTC

Figures
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - ``desync_part``
     - ``desync_top``
   * - Clock trunk um off Metal4 and Metal5
     - 6901.81
     - 3386.6
   * - Shapes in reserved Metal5 tracks
     - 0
     - 0
   * - Unpadded listed cells
     - 0
     - 0
   * - Shapes on TopMetal2
     - 0
     - 0
   * - TM2.bR spacing violations
     - 0
     - 0
   * - TM2.bR closest spacing
     - no pair of TopMetal2 lines in reach of the rule
     - no pair of TopMetal2 lines in reach of the rule

Not every figure is zero, so the chip rules are not met: clock trunk um off Metal4 and Metal5 at
``desync_part`` (6901.81), clock trunk um off Metal4 and Metal5 at ``desync_top`` (3386.6). Each
stays listed in ``signoff/pending`` and in the README until it is zero.

The top's figures count the top's own shapes and cells. The partitions' are counted in the
partition's database, which every copy shares. The TM2.bR figure covers the block's own TopMetal2,
and the chip's straps over the block are checked by the chip.

Excerpt
-------

``desync_part``:

::

    design build/desync_part/final/desync_part.def: 70082 instances, 29771 nets
    clock trunk nets: 527 (0 unrouted), tree depth clk 13
    listed masters (six or more LEF pins): 39, instances: 13891
    TM2.bR pairs checked among 0 TopMetal2 shapes: no qualifying pair
    FAIL clock trunk um off Metal4 and Metal5: 6901.81
    ok   unrouted clock trunk nets: 0
    ok   shapes in reserved Metal5 tracks: 0
    ok   unpadded listed cells: 0
    ok   shapes on TopMetal2: 0
    ok   TM2.bR spacing violations: 0
    chip rules: FAIL

``desync_top``:

::

    design build/desync_top/final/desync_top.def: 66965 instances, 14501 nets
    clock trunk nets: 247 (0 unrouted), tree depth clk 16, aclk 14, ref_clk 5
    listed masters (six or more LEF pins): 39, instances: 5416
    TM2.bR pairs checked among 0 TopMetal2 shapes: no qualifying pair
    FAIL clock trunk um off Metal4 and Metal5: 3386.6
    ok   unrouted clock trunk nets: 0
    ok   shapes in reserved Metal5 tracks: 0
    ok   hardened blocks off the reserved track grid: 0
    ok   unpadded listed cells: 0
    ok   shapes on TopMetal2: 0
    ok   TM2.bR spacing violations: 0
    chip rules: FAIL
