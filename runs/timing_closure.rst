Timing kept after the closure changes
=====================================

The clock, routing and RTL changes of the closure were merged and both
levels rebuilt from synthesis. The partition kept its timing. The top
failed sign-off's electrical and slack checks, and the repair on routed
wires (``flow/eco_hold.tcl``, the scripted ECO stage) was changed at the
causes. Figures are from ``signoff run signoff/desync_*.toml --only
slack,electrical,clocks,routing,antenna`` on the build of each commit, and
flat from ``make check-flat-timing``.

Causes
------

First build of the merged branches (6f6c7e1), top::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst _09181_/A 2.595 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_xgem_parser.ing_data[18]$_DFFE_PP_/Q 313.5 fF (at most 300)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ref_rst_n
    fail hold/func/fast_1p32V_m40C: -0.001008 ns (at least 0), u_ref_counter.sync_bin[3]$_DFF_P_/Q to u_ref_counter.ref_count[3]$_DFFE_PP_/D

- The parser's ingress registers now drive all four partitions' ``in_*``
  pins a step later, over the band. Sign-off's slow extraction gives about
  12% more wire capacitance than the flow's one typical model, which the
  repair had met exactly.
- ``ref_rst_n`` meets its test-mode bypass mux directly. The flow buffers
  no port under case analysis, and a hold cell had buffered it by chance
  before.
- The hold miss is launched and captured by ``clk`` registers on two
  branches of the trunk, 0.44 ns apart at the fast corner. The repair had
  met 0.08 ns on the flow's extraction, and sign-off read the trunk's wide
  Metal4 and Metal5 wires lower.

Fix
---

- Every input port whose net meets logic, other than a clock, gets a
  ``sg13g2_buf_4`` of its own in the repair (``ref_rst_n``, ``test_mode``,
  ``scan_en``, some ``bmap_*`` bits at the top).
- ``repair_design`` runs with 20% slew and capacitance margin before the
  timing repair.
- The hold margin of the repair is set by level: 0.08 ns in the partition
  and 0.15 ns at the top. A first run with 0.2 ns at both levels passed too,
  but added about 3,000 hold buffers to each partition (36,125 cells a
  copy), which the partition did not need.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Partition setup / hold (ns)
     - Top setup / hold (ns)
     - Top electrical
     - Cells, partition / top
   * - 6f6c7e1, merged branches
     - +0.120 / +0.043
     - +0.275 / -0.001
     - 1 slew, 5 capacitance, 1 bare port
     - not counted
   * - 74a6d66, margin 0.2 ns at both levels
     - +0.084 / +0.069
     - +0.227 / +0.041
     - pass
     - 36,125 / 18,493
   * - 35371c6, margin by level
     - +0.114 / +0.054
     - +0.072 / +0.058
     - pass
     - 33,145 / 16,663

Flat across both levels on 35371c6: setup +0.158 ns at the slow corner,
hold +0.155 ns at the fast corner (``func``); ``shift`` +5.077 and
+0.155 ns.

The cells as placed rose from 131,916 (83ed2a7) to 149,213 (4 x 33,139 +
16,657, sign-off's count). Most of the rise is hold buffers: the tree and global-route
repairs hold a 0.2 ns margin (``HOLD_SLACK_MARGIN``) since the trunk moved
to wide Metal4 and Metal5 wires (``runs/clock_closure.rst``), and
``sg13g2_buf_1`` went from 2,922 to about 5,600 a partition. The
requirement's "about 134,000 cells" is exceeded by 11% on that account.

Not run: the repair is judged on the flow's one RC model. Reading
sign-off's own per-corner parasitics into the repair would remove the
margins, but it would make the layout depend on a sign-off run.
