Egress holds in the loop runs
=============================

When the egress merge or ``egr_ready`` holds words back, the pacer's request
queue fills and ``release_room`` falls. A release due at that visit stays in
S1 as a credit, and release 2.0's detector, which reads the fill alone, takes
the held words as phase error. This record gives how often that happens in
the testbench's loop runs on release 2.0, and the runs that show the pull on
the recovered clock, which release 2.0 misses and release 2.1 must pass.

Pacer without room on release 2.0
---------------------------------

``scripts/hold_probe.sv`` wraps the testbench and reads, at stage 10 of every
visit of every partition, ``release_room``, whether a release is due (carry
or credit), the credit as read from S1, the pacer's queued requests and those
of the visited tributary (``make hold-probe``, RTL of 9fa411d). Visits are
counted while the loop runs' sources send, and in the workload over its
sustained window and over the whole run, whose earlier checks hold the
egress on purpose. Held is the share of the visits with a release due at
which the pacer had no room.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Visits
     - No room, % of visits
     - Held, % of releases due
     - Credit at the visit, mean and largest
     - Requests queued, mean and largest
   * - cold_start, seeds 1, 2, 3
     - 0 / 1 / 2 / 3
     - 135,639 each
     - 15.5 / 15.7 / 16.8 / 15.7
     - 26.5 / 26.2 / 26.9 / 27.1
     - 0.13 to 0.14, 2
     - 3.7 to 3.8, 7
   * - cold_start, seeds 4, 5, 6
     - 0 / 1 / 2 / 3
     - 135,641 each
     - 17.1 / 16.1 / 16.3 / 14.5
     - 27.8 / 27.2 / 27.0 / 26.2
     - 0.13 to 0.15, 2
     - 3.5 to 4.1, 7
   * - cold_start, seeds 7, 8, 9
     - 0 / 1 / 2 / 3
     - 135,640 each
     - 14.5 / 14.5 / 17.1 / 13.9
     - 25.5 / 25.9 / 26.5 / 25.2
     - 0.13 to 0.14, 2
     - 3.5 to 3.8, 7
   * - cold_start, seeds 4, 8, 9
     - 0 / 1 / 2 / 3
     - 135,639 each
     - 15.5 / 15.1 / 17.0 / 14.0
     - 26.9 / 26.5 / 26.4 / 25.2
     - 0.13 to 0.14, 2
     - 3.5 to 3.7, 7
   * - workload, sustained window
     - 0 / 1 / 2 / 3
     - 6,105 each
     - 0.0 / 0.4 / 0.3 / 0.0
     - 0.0 / 4.2 / 2.0 / 0.0
     - 0.003 to 0.007, 4 to 8
     - 0.3 to 0.5, 6 or 7
   * - workload, whole run
     - 0 / 1 / 2 / 3
     - 271,130 each
     - 2.5 / 3.8 / 4.7 / 3.9
     - 9.2 / 14.7 / 17.4 / 14.4
     - 0.36 to 0.40, 43 to 48
     - 1.5 to 1.7, 7

Each seed run alone gives the same figures within a point (14.5 to 15.9% of
the visits without room, 27.4 to 29.1% of the releases held). The figures
above are mostly the 240 idle tributaries, which release AIS at the nominal
rate. The sourced tributaries lose less: 10.4 to 14.6% of their due releases
over a run, and from 0.1 to 37.5% for single tributaries, depending on where
they fall in the visit order. A tributary's own request was never still
queued at its next visit in the cold start, and at most one was in the
workload.

``tests/cases/hold_cold_start.txt`` holds, for the model to replay, whether
the pacer had room at each of the 2,120 visits of tributary 57 (T1 at -32
ppm, seed 8, partition 0) from the sources' start in the run at seeds 4, 8
and 9, where it misses its band. It had no room at 247 visits (11.7%) and 74
of its 795 due releases were held (9.3%).

Seeds 4, 8 and 9
----------------

Each seed alone passes cold_start, and three seeds in one run fail at
tributaries that change with the set of seeds. In the run at seeds 4, 8 and
9, y of tributary 57 over its last 620 visits spans -33 to 41 with a
standard deviation of 19 LSB, and averages +10 at the visits that read a
credit against -0.6 at the others (tributary 143: +12 against -1.3). A
single snapshot at the end is compared with the model's band, so the run
fails when a visit near the end reads the pull::

   BENCH ERROR 1 at cycle 268255: tributary 57 (seed 8): y 41, model band -33 to 25
   BENCH ERROR 2 at cycle 269483: tributary 143 (seed 9): y 44, model band -32 to 28

Runs that release 2.1 must pass
-------------------------------

``tb/release21_runs.txt`` lists three runs, which ``make bench-release21``
runs on the simulator. They stay out of the sign-off's run list until release
2.1 is the design's RTL, because release 2.0 misses them.

cold_start at seeds 4, 8 and 9 is the run above.

egress_hold starts the cold start's sources (seed 1 unless ``+seeds`` says
otherwise) and, once they run, reads the integrator of every source over 384
visits without holds and then over 384 visits in which ``egr_ready`` is low
for 8 visits in every 48. Each stretch leaves the pacers of every partition
short of room for about 35 visits, and a source's credit reaches 4 to 10
words. The run requires a credit of 3 or more in every partition's
snapshots, no drop, no AIS after a start, and the integrator within the
limit below over the held window.

gap_hold starts one E1 tributary a partition (single-slot packets at +50
ppm) at 0.75 words a visit, moves it to the nominal E1 rate, which the age
term of y assumes, and stops its packets. ``egr_ready`` is low from the gap's
start for 1,300 visits, past the age's cap of 1,023. 200 visits after the
hold the tributary must play holdover (frequency without the proportional
term) with its integrator within the limit below of its value before the
gap.

Limit. Holdover plays nominal + (I >>> ``KI``), and the gap-rate criterion
holds the played rate within 1 ppm of its settled value. At the reset gains
(``FILL_SHIFT`` 4, ``KI`` 5) y carries 8 LSB a word, so 1 ppm (16.9 LSB of
F for E1, 12.75 for T1) is 67.7 word-visits of phase error summed by the
integrator for E1 and 51.0 for T1. The runs use the fast gains (``FILL_SHIFT``
7, ``KP`` 15, ``KI`` 2), 64 LSB of y a word, and the limit on the
integrator's move is the same phase error: 4,330 LSB for E1 and 3,264 for
T1. The fast gains weigh the integrator 128 times as much as the reset gains,
so a limit in ppm of the run's own F would sit below the loop's noise
(free windows move by up to 716 LSB).

Release 2.1 is the RTL difference of ``rel21`` (fbf3492) on this branch, in
a scratch tree. Times are one run at a time on the sign-off's simulator
(Verilator) on an idle machine, and in brackets on the team's simulator with
its build (``make bench-release21``); both give the same verdicts and
figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0
     - Release 2.1
     - Time on 2.1
   * - ``+test=cold_start +seeds=4,8,9``
     - FAIL, 2 errors (y 41 and 44 above their bands)
     - PASS
     - 7.9 s (36 s)
   * - ``+test=egress_hold``
     - FAIL, 16 errors: every source's integrator moved by 6,251 to
       31,872 over the held window (-232 to 112 without holds)
     - PASS: moved by 341 at most (78 without holds), credits up to 5 to
       10 in the snapshots
     - 9.8 s (32 s)
   * - ``+test=gap_hold``
     - FAIL, 4 errors: integrator moved by 3,268,000 to 3,280,237,
       holdover 822,127 to 822,414 LSB above nominal
     - PASS: moved by 521 to 749, none of it after the hold
     - 11.5 s (33 s)
   * - ``+test=egress_hold +then=gap_hold``
     - FAIL, 20 errors
     - PASS
     - 19.4 s

The 2.0 run's messages::

   BENCH ERROR 1 at cycle 328919: tributary 5 (seed 1): integrator moved by 26080 over the held window (-20 without holds), limit 4330
   BENCH ERROR 1 at cycle 377747: tributary 5 (seed 1): integrator moved by 3268000 from 20508 over a gap with egress held, limit 4330

On release 2.0 the held gap sums 51,000 word-visits of phase error, which
at the reset gains would move holdover by about 750 ppm. On release 2.1 it
sums 8 to 15, about 0.1 to 0.2 ppm. egress_hold passed on 2.1 at seeds 1 to
6, at 1, 2 and at 3, 4 (largest move 684 LSB), and gap_hold at seeds 1 to 4
(largest 957 LSB). With the age-cap clause of release 2.1's loop filter
taken out of a scratch copy, gap_hold fails::

   BENCH ERROR 1 at cycle 377747: tributary 5 (seed 1): integrator moved by -101200 from 20508 over a gap with egress held, limit 4330

Open points
-----------

On release 2.1 the rest of the run list fails 8 of 12 runs with this
testbench (workload, reset_core, reset_ref, reset_all, reset_xfer then
tributaries, egress then flowtable, snapshot then multi_commit, grants; only
reset_axi, errors then buffers, cold_start and loop_gap pass). The messages
are y against the testbench's own prediction, which does not take off the
owed words, tributaries that never start in the fast bring-up, and the
model's rows in ``tests/cases``, which come from release 2.0's model::

   BENCH ERROR 1 at cycle 11391: partition 1 coefficient set 4: y 2082, 2106 expected for x -3392 at visit 83
   BENCH ERROR 1 at cycle 9377: partition 0 tributary 21 visit 64: S0 7fffff9a00000000 S1 001021c6c189376c, model S0 7fffff9c00000000 S1 001021c6c189376c

The bench's y predictions and the model's case files must follow release
2.1's detector before these runs can judge it.

The age term of y adds the words due at the nominal E1 and T1 rates, while
the loop runs play at 0.375 and 0.344 words a visit. A held gap at those
rates drains the credit faster than the age adds back, so gap_hold moves to
the nominal rate before its gap. The same mismatch gives the cold start's y
its sawtooth.

In a gap with egress held, release 2.1 keeps the tributary running until the
age's cap, and the integrator sums the last packet's y for up to 1,023
visits, where a free gap sums it only while the queue drains. At the reset
gains one LSB of y then moves holdover by about 1.9 ppm (E1), over the
gap-rate limit. The run's moves stay within the limit because the fast
gains pull y to 0 within about 128 visits. The model's hold-in-gap case
shows this only at a y of 0.

egress_hold was not run against release 2.1 without the queued requests in
the owed count (design review, finding 28): in these runs a tributary's own
request never waits until its next visit, so the run would not tell the two
apart.

Loop unit bench on both releases
--------------------------------

``make loop-unit`` runs the partition's RTL against the model's visit, visit
by visit, and checks the pacer's pops and words sent cycle by cycle against
a pacer in the checker that replays the bench's ``out_ready``. ``make
loop-unit-21`` runs release 2.1's RTL (``build/rel21/src``) against the
model's loop 2.1 in three cases: base (no hold), held (holds of 1 to 40 and
200 to 2,000 cycles and one of 51,200 cycles past the headroom) and
saturate (``FILL_SHIFT`` 7 with a hold of 5,500 rounds). Each case fails
below its floor of visits with owed words, queued releases or saturated x.
Runs of commit ``5b58e57``:

.. list-table::
   :header-rows: 1

   * - RTL / model
     - Case
     - Visits
     - With owed words
     - With queued releases
     - Saturated x
     - Result
   * - 2.0 / 2.0
     - base
     - 1,279,734
     - 24,798
     - 0
     - 0
     - PASS
   * - 2.1 / 2.1
     - base
     - 1,279,734
     - 24,798
     - 0
     - 0
     - PASS
   * - 2.1 / 2.1
     - held
     - 1,279,734
     - 81,105
     - 3,985
     - 0
     - PASS
   * - 2.1 / 2.1
     - saturate
     - 639,734
     - 400,796
     - 149
     - 86,867
     - PASS
   * - 2.0 / 2.0
     - saturate
     - 639,734
     - 400,910
     - 173
     - 0
     - FAIL, no visit saturates
   * - 2.0 / 2.1 and 2.1 / 2.0
     - every case
     - 
     - 
     - 
     - 
     - FAIL, from visit 1,040 on

The held case drops 25 packets more than the base case during its long
hold, and the tributaries take their references anew. Copies of release
2.1's RTL without the queued count, without the pop in flight and without
the saturation each fail (first errors "sample -16, model -32 (fill 15
credit 0 queued 1)", 30,136 errors from visit 250,122, and "sample 32640,
model -32768 (fill 0 credit 241 queued 0)").

Only 118 of the held case's visits with owed words are of running
tributaries, since the bench's sources run in about 3% of the visits, so
finding 28's effect on a running integrator is covered thinly. The
checker's pacer repeats the model's play step in two parts and has no unit
test of its own. No netlist was run, and no gap hold.
