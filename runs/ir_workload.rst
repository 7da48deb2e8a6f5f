IR drop from the workload
=========================

The static IR-drop check (``make check-ir``, ``scripts/ir_drop.tcl``) took
its current from an activity of 0.1 on every net, because the bench wrote no
activity for it. It now reads the activity of the bench's workload run
(``+test=workload``). The run is simulated on the routed netlists of both
levels, so every net of the layout has a signal of the same name. A wrapper
around the bench (``scripts/workload_activity.sv``) dumps the nets of the top
and of ``u_part0`` over the sustained ingress window only, 12,210 cycles from
355.47 us to 449.39 us, and the bench must pass. The partition is analysed
with the activity of ``u_part0``, the top with its own. The bench itself is
unchanged.

A dump of the RTL was tried first. It matched only the partition's 327 ports
of 108,417 pins, because the routed netlist is flat and its nets carry the
RTL's hierarchy in their names. The check now fails below 90% of the pins
annotated, and fails when the activity file is missing. The 0.1 estimate is
still available with ``ACTIVITY_ESTIMATE=1``, and every figure is then
marked as an estimate.

The feed points of the partition were the chip's TopMetal2 straps counted
from the partition's own origin. They are now counted from the block's
origin, as the chip lays them, which puts them 10.8 um lower in the
partition (VDD from 14.2 um, VSS from 64.2 um). With the estimate the
partition's figures stay at 0.065% and 0.061%.

Run
---

``make THREADS=4 check-ir`` on the routed and filled layouts of both levels
of commit ``83ed2a7``, whose flow, constraints and RTL are unchanged up to
``ea6a8da``. The workload simulation
took 107 s for 62,145 cycles and wrote a dump of 181 MB. Both IR runs
together took 17.5 s, against 5.8 s with the estimate.

::

   workload run: 107 s
   activity dump from 355470396
   activity dump to 449389716
   power source: workload activity build/bench/workload.vcd under workload_activity/bench/dut/u_part0, 108417 of 108417 pins annotated
   VDD feed points: 1422, on TopMetal2 straps at y = 14.20 um and every 100 um above
   ir drop desync_part VDD: 0.064% of 1.20 V
   VSS feed points: 1343, on TopMetal2 straps at y = 64.20 um and every 100 um above
   ir drop desync_part VSS: 0.060% of 1.20 V
   power source: workload activity build/bench/workload.vcd under workload_activity/bench/dut, 50676 of 50676 pins annotated
   ir drop desync_top VDD: 0.047% of 1.20 V
   ir drop desync_top VSS: 0.041% of 1.20 V
   ok   ir_drop_VDD_levels_pct 0.111 (max 2)
   ok   ir_drop_VSS_levels_pct 0.101 (max 2)

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Activity 0.1 (before)
     - Workload (after)
     - Limit
   * - partition
     - worst drop, VDD
     - 0.065% (0.79 mV)
     - 0.064% (0.76 mV)
     - 1%
   * - partition
     - worst drop, VSS
     - 0.061% (0.74 mV)
     - 0.060% (0.72 mV)
     - 1%
   * - top
     - worst drop, VDD
     - 0.048% (0.57 mV)
     - 0.047% (0.57 mV)
     - 1%
   * - top
     - worst drop, VSS
     - 0.042% (0.50 mV)
     - 0.041% (0.50 mV)
     - 1%
   * - both
     - VDD, partition and top added
     - 0.113%
     - 0.111%
     - 2%
   * - both
     - VSS, partition and top added
     - 0.103%
     - 0.101%
     - 2%
   * - partition
     - power, typical corner
     - 65.3 mW
     - 28.4 mW
     -
   * - partition
     - average drop, VDD
     - 11.4 uV
     - 4.3 uV
     -
   * - top
     - power, typical corner, partitions excluded
     - 38.6 mW
     - 14.7 mW
     -
   * - top
     - average drop, VDD
     - 9.9 uV
     - 4.3 uV
     -

The workload cuts the power of both levels and their average drop by more
than half, but the worst drop hardly moves. It lies at clock buffers
(``clkbuf_7_1_0_clk`` in the partition, ``clk_trunk_east_2`` at the top),
whose current is set by the clock and not by the dump.

Not covered
-----------

- The activity comes from a simulation without cell delays, so glitch power
  is missing.
- The partition is analysed with the activity of ``u_part0`` alone. The
  workload spreads its tributaries over all four partitions.
- The partition instances carry no power in the top's analysis, since their
  views have no power model. The top's drop therefore assumes that each
  partition is fed by its own crossings of the chip's straps.
- Only the static drop at the typical corner (1.20 V) is analysed, with
  ideal sources at the feed points. Dynamic drop and electromigration are
  not checked.
- The sign-off command's IR check was not run for this record.
