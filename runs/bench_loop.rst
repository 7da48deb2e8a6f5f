Loop runs of the testbench on revision B
========================================

The cold_start and loop_gap runs start tributaries of every partition from
a cold start at fast nominal rates (KP 15, KI 2, FILL_TARGET 8, FILL_SHIFT
7, 16 sources of 1-slot packets on one allocation). Moved to revision B,
both failed. In cold_start, tributaries that had started went back to
waiting and each partition dropped about 876 packets. In loop_gap, no
tributary was running at visit 640.

Cause
-----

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
---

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
-----------

With the fastest gains the registers allow, the integrator carries only a
small part of a source's offset within the run, because its time constant
is over 10,000 visits. The proportional term carries the rest, so I >>> KI
is still moving at the end of the run. The bench compares it with the
model's band over source phases widened by half the band. In the passing
run tributary 200 (E1, +50 ppm) read 225 against a band of -50 to 137,
which the widening takes to 230.

The two runs take 32 s together, against 15 s before, which adds to the
time of the bench check.
