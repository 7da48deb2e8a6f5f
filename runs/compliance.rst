Chip-rule compliance of the routed layouts
==========================================

The chip-rule script was run on the routed databases of both levels at commit ``569f7ac`` by ``make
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
     - ``f7eb77d9e439``
     - 2026-12-24 22:36 UTC
   * - ``desync_top``
     - ``build/desync_top/final/desync_top.def``
     - ``e3280f1d3e86``
     - 2026-12-24 22:39 UTC

Figures
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - ``desync_part``
     - ``desync_top``
   * - Clock trunk um off Metal4 and Metal5
     - 781.13
     - 24.19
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
``desync_part`` (781.13), clock trunk um off Metal4 and Metal5 at ``desync_top`` (24.19). Each stays
listed in ``signoff/pending`` and in the README until it is zero.

The top's figures count the top's own shapes and cells. The partitions' are counted in the
partition's database, which every copy shares. The TM2.bR figure covers the block's own TopMetal2,
and the chip's straps over the block are checked by the chip.

Excerpt
-------

``desync_part``:

::

    design build/desync_part/final/desync_part.def: 73331 instances, 33740 nets
    clock trunk nets: 572 (0 unrouted), tree depth clk 13
    listed masters (six or more LEF pins): 39, instances: 13890
    TM2.bR pairs checked among 0 TopMetal2 shapes: no qualifying pair
    FAIL clock trunk um off Metal4 and Metal5: 781.13
    ok   unrouted clock trunk nets: 0
    ok   shapes in reserved Metal5 tracks: 0
    ok   unpadded listed cells: 0
    ok   shapes on TopMetal2: 0
    ok   TM2.bR spacing violations: 0
    chip rules: FAIL

``desync_top``:

::

    design build/desync_top/final/desync_top.def: 68509 instances, 16042 nets
    clock trunk nets: 303 (0 unrouted), tree depth clk 17, aclk 15, ref_clk 5
    listed masters (six or more LEF pins): 39, instances: 5433
    TM2.bR pairs checked among 0 TopMetal2 shapes: no qualifying pair
    FAIL clock trunk um off Metal4 and Metal5: 24.19
    ok   unrouted clock trunk nets: 0
    ok   shapes in reserved Metal5 tracks: 0
    ok   hardened blocks off the reserved track grid: 0
    ok   unpadded listed cells: 0
    ok   shapes on TopMetal2: 0
    ok   TM2.bR spacing violations: 0
    chip rules: FAIL
