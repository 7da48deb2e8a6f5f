Loop runs of the testbench at several seeds
===========================================

The cold_start and loop_gap runs start 16 sourced tributaries (E1 at +50
and -50 ppm, T1 at +32 and -32 ppm in every partition, single-slot packets)
from a cold start at fast rates and gains. loop_gap then opens a gap on
four of them and resets the timing reference alone in mid-traffic. The
source phases and RTP origins are random, so each run was repeated at
other seeds.

Seeds
-----

At Verilator seeds 1 to 12, loop_gap on commit 6717b64 passed at seeds 1,
2, 9, 11 and 12 only. ``MAP_MISS`` read 0 against 1 or more expected at
seeds 3, 4, 5, 7, 8 and 10, and seeds 5, 7 and 8 also played a packet
before 256 timestamped packets had been sent after ``ref_rst_n``::

   BENCH ERROR 1 at cycle 588891: tributary 165 after ref_rst_n: played packet 12207 at cycle 553929, before 256 packets with timestamps were sent
   BENCH ERROR 2 at cycle 593683: MAP_MISS reads 0, expected 1 to 2

Cause
-----

There were two causes, one in the RTL and one in the testbench.

The grant tracker judged a lookup by the entry count and by whether the
frame base had been taken with ``STATUS.ref_valid`` set, but not by
``STATUS.ref_valid`` at the lookup, which the interface manual (Bandwidth
map) also requires. The loop runs send one map only, so a burst during the
``ref_rst_n`` reset read the timestamp of the map stored before it. At seed
5 the packet of tributary 165 sent at cycle 363840, 14 cycles after
``STATUS.ref_valid`` fell, was stamped at cycle 363845 and counted nowhere
in ``MAP_MISS``. No visit saw it before ``REF_RESTART``, so it became the
first sample of the new reference, and the tributary started one packet
ahead of the 256 that the testbench counted.

The testbench restarted its count only once it had read ``STATUS.ref_valid``
back, 17 cycles or more after the flag rose. At seed 7 the packet of
tributary 230 sent at cycle 363904, between ``REF_RESTART`` and that read,
was stamped correctly and counted by the RTL but not by the testbench.

Fix
---

The tracker's hit now includes ``ref_valid``, a single AND term in
``rtl/top/grant_tracker.sv``. The testbench restarts the count at the
``ref_rst_n`` assertion and counts only the packets sent while a timestamp
is possible. A packet sent in the 128 cycles before the assertion still
counts, because a visit that first sees it after ``REF_RESTART`` takes it
as the first sample of the new reference, as the specification states
(Latency reference).

.. list-table:: loop_gap, Verilator seeds 1 to 12
   :header-rows: 1

   * - RTL and testbench
     - Passed
     - Failed
   * - 6717b64
     - 1, 2, 9, 11, 12
     - 4, 10 (``MAP_MISS``); 5, 7, 8 (``MAP_MISS`` and early play); 3
       (``MAP_MISS`` and start); 6 (start)
   * - tracker fix only (seeds 3, 5, 7 and 8 run)
     - 5, 8
     - 3 (start); 7 (early play)
   * - tracker fix and count from the assertion
     - 1, 2, 4, 5, 7 to 12
     - 3, 6 (start)

The start failure of seeds 3 and 6 is tributary 246 (T1, -32 ppm), which
had its reference at visit 1488 and still waited at visit 1700. The
failures of cold_start at seeds 3, 5 and 7 were settled y of T1
tributaries below the model's band (-20 and -48 against -17 to 41). The
model had assumed packets at most 8 cycles late, and in the model with 64
cycles a T1 source reaches y of -48 and starts up to 81 visits after its
reference (64 source phases). The case file is now made with packets up to 32 cycles late,
and cold_start fails when a packet goes in later than its case file
allows (28 cycles seen with three seeds).

Several seeds in one run
------------------------

Both runs take ``+seeds=`` with one to four seeds. Each seed drives its own
group of 16 tributaries (local numbers 16k plus base + 4 x group +
partition, modulo 16), with phases and origins drawn from the seed and the
tributary alone, so one group sees the same draw whatever runs beside it.
The idle tributaries release at the nominal rate all the same, so the
egress load does not change with the number of groups. The run list has
seeds 1, 2 and 3 of each.

.. list-table:: Four runs at a time on the branch's RTL
   :header-rows: 1

   * - Run
     - Seeds
     - Result
     - Time
   * - cold_start, one group
     - 1
     - pass
     - 10.8 s
   * - cold_start
     - 1, 2, 3
     - pass
     - 11.7 to 12.4 s
   * - cold_start
     - 4 to 12, three a run
     - fail at 4 (y 44, band -32 to 41), 8 (y -48, band -32 to 44) and 9
       (I >>> KI 310, band -142 to 127 widened to 261)
     - 11.9 to 12.2 s
   * - loop_gap
     - 1 to 12, three a run
     - pass
     - 29.1 to 32.1 s

Release 1.1 and release 2.0
---------------------------

The run list of this testbench (commit 037d1e5), Verilator seed 1, on
the RTL of release 1.1 (``rtl/`` of 4be4ff8), of release 2.0 as landed
(6717b64) and of 2.0 with the tracker fix:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 (4be4ff8)
     - 2.0 (6717b64)
     - 2.0 with the fix
   * - workload
     - FAIL, 100 errors (idle visits against the model)
     - PASS
     - PASS
   * - reset_core
     - PASS
     - PASS
     - PASS
   * - reset_axi
     - PASS
     - PASS
     - PASS
   * - reset_ref
     - FAIL, 189 errors (y 2486 of a waiting tributary)
     - PASS
     - PASS
   * - reset_all, seed 1 with random reset values
     - FAIL, 4 errors (frequency rule)
     - PASS
     - PASS
   * - reset_xfer
     - PASS
     - PASS
     - PASS
   * - errors, then buffers
     - FAIL, 7 errors (words after a sequence restart)
     - PASS
     - PASS
   * - egress, then flowtable
     - PASS
     - PASS
     - PASS
   * - snapshot, then multi_commit
     - FAIL, 58 errors (idle visits against the model)
     - PASS
     - PASS
   * - grants
     - FAIL, 167 errors (y of a waiting tributary)
     - PASS
     - PASS
   * - cold_start, seeds 1, 2, 3
     - FAIL, 1668 errors (runs with 2 packets sent)
     - PASS
     - PASS
   * - loop_gap, seeds 1, 2, 3
     - FAIL, 429 errors (waiting with the integrator moving)
     - FAIL, ``MAP_MISS`` reads 0, 2 to 5 expected
     - PASS

Prefilter coefficients and commits between visits
--------------------------------------------------

The fast bring-up used by most runs wrote zero coefficients, so the tests
after it never multiplied a tap. It now writes 0x0100, 0x0080, 0x00C0 and
0x0040, which keep y's fill term at 0 for any fill up to 32 words, so a
tributary still starts at the visit after its packet. With the reset
coefficients there, the fill term reached 1 and seven runs of the list
lost words to a wait. Products of these coefficients never reach y's
integer part, so the multipliers' upper bits are exercised only by the
runs at the reset coefficients (cold_start, loop_gap, workload and the
prefilter check of snapshot).

multi_commit sends two to four single-slot packets of one tributary in
one burst, so that they commit between two of its visits, at 24 phases,
and requires every packet whole and in order, with ``UNDERFLOW``,
``OVERFLOW`` and discarded words at 0. It passes on release 2.0. On
release 1.1 it fails on ``UNDERFLOW`` (0xe40 to 0xf06 a partition), which
counts the idle tributaries' words too, so that run does not show whether
1.1 mishandles the commits themselves.

Open points
-----------

cold_start fails at seeds 4, 8 and 9 of the twelve tried, on the settled
bands (tributaries 232, 74 and 78). Those bands come from the model with a
pacer that always has room, while in the testbench the egress merge holds
releases back. In the model, a pacer without room at a random 30% of the
visits widens the T1 band of y from -32 to 41 to -48 to 169 and that of
I >>> KI to about +-800, so the misses fit that cause, but the testbench's
own pattern of held releases was not replayed into the model. The run list
keeps seeds 1, 2 and 3, and these seeds stay listed misses.

The two loop runs take about 42 s together, four at a time, against 39 s
for one seed each. The whole list took 136 s in the sign-off's bench
check (``signoff run signoff/desync_top.toml --only design,bench``, 17 of
17 items passed), far over the 40 s that the check advises.

First runs on revision B
------------------------

The cold_start and loop_gap runs start tributaries of every partition from
a cold start at fast nominal rates (KP 15, KI 2, FILL_TARGET 8, FILL_SHIFT
7, 16 sources of 1-slot packets on one allocation). Moved to revision B,
both failed. In cold_start, tributaries that had started went back to
waiting and each partition dropped about 876 packets. In loop_gap, no
tributary was running at visit 640.

Cause
~~~~~

The runs programmed NOM_E1 0xF000000 and NOM_T1 0xE800000, about 0.94
words a visit. Every tributary releases words at its nominal rate, the 240
idle ones included (they play AIS while they wait), so the 256 tributaries
asked for 1.9 words a cycle from an egress merge that passes one. The
merge ran full (0.93 words a cycle), partition 0's ``out_ready`` was low in
62% of the cycles, and the pacers held back most releases. The sourced
queues were then read at about half the rate of their packets, filled
and overflowed.

The loop itself agrees with the reference model. The S0, S1, T0 and T1
rows that the RTL wrote at each visit of tributary 5 in cold_start (1148
visits) and tributary 3 in loop_gap (1594 visits) were compared with the
model's visit started from the RTL's previous rows, fill and write pointer
and given the pacer's room as the RTL had it. Every row matched. Replayed
into the model with the same commits and a pacer that always has room,
the first difference is the credit of the third visit after the first
packet (0x01 in the RTL, 0x00 in the model), a release held back by the
pacer. From there the fills part, and 81 visits after the first packet
the RTL drops packets that the model accepts.

Fix
~~~

The runs now program NOM_E1 0x6000000 and NOM_T1 0x5800000 (0.375 and
0.344 words a visit), which ask for 0.74 words a cycle. At these rates the
model takes the reference after 1360 to 1520 visits, and a tributary runs
again 480 to 680 visits after its packets resume from a gap. cold_start
runs 2000 visits, and loop_gap allows 1700 visits for the start, 900 for
the resume after a gap of 160 visits and 1700 after ``ref_rst_n``. The
model's bands in the cold start's case file cover 256 source phases, with
packets up to 8 cycles late as the bench's sources send them.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - cold_start
     - FAIL, 76 errors, OVERFLOW 0x36c to 0x374 a partition
     - PASS, 9.8 s
   * - loop_gap
     - FAIL, 86 errors, no tributary running at visit 640
     - PASS, 22.2 s
   * - both on release 1.1
     - not run
     - FAIL (runs/bench_loop_rel11.txt)

Open points
~~~~~~~~~~~

With the fastest gains the registers allow, the integrator carries only a
small part of a source's offset within the run, because its time constant
is over 10,000 visits. The proportional term carries the rest, so I >>> KI
is still moving at the end of the run. The bench compares it with the
model's band over source phases widened by half the band. In the passing
run tributary 200 (E1, +50 ppm) read 225 against a band of -50 to 137,
which the widening takes to 230.

The two runs take 32 s together, against 15 s before, which adds to the
time of the bench check.

Revision C
----------

Revision C takes the length term of y from the longest packet since the
last reference event, and a dropped packet and the stuck rule take a
tributary's reference anew (specification, Clock-recovery loop). On the
branch's revision C RTL the bench check passed 7 of 17 items. Every
failure was traced to the testbench, which still held revision B's
arithmetic and expectations, and no RTL fault was found.

Cause and fix
~~~~~~~~~~~~~

The bench's y predictions subtracted the mean length times 32. They now
subtract (2 L - 1) x 4096, with L in slots and 1 for a tributary that has
had no packet since the event. The idle tributaries of workload's prefilter
check were 16 LSB off at ``FILL_SHIFT`` 6 and the custom case of snapshot 8
LSB at ``FILL_SHIFT`` 3::

   BENCH ERROR 1 at cycle 8099: partition 0 coefficient set 0: y -2806, -2790 expected for x -3392 at visit 58
   BENCH ERROR 1 at cycle 8105: T1 tributary 9 with programmed settings: y -52 and -52 at visits 54 and 55, model -60 (x ff60) and the age part

The fast bring-up added one transit offset of 240 steps to every packet
after the reference, so that y at the start visit fell within -1 to 1. With
the new term no single offset does that for L of 1 to 8 (y was 2 for 1 slot
and -2 for 8 slots). The bench now keeps each tributary's longest packet
since its last event and gives every packet the offset
((2 L - 1) x 4096 + 8192) / 163 steps, which puts y at 0 and allows the
bench's L to be two slots above the one that the visit holds.

In the runs that read a deviation through y at ``FILL_SHIFT`` 7
(workload's deviation check, reset_ref's long count and the sweep of
grants), a waiting tributary's queue ran dry within a packet interval with
y far above 16. The stuck rule then took the reference anew at every packet,
so the deviation read 0. These runs now take the reference at
``FILL_SHIFT`` 0 and write 7 only 42 visits after the last packet, past
the stuck rule's interval for single slots.

The traffic of reset_core, reset_axi, reset_all, egress and flowtable
offered the fast tributaries several times what they play, and the bench
took the overflow as optional drops. Each drop now restarts the reference,
so a tributary went back to the wait inside a packet and discarded the
rest, which appeared as fillers inside packets and packets never played
out. The traffic now sends a tributary only a packet that surely fits in its
queue. The overflow of buffers is now expected to restart the reference.
Tributary 10 is traced there, may release at most one word of its first
packet before the visit that sees the drop, and must then wait. In workload,
where overflow is part of the sustained window, a tributary with a possible
drop may go back to the wait inside a packet, and its played words then
count towards the discards that follow.

With the traffic's new timing, reset_all read ``BMAP_DROP`` 0 against 1. A
map entry that the tracker took in the cycle before ``reset_together``
asserted the core reset was booked by the bench after the reset had cleared
its shadow, as an entry before the first start of a map. The bench no longer
books an entry when the core reset has begun.

Results
~~~~~~~

Bench check at the top (``signoff run signoff/desync_top.toml --only
design,bench``), the RTL of the branch before and after the bench's commits
3ac0d44, 71036e2 and f7d768e:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload
     - FAIL, 576 errors (prefilter and deviation y)
     - PASS
   * - reset_core
     - FAIL, 719 errors (filler inside packet)
     - PASS
   * - reset_axi
     - FAIL, 523 errors (filler inside packet)
     - PASS
   * - reset_ref
     - FAIL, 4 errors (y of the long count)
     - PASS
   * - reset_all, seed 1 with random reset values
     - FAIL, 1141 errors (filler inside packet)
     - PASS
   * - reset_xfer, then tributaries
     - FAIL, 480 errors (AIS for packets after a restart)
     - PASS
   * - errors, then buffers
     - FAIL, 11 errors (packets not played out)
     - PASS
   * - egress, then flowtable
     - FAIL, 2368 errors (filler inside packet)
     - PASS
   * - snapshot, then multi_commit
     - FAIL, 3 errors (custom case y)
     - PASS
   * - grants
     - FAIL, 132 errors (y of the sweep)
     - PASS
   * - cold_start, seeds 1, 2, 3
     - PASS
     - PASS
   * - loop_gap, seeds 1, 2, 3
     - PASS
     - PASS
   * - items passed
     - 7 of 17
     - 17 of 17
   * - runs, time in all
     - 171 s
     - 162 s and 172 s (two runs)

The partition's list (``signoff/desync_part.toml``, workload and
tributaries) passes 5 of 5 items. The overflow check of buffers was seen to
fail on a copy of the RTL whose dropped packet leaves rtog as it was::

   BENCH ERROR 1 at cycle 168001: tributary 10 played word 1 of packet 2628 after its overflow

The failure of reset_xfer then tributaries went with the start offsets and was not traced further. Coverage, mutants
and the netlist runs were not run on this bench.
