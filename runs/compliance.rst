Chip-rule compliance of the routed layouts
==========================================

The chip-rule script was run on the routed databases of both levels at commit ``649e99b`` by ``make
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
     - ``074bc60c804d``
     - 2026-12-27 05:23 UTC
   * - ``desync_top``
     - ``build/desync_top/final/desync_top.def``
     - ``863c53fe4bf7``
     - 2026-12-27 05:32 UTC

Figures
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - ``desync_part``
     - ``desync_top``
   * - Clock trunk um off Metal4 and Metal5
     - 0.0
     - 0.0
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

Every figure is zero, so both levels meet the chip rules.

The top's figures count the top's own shapes and cells. The partitions' are counted in the
partition's database, which every copy shares. The TM2.bR figure covers the block's own TopMetal2,
and the chip's straps over the block are checked by the chip.

Excerpt
-------

``desync_part``:

::

    design build/desync_part/final/desync_part.def: 72843 instances, 34209 nets
    clock trunk nets: 831 (0 unrouted), tree depth clk 14
    listed masters (six or more LEF pins): 39, instances: 14960
    TM2.bR pairs checked among 0 TopMetal2 shapes: no qualifying pair
    ok   clock trunk um off Metal4 and Metal5: 0.0
    ok   unrouted clock trunk nets: 0
    ok   shapes in reserved Metal5 tracks: 0
    ok   unpadded listed cells: 0
    ok   shapes on TopMetal2: 0
    ok   TM2.bR spacing violations: 0
    chip rules: PASS

``desync_top``:

::

    design build/desync_top/final/desync_top.def: 68273 instances, 16084 nets
    clock trunk nets: 354 (0 unrouted), tree depth clk 18, aclk 16, ref_clk 2
    listed masters (six or more LEF pins): 39, instances: 5513
    TM2.bR pairs checked among 0 TopMetal2 shapes: no qualifying pair
    ok   clock trunk um off Metal4 and Metal5: 0.0
    ok   unrouted clock trunk nets: 0
    ok   shapes in reserved Metal5 tracks: 0
    ok   hardened blocks off the reserved track grid: 0
    ok   unpadded listed cells: 0
    ok   shapes on TopMetal2: 0
    ok   TM2.bR spacing violations: 0
    chip rules: PASS
