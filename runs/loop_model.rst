Release 2.0's loop in the model
===============================

Revision C of release 2.0's loop measures the phase error without the
packets' sawtooth. The visit adds back to the fill the words played since the
last commit at the nominal rate (age times ``K_a``), subtracts half the
longest packet less half a word and adds the latest packet's transit
deviation, so the detector holds the fill that the queue had just after the
last packet. A waiting tributary keeps reading its queue at the NCO rate and
starts once the reference is taken and y is within 1 LSB. An empty queue
without a commit, a reference event or a rail sends it back to the wait with
its integrator held. The reset gains are ``KP`` 11 and ``KI`` 5. The model
implements this as the default, and release 1.1's loop stays selectable as
``Settings(loop="1.1")``. Revisions A and B are kept below as they were run;
revision B subtracted half a mean packet (``length_mean``) instead.

Revision A
----------

Revision A passed 43 of 122 cases at ``KP`` 10 / ``KI`` 7. Three causes lay
in the design and no pair of gains removed them:

- The late test fired inside the deviation budget. A packet up to 6 words
  late left more than one packet interval between commits, so 12 to 31% of
  the visits were late with random deviation. Those visits, of lowest fill,
  were left out of the filter, and the mean fill settled 1 to 3 words low.
- The start waited for a whole number of packets above the target, because
  a waiting queue was not read. With 8 slots the loop started at a full
  queue, where an early packet overflowed and sent it back to the wait.
- The proportional term acted on the fill's sawtooth, 0.016 words of phase
  ripple for 8 slots, which moved the 0.25 s mean rate by up to 1 ppm at
  deviation 0 and by 1 to 15 ppm with random deviation.

Revision B removes the late test, starts at the phase where the loop settles
and takes the sawtooth out of y. The gains were raised to ``KP`` 11 /
``KI`` 5, critically damped at twice the bandwidth, since no start offset is
left to pull in and the step settles sooner.

Run
---

``make loop-model-run JOBS=5`` on the model of commit ``a899ef7``, whose
loop arithmetic the later commits keep, took 172 s for release
2.0 and 169 s for ``LOOP=1.1``. The matrix, the source model and the
criteria are those of ``model/loop_run.py``, unchanged from revision A: 72
plain cases (six packet patterns, E1 at -50, 0 and +50 ppm, T1 at -32, 0 and
+32 ppm, deviation 0 and random within +-6 words), 24 cases of a 50 ms gap,
12 of a timing-reference reset, 12 of a sequence restart and 2 frequency
steps, one tributary over 2^20 visits (1.03 s) each.

.. list-table::
   :header-rows: 1

   * - Cases
     - Release 1.1 (KP 4, KI 10), pass
     - Release 2.0 (KP 11, KI 5), pass
     - Release 2.0, worst figures
   * - 36 plain, deviation 0
     - 0
     - 32 (4 fail (c))
     - fill 0.33 words, rate 0.214 ppm, phase 0.013 words, no drop or wait
   * - 36 plain, deviation random
     - 0
     - 0 (36 fail (a), 25 (c), 1 (b))
     - fill 3.14 words, rate 5.05 ppm, phase 0.145 words, 1 wait
   * - 24 gap
     - 0
     - 12 (12 fail settled, 2 gap rate)
     - fill 2.84 words, gap rate 5.65 ppm (0.85 ppm without 1,2,3)
   * - 12 reference reset
     - 0
     - 6 (6 fail settled)
     - fill 2.56 words, re-taken after 566 ms, no drop
   * - 12 sequence restart
     - 0
     - 6 (6 fail settled)
     - fill 2.97 words, re-taken after 586 ms, no drop
   * - 2 frequency step
     - 0
     - 2
     - overshoot 14.5 / 15.2% (13.5%), settling 137 / 152 ms (134 ms)

The phase figures of this run are in words, although the log labels them
UI; revision C reports them in UI. Every case at deviation 0 passes except
four T1 cases on (c). Every failing
case of the gap, reference reset and sequence restart has random deviation
and fails only on the fill band over its tail, the same quantity as (a)::

   T1 -32 ppm, packets 2, deviation 0: start 50.4, rate ppm -0.145, phase UI 0.004, underflow 0, overflow 0, waits 0, fill 0.103: FAIL (c)
   T1 +32 ppm, packets 4, deviation random: start 61.3, rate ppm -0.186, phase UI 0.010, underflow 0, overflow 0, waits 0, fill 3.135: FAIL (a c)
   T1 -32 ppm, packets 1,2,3, deviation random: start 51.1, rate ppm -5.045, phase UI 0.145, underflow 0, overflow 0, waits 0, fill 2.501: FAIL (a c)
   loop 2.0: 58 of 122 cases pass, 64 fail, 172 s: FAIL

Release 1.1 fails every case, with the deviation at a rail from the random
RTP origins, the fill 16 to 22 words off and underflow or overflow in every
case (up to 30,735 underflows), and no reference taken after an event.

Derivation
----------

``model/loop_design.py`` gives the loop's figures from the gains, and with
``--sources`` criterion (a) from the run's own sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived
     - Measured
   * - wn, zeta (continuous)
     - 30.99 rad/s, 1.000
     -
   * - Closed-loop -3 dB bandwidth, noise bandwidth
     - 12.25 Hz, 19.4 Hz
     -
   * - Phase margin (visit sampling, 11 cycles, 4 taps)
     - 76.3 deg at 63.8 rad/s
     -
   * - Dominant discrete poles, wn and zeta
     - 30.73 rad/s, 1.000
     -
   * - Phase step of 1 / 4 words to within 1/8 word
     - 79 / 155 ms
     -
   * - Frequency step, rate overshoot and settling to 5%
     - 13.5%, 134 ms
     - 14.5 / 15.2%, 137 / 152 ms
   * - Frequency step, peak fill error, 50 ppm E1 / 32 ppm T1
     - 0.038 / 0.018 words
     -
   * - Deviation absorbed, 1 / 2 / 4 / 8 slots
     - 15 / 14 / 12 / 8 words either way
     - no drop in any plain case, 1 wait at 7,8,6
   * - Criterion (a), random deviation
     - 1.61 to 3.41 words
     - 1.37 to 3.14 words
   * - Criterion (c), 0.25 s mean rate, 1 to 8 slots
     - 0.06 to 0.20 ppm rms
     - 0.02 to 0.37 ppm without 1,2,3

The loop holds a deviation of 16 - L words either way at the target, and
revision B starts at that phase, so the margin holds from the start. The
budget of 6 words fits every pattern.

Criterion (a) with random deviation
-----------------------------------

The loop zeroes the visit mean of fill + age * rate - L/2 + d, with d
against its own reference, while criterion (a) averages fill + d. The two
differ by the mean of L/2 - age * rate. Over a gap g between commits the age
runs from 0 to g, so its visit mean is E[g^2] / (2 E[g]) and the criterion
lies below the target by rate * (E[g^2] / (2 E[g]) - T/2), with T the mean
gap. With regular arrivals this is zero. With the deviation uniform within
+-6 words, and no packet overtaking the last, the source model gives:

.. list-table::
   :header-rows: 1

   * - Packets
     - 1
     - 2
     - 4
     - 8
     - 1,2,3
     - 7,8,6
   * - Bias below the target (words)
     - 1.74
     - 1.73
     - 1.38
     - 0.75
     - 1.83
     - 0.96

The reference, the mean of the first 256 transits, adds its own error of
-0.51 to +0.70 words in these sources. The 4,096-visit means of fill + d
then move with the arrival pattern, by 0.58 to 1.76 words from their own
mean, whatever the NCO does, because a window of 4 ms holds only 12 to 129
packets of a random arrival pattern. Replayed with an ideal NCO on each
case's own source and seed, these give 1.61 to 3.41 words for the 36 plain
cases at random deviation, against 1.37 to 3.14 words measured. The loop
measures at most 0.59 words below, and never more than 0.08 words above,
the source's own figure, since it follows part of the pattern inside its
bandwidth. The spread alone exceeds the band of 1 word for 4 slots and more,
so no loop meets (a) with this source and this criterion.

Criterion (c)
-------------

Two errors of the phase detector are random per packet and held until the
next: the transit step of 32 units (0.0263 words E1, 0.0199 words T1) and
the visit that first sees the commit (rate / fv, 0.0630 words E1, 0.0475
words T1), each uniform. With variance v = (step^2 + visit^2) / 12 held for
a packet interval T_p = 2L / rate, the NCO phase has the variance
2 v T_p B_n through the noise bandwidth B_n of 19.4 Hz, and the mean rate
over 0.25 s the standard deviation sqrt(2) sigma / (0.25 s rate):

.. list-table::
   :header-rows: 1

   * - Slots
     - 1
     - 2
     - 4
     - 8
   * - E1 (ppm rms)
     - 0.061
     - 0.086
     - 0.121
     - 0.172
   * - T1 (ppm rms)
     - 0.070
     - 0.099
     - 0.140
     - 0.198

The bound of 0.1 ppm is thus one to two standard deviations for 2 slots and
more. The measured rates of the uniform patterns at random deviation lie
within 0.02 to 0.37 ppm, and the four T1 failures at deviation 0 lie at 0.10
to 0.21 ppm, where the same quantization repeats with the beat of the packet
and visit rates.

The pattern 1,2,3 at random deviation stands apart, with 2.0 to 5.0 ppm in
(c), 0.11 to 0.15 words of phase against 0.005 to 0.015 for the others, and the
gap rates of 5.65 and -1.57 ppm. Packets that arrive together commit in one
visit, which updates ``length_mean`` with the last packet's length only, so
the mean length follows a random choice among 1, 2 and 3 slots. Reckoned as
above, its fluctuation of about 0.15 words rms, correlated over some 16
commits (1 ms), gives an NCO phase of 0.03 words rms and 2.6 ppm (E1) to
3.4 ppm (T1) rms in (c), an estimate that matches the measured figures. The
pattern 7,8,6 varies its length by less and stays within 0.6 ppm.

Revision C
----------

Criterion (d) was computed in words and judged against 1.5 as if in UI. It is
now reported and judged in UI of the line, 32 per word, and a test feeds the
judge a settled record whose NCO phase wanders by 2 UI and sees (d) fail, and
pass at 1 UI. In UI, revision B missed (d) only in the six plain cases of
packets 1, 2 and 3 slots at random deviation (3.6 to 4.6 UI). The loop does
not pass the arrival pattern to the NCO, because the detector removes each
packet's deviation. What is left is the detector's own noise, the transit
step and the visit that first sees a commit, which ``model/loop_design.py``
carries through the noise bandwidth to 19 to 62 mUI rms of NCO phase for 1 to
8 slots, or about 0.1 to 0.4 UI peak-to-peak over 0.25 s. The 3.6 to 4.6 UI
came from the mean length, as traced below.

Several commits between two visits. With 1, 2 and 3 slots and random
deviation, about 30% of the visits that see a commit see two or three
packets, and ``length_mean`` took the last one's length. Holding the mean
length at its true value of 2 slots in the model, with age and deviation
unchanged, brought T1 -32 ppm from -5.05 to 0.04 ppm in (c) and from 4.6 to
0.18 UI in (d), so neither the age nor the last packet's deviation is at
fault. A packet count in the transit flops, with the mean stepped once per
packet (1/16 a packet), left 0.44 to 0.56 ppm: the mean still ripples with
the pattern (about 0.06 slot), and the time to the next commit, which weighs
each value at the visits, follows the next packet's length. A step of 1/64
in 14 bits brought it to 0.02 to 0.09 ppm. The set point of the next
paragraph needs no mean at all, and with it the six cases lie within 0.01 to
0.18 ppm in (c) and 0.18 to 0.28 UI in (d).

Margin of the longest packets. The wait with 7, 8 and 6 slots at random
deviation came 7.6 ms after the start, with an 8-slot packet 5.98 words late
after one 3.05 words early. The set point of target plus half a mean packet
(23 words) leaves 23 - 16 - 6 = 1 word below an 8-slot packet that is 6
words late, and at that moment the reference was 0.40 words off and the NCO
0.36 words ahead of its settled phase, which it reached only about 100 ms
after the start. A second seed shows the same: three waits within 17 ms of the
start, reference 0.42 words off, NCO up to 0.64 words ahead. The age bias of
0.96 words belongs to criterion (a)'s quantity, not to the queue: the fill
just before a commit averaged 8.6 words in the settled state, as the set
point gives. The set point is now target plus half the longest packet less
half a word. A slot being played still counts as used, so a packet always
fits while the fill is at most 31 words, and the fill's excursion, from
S - 2 L - 6 before a late longest packet to S + 6 after an early one, is
centred in 0 to 31 words at S = 15.5 + L. That leaves 1.5 words either side
for 8 slots, and 9.5 - L for any pattern whose longest packet is L. The
visit keeps the longest length it has seen in three free bits of T0, from the
last length in the transit flops, and takes it anew at a reference event. A
visit sees only the last of several packets that commit together, so a
longer one among them is taken at a later visit; keeping the longest in the
commit path instead would need a comparator at every tributary's flops.

.. list-table:: Margin below an 8-slot packet 6 words late
   :header-rows: 1

   * - Set point
     - 8 slots
     - 7, 8, 6 slots
     - Cases of 8 and 7,8,6 at random deviation with a wait
   * - target + mean length
     - 2 words
     - 1 word
     - 1 in the matrix (revision B), 1 of 72 seeded with the mean of every
       packet (3 waits)
   * - target + longest - 1/2 word (revision C)
     - 1.5 words
     - 1.5 words
     - none in the matrix, none of 72 seeded

Both margins must hold the reference's error (the mean of 256 transits,
0.22 words rms under the budget, 0.65 words at three sigma), the start's
transient (up to 0.64 words seen) and the NCO's noise (below 0.01 word).

Gap rate. Without the mean length, the matrix's gap rate of 1, 2 and 3 slots
at random deviation fell from 5.65 to 1.02 ppm (E1 +50 ppm) and from -1.57 to
0.04 ppm (T1 -32 ppm), and the floor cases pass. The E1 case stays over 1 ppm.
Its cause is the quantum of y: the age term holds y at its value at the last
packet while the queue drains, so the proportional term acts for the drain
(about 18 words) and the integrator ramps and is held through the gap. One LSB
of y gives 1.1 to 1.6 ppm (E1) and 2.0 to 2.8 ppm (T1) over a 50 ms gap, and
the case had y = +1 at the last packet (held 0.47 ppm, which is the eight LSB
of integrator that y = +1 adds over the drain). A freeze of the integrator and
of the proportional term after one packet interval without a packet, as the
architecture's holdover describes, would leave one packet interval of it; the
model does not freeze.

RTP origin change without a sequence restart (E1 +50 ppm, deviation 0, change
at 0.5 s). The transit steps by a multiple of 2^16 units plus the given
steps of 32 units, or the origin is drawn at random.

.. list-table::
   :header-rows: 1

   * - Step (words)
     - 1 slot
     - 8 slots
   * - 150 steps (3.9)
     - no drop, settles 4.4 words low
     - no drop, settles 4.4 words low
   * - 400 steps (10.5)
     - no drop, settles 10.9 words low
     - one wait after 16 ms, reference re-taken, settles (at first: waits
       for good, AIS at 4,282 ppm)
   * - 700 steps (at the rail)
     - reference re-taken, one wait, settles
     - reference re-taken, one wait, settles
   * - random origin
     - reference re-taken, one wait, settles
     - one packet dropped, reference re-taken, settles (at first: 75 packets
       dropped to the end of the run, rate off by 5%)

A step within the rails is seen as a latency step, so the tributary settles
at a fill offset by it, which the queue holds when the offset is below the
margin of its longest packet (15.5 - L words at deviation 0, 9.5 - L under
the budget). The tail's rate is still off by 0.3 to 0.8 ppm, 0.28 s after a
step of 4 to 11 words. Beyond that margin the state stuck at first: the
required fill lies outside the queue, so a waiting tributary never brought y
within 1 LSB (it sat at y = 25 with the queue running dry before every
packet), and a running one dropped packets without a reference event. Two
rules now end both. A dropped packet toggles rtog, as a sequence restart
does. A waiting tributary with its reference taken, whose queue is found
empty without a commit less than one interval of its longest packet after
the last commit (32 visits a slot for E1, 40 for T1) while its last y was
above 16 LSB, takes its reference anew as at a rail. In a gap the queue runs
dry only after its drain, more than a packet interval after the last commit,
so holdover and resume are unchanged: the matrix's 122 cases give the same
figures with and without the rules. An unseen step stays a listed weakness,
since the tributary runs with a fill offset until the step exceeds the
margin.

Run
~~~

``make loop-model-run JOBS=6``, ``LOOP=2.0`` on commit ``6717b64`` (before)
and on the revision C model (after), and ``LOOP=1.1`` after, took 158, 161 and
152 s on a shared machine. The rules of the origin change and the longest
packet kept by the visit, the model's last two changes, left the same cases
passing and moved no figure by more than 0.01 ppm. The matrix and criteria are unchanged apart
from (d) in UI; revision B's phase figures are converted to UI here.

.. list-table::
   :header-rows: 1

   * - Cases
     - Release 1.1, pass
     - Revision B, pass
     - Revision C, pass
     - Revision C, worst figures
   * - 36 plain, deviation 0
     - 0
     - 32 (4 fail (c))
     - 35 (1 fails (c))
     - fill 0.60 words, rate 0.187 ppm, phase 0.37 UI, no drop or wait
   * - 36 plain, deviation random
     - 0
     - 0 (36 fail (a), 25 (c), 6 (d), 1 (b))
     - 0 (36 fail (a), 19 (c))
     - fill 3.64 words, rate 0.447 ppm, phase 0.46 UI, no drop or wait
   * - 24 gap
     - 0
     - 12 (12 fail settled, 2 gap rate)
     - 12 (12 fail settled, 1 gap rate)
     - fill 3.21 words, gap rate 1.02 ppm
   * - 12 reference reset
     - 0
     - 6 (6 fail settled)
     - 6 (6 fail settled)
     - fill 3.04 words, no drop
   * - 12 sequence restart
     - 0
     - 6 (6 fail settled)
     - 6 (6 fail settled)
     - fill 3.46 words, no drop
   * - 2 frequency step
     - 0
     - 2
     - 2
     -
   * - Total
     - 0 of 122
     - 58 of 122
     - 61 of 122
     -

Random deviation fails (a) everywhere, as before, and the set point moves
its figure by half a word (up for uniform patterns, down for 7,8,6 and
1,2,3). The 19 misses of (c) at random deviation lie at 0.13 to 0.45 ppm,
0.7 to 2.5 standard deviations of the derived floor, except E1 -50 ppm with
2 slots (0.45 ppm, 5.2 standard deviations, 0.46 ppm in revision B).

.. list-table:: Derived and measured, revision C
   :header-rows: 1

   * - Figure
     - Derived
     - Measured
   * - NCO phase, 0.25 s peak-to-peak, plain cases
     - 19 to 62 mUI rms, about 0.1 to 0.4 UI
     - 0.01 to 0.46 UI
   * - Mean rate over 0.25 s, 1 to 8 slots, random deviation
     - 0.06 to 0.20 ppm rms
     - 0.01 to 0.45 ppm
   * - Gap rate, one LSB of y at the gap's start, 1 to 8 slots
     - 1.1 to 1.6 ppm E1, 2.0 to 2.8 ppm T1
     - 1.02 ppm (y = +1), others 0.02 to 0.92 ppm
   * - Held integrator noise, 1 to 8 slots
     - 0.15 to 0.49 ppm rms
     - held 0.04 to 1.06 ppm
   * - Queue margin, longest packet L, +-6 words
     - 9.5 - L words either side
     - no wait in 72 seeded cases of 8 and 7,8,6
   * - Criterion (a), random deviation (``--sources``)
     - 1.77 to 3.91 words
     - 1.71 to 3.64 words
   * - Reference error, mean of 256 transits
     - 0.22 words rms
     - -0.51 to +0.70 words in the sources

``model/loop_run.py --floor`` runs 1, 2 and 1,2,3 slots at random deviation,
plain and with a gap, judging (c) at three standard deviations of the
derived floor and the gap rate at three standard deviations plus one LSB of
y. Revision B fails three of the twelve (1,2,3 at 0.49 and 5.68 ppm against
0.26 and 0.30 ppm, and a gap rate of 2.06 ppm against 1.89 ppm) and revision
C passes all twelve; ``tests/model`` runs the four of 1,2,3 slots.
``--margin N`` runs 8 and 7,8,6 slots at random deviation over N seeds and
judges (b) alone, and ``--origin`` runs the origin changes above.

Not run
-------

One tributary runs alone, so several tributaries at once were not run, and
the pacer is always ready, so a pacer held by egress was not run. No other
pair of gains was run on revision C. The RTL was not simulated against the
model, and it does not yet follow revision C: the bench's cases
(``tests/cases``) are regenerated from it. The freeze in the gap was not tried. The short set in ``tests/model`` passes on revision C.

Release 2.1
-----------

Release 2.1's detector takes the NCO's phase instead of the fill. The
sample is x = sat16((fill - owed - ``FILL_TARGET``) << ``FILL_SHIFT``),
where owed is the tributary's credit as read from S1 at the visit, before
the visit's carry and release, plus its releases that wait in the pacer's
request queue and will take a word. While the age is at its cap of 1,023
visits the integrator holds and the proportional term is 0. The run and
wait decisions, the stuck rule and the proportional term's enable keep the
fill. The model selects this loop with ``Settings(loop="2.1")`` or
``--loop 2.1``. x saturates to 16 bits in both releases. At release 2.0's
reset settings x stays within +-256, and at any setting within -8,064 to
+4,096 (fill 0 to 32, target at most 63, shift at most 7), so the
saturation never acts on release 2.0.

Pacer and holds in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition given a request queue releases into it and plays a word only
when the request pops. The queue follows ``playout_pacer``.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - Request queue
     - 16 entries, room while at most 6 wait
   * - Pops
     - one in flight, every 8 cycles, or 9 when the payload bank is written
       (drawn at random, half the time)
   * - Output queue
     - 4 words, emptied at a word a cycle unless the egress is held
   * - Other tributaries
     - 63 at the nominal rate of the case's type, one request a visit at
       most, while they have credit and the queue has room

Without holds every request pops before the tributary's next visit, so the
word is played as before and the 122 cases of the matrix give exactly
revision C's figures. Release 2.1 meets release 2.0's packets and holds.
Three patterns hold the egress:

.. list-table::
   :header-rows: 1

   * - Option of ``model/loop_run.py``
     - Pattern
   * - ``--hold F``
     - The pacer has no room at a random fraction F of the visits. The
       requests already queued pop first, as the testbench sees in its loop
       runs (a tributary's own request was never still queued at its next
       visit in cold_start, and at most once in the workload), and other
       requests then fill the queue past its room.
   * - ``--hold-burst US``, ``--hold-at S``
     - The egress is held for US, ending one visit after the first packet
       that arrives US after S (0.5 s by default), the worst phase for the
       queue's headroom. The output queue takes four more words, and the
       other tributaries' requests then fill the queue.
   * - ``--hold-burst US`` on a gap case
     - The egress is held for US from the last packet before the gap.

``--holds F`` adds to the matrix the same 122 cases at F and at 30%, twelve
holds against the queue's headroom and a 2 ms hold at the start of a 50 ms
gap for E1 and T1. A plain case with a burst is judged on (b), (c) over the
tail, the fill settled over the tail, and its hold rate, the mean played
rate over the 50 ms from the hold's start, which must stay within the gap
rate's 1 ppm of the settled rate. A hold past the headroom must drop a
packet and take the reference anew, and is judged with the fill settled
over the tail, as a sequence restart is. The run then compares every case
with holds with the same case without them and lists each criterion that
only the held case misses.

Run
~~~

``make loop-model-run JOBS=5 HOLD=0.05 LOOP=2.0`` and ``LOOP=2.1`` on commit
``623ce1a`` took 806 s and 824 s on a shared machine (load about 22 on 15
cores). The testbench's run record "Egress holds in the loop runs" gives
0.0 to 0.4% of the visits without room over the workload's sustained window
and 2.5 to 4.7% over its whole run, whose earlier checks hold the egress on
purpose, so the bench's fraction is taken as 5%.

.. list-table:: The 122 cases of the matrix, pass
   :header-rows: 1

   * - Cases
     - 2.0
     - 2.0, 5%
     - 2.0, 30%
     - 2.1
     - 2.1, 5%
     - 2.1, 30%
   * - 36 plain, deviation 0
     - 35
     - 33
     - 27
     - 35
     - 35
     - 35
   * - 36 plain, deviation random
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 12 gap, deviation 0
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - 12 gap, deviation random
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 6 reference reset and 6 sequence restart, deviation 0
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - 6 and 6, deviation random
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 2 frequency step
     - 2
     - 1
     - 0
     - 2
     - 2
     - 2
   * - 62 at deviation 0
     - 61
     - 58
     - 51
     - 61
     - 61
     - 61
   * - Total of 122
     - 61
     - 58
     - 51
     - 61
     - 61
     - 61

.. list-table:: Holds of the egress, deviation 0
   :header-rows: 1

   * - Case
     - Release 2.0
     - Release 2.1
   * - E1 +50 ppm, 1 slot, hold of 14.25 words (223 us)
     - no drop, hold rate 1.43 ppm: FAIL
     - no drop, hold rate -0.60 ppm
   * - T1 -32 ppm, 1 slot, hold of 14.25 words (295 us)
     - no drop, hold rate 2.98 ppm: FAIL
     - no drop, hold rate -0.43 ppm
   * - E1 and T1, 8 slots, hold of 7.25 words (113, 150 us)
     - no drop, hold rate 0.22, 0.82 ppm
     - no drop, hold rate -0.36, -0.11 ppm
   * - 1 slot, hold of 16.25 words (254, 337 us)
     - drop at 253, 336 us, reference re-taken after 8.3, 10.9 ms
     - the same
   * - 8 slots, hold of 9.25 words (145, 192 us)
     - drop at 144, 191 us, reference re-taken after 64, 85 ms
     - the same
   * - Holds of 500 us
     - first drop after 249 to 499 us, reference re-taken, settled
     - the same
   * - E1 +50 ppm, 1 slot, 50 ms gap, 2 ms hold from its start
     - gap rate +3,355 ppm, held +1,482 ppm, never runs again: FAIL
     - gap rate 1.21 ppm, held 0.26 ppm, runs again: FAIL (gap rate)
   * - T1 -32 ppm, 1 slot, the same
     - gap rate +3,336 ppm, held +1,474 ppm, never runs again: FAIL
     - gap rate 1.31 ppm, held 0.27 ppm, runs again: FAIL (gap rate)

Release 2.0 passes 180 of 380 cases and release 2.1 passes 195. Without
holds release 2.1 gives every figure of release 2.0, so it passes the same
61 of 122 cases. With holds at 5% and 30% it passes every case that passes
without them, and 193 of its 244 held cases give the same tail rate as
without holds, the others within 0.007 ppm. Release 2.0 loses a criterion
in 26 held cases::

   T1 0 to +32 ppm step, packets 1, deviation 0, holds 5%: misses settle, which it passes without holds
   E1 +50 ppm, packets 7,8,6, deviation 0, holds 30%: misses c, which it passes without holds
   E1 +50 ppm, packets 1, deviation 0, 50 ms gap, hold 2000 us (128.00 words): misses settled resumed gap rate, which it passes without holds
   loop 2.0: 26 cases with holds miss a criterion that they pass without them
   loop 2.1: 2 cases with holds miss a criterion that they pass without them

Misses
~~~~~~

Release 2.0 with holds (design review, finding 27). The held words read as
phase error. At 30% nine plain cases at deviation 0 miss (c) at 0.108 to
0.234 ppm, one of which misses it without holds, and the frequency steps
overshoot by 20.2 and 27.5% and settle in 378 and 524 ms against 13.5% and
134 ms. At 5% three miss (c) at 0.110 to 0.137 ppm, one of which misses it
without holds, and the T1 step settles in 492 ms. Under the headroom a
hold pulls the mean rate of the next 50 ms by 1.43 ppm (E1) and 2.98 ppm
(T1) for single slots.

Release 2.0 with a hold in a gap (finding 29). The tributary keeps running
on the held queue, the age stops at its cap while the credit still grows,
and the integrator winds to +1,482 ppm, which holdover plays. When packets
return, y cannot come within 1 LSB against that integrator, so the
tributary plays AIS to the end of the run.

Release 2.1 with a hold in a gap. The gap rate is 1.21 ppm (E1) and 1.31 ppm
(T1) against 1 ppm, while the same gap without a hold gives -0.02 and 0.21
ppm. The age cap bounds the wind, but until the cap the tributary runs on
its held queue with y at its value at the last packet, so the proportional
term and the integrator act on that value for 1,023 visits where a free gap
acts only while the queue drains, 270 visits (E1) and 358 visits (T1) here.
In the E1 case the integrator gained 415 over those visits (y about +0.4 LSB
on average, a phase error of 0.05 word at the last packet), 13 LSB of F or
0.77 ppm. One LSB of y held for 1,023 visits moves the gap rate by about 4.3
ppm (E1), so the criterion holds only while y is near 0 at the last packet.
In a scratch copy of the model, holding the integrator and dropping the
proportional term from the age at one interval of the longest packet (the
stuck rule's 32 L or 40 L visits) passes both held gaps (-0.51 and -0.60
ppm), but a late packet then stops the loop too: the random-deviation gap
rates reach -8.3 ppm (E1) and -9.9 ppm (T1) with single slots, and T1 -32
ppm with 2 slots at deviation 0 misses (c). That hold is not proposed, and
the two held gaps stay listed misses of release 2.1.

The remaining misses are those of revision C: (a) at random deviation in
every plain case, the settled fill of the random-deviation event cases, one
gap rate at random deviation (E1 +50 ppm, 1,2,3 slots, 1.02 to 1.12 ppm,
and on release 2.0 at 30% also T1 -32 ppm, 7,8,6 slots, -1.21 ppm), (c) of
T1 +32 ppm with 7,8,6 slots at deviation 0 (0.187 ppm) and (c) at random
deviation in 19 cases (20 at 5% and 22 at 30% on release 2.0).

Findings 27 to 31 in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Release 2.0
     - Release 2.1
   * - 27, held words read as phase error
     - 51 of 62 deviation-0 cases at 30%, 58 at 5%; cold start: see below
     - 61 of 62 at both fractions, as without holds
   * - 28, releases queued in the pacer
     - not separable from 27
     - a request queued for 112 and 128 visits under a 100 us hold: hold rate
       -0.59 and -0.60 ppm, -0.45 ppm with the credit alone in owed
   * - 29, hold in a gap
     - +1,482 ppm held, the tributary never runs again
     - 0.26 ppm held, gap rate 1.21 and 1.31 ppm
   * - 30, headroom
     - a hold of 15.25 - L words does not drop, 17.25 - L drops the next
       packet, which restarts the reference
     - the same
   * - 31, x at 16 bits
     - never saturates; the 122 cases are unchanged
     - fill 0 with 241 credits at ``FILL_SHIFT`` 7 gives -32,768

Finding 28 is small in the model. A request can wait in the queue only
when the tributary releases after the output queue is full and before the
queue passes its room, in 2 of 16 phases of a 100 us hold tried for E1 with
one slot. The loop then corrects the false word through the proportional
term and the credit within a few visits, so the NCO steps ahead by a word
and back, and the 50 ms mean moves by 0.15 ppm rather than the 1.5 ppm
that a word held in y for 100 visits would give. ``tests/model`` checks the
queued request in the sample.

Finding 30. With the hold ending one visit after a packet arrives, the
longest tolerated hold is 16.0 words for 1 slot and 9.0 for 8 slots (17 - L
at that phase), and the first drop of a 500 us hold came 16 to 18 words
into it. The fill before a longest packet is about 15.5 - L words and a
packet fits while that fill is at most 32 - 2 L, so a hold may take 16.5 -
L words, give or take the half word of the integer fill and the words that
the output queue takes at the hold's start. The stated headroom of 15.5 -
L words, which keeps the fill within 0 to 31 words, holds at every phase.

Criterion (c) of E1 -50 ppm with 2 slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss of 0.447 ppm (seed 20) was traced with seeds, a record of the
terms of y, and a trial in a scratch copy of the model. Over seeds 20 to 49
(``model/loop_run.py --seed N --only "E1 -50 ppm, packets 2, deviation
random"``) the tail rate is 0.142 ppm rms and seed 20 gives the largest of
the 30. The sibling cases give the same picture, so the offset is not at
fault:

.. list-table::
   :header-rows: 1

   * - E1, random deviation, seeds 20 to 49
     - Measured, rms and largest
     - Derived floor
     - Floor with the commit spacing
   * - -50 ppm, 2 slots
     - 0.142, 0.447 ppm
     - 0.086 ppm
     - 0.117 ppm
   * - 0 ppm, 2 slots
     - 0.125, 0.319 ppm
     - 0.086 ppm
     - 0.117 ppm
   * - +50 ppm, 2 slots
     - 0.132, 0.416 ppm
     - 0.086 ppm
     - 0.117 ppm
   * - -50 ppm, 1 slot
     - 0.099, 0.193 ppm
     - 0.061 ppm
     - 0.100 ppm
   * - -50 ppm, 4 slots
     - 0.186, 0.481 ppm
     - 0.121 ppm
     - 0.141 ppm

In seed 20 the NCO's phase falls 0.0072 words behind the source over the
tail, half of it in the last 25 ms (1.007 to 1.032 s). Averaged over 16 ms,
the error of the age term (whole visits since the visit that saw the
commit, against the time since the packet arrived) moves by -0.0064 words
over the tail, the deviation term's error by +0.0003, the NCO's fraction,
which the integer fill does not show, by +0.0002, and y itself by -0.0012.
The age term does it: in the last 16 ms a run of packets arrived just after
a visit, each seen up to 0.063 words late. With the age taken from the
packet's arrival instead of whole visits, seeds 20 to 34 fall from 0.163 to
0.055 ppm rms and seed 20 from -0.447 to -0.055 ppm. With the deviation
exact they stay at 0.163 ppm.

The derived floor holds each packet's errors for a packet interval. Under
the deviation budget the packets bunch, and the errors are held from one
visit that sees a commit to the next, whose spacing g weighs them by
E[g^2] / E[g], 1.87 times the packet interval for 2 slots and 2.74 for 1
slot. That floor is the last column, and seed 20 is 3.8 of its standard
deviations. The fix would add the commit's position within the visit
round to the age term, which needs 7 bits a tributary written at the
commit, where the transit flops have no bit free, so it is not part of
release 2.1, and the miss stays listed.

Cold start of the testbench with holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/loop_run.py --cold-start`` runs the testbench's cold start (its
fast gains and rates, 2,000 visits, 256 source phases a type and offset)
with the pacer without room at 0, 5, 10, 20 and 30% of the visits, and
``--hold-file`` replays the held visits that the testbench recorded for
tributary 57 (T1 at -32 ppm, seed 8 of the run at seeds 4, 8 and 9, no room
at 11.7% of its visits). The testbench compares one snapshot at the end
with the case file's bands (I >>> ``KI`` widened by half its band, y as it
is), so the table gives the share of source phases outside them at the
last visit and the share of runs of 16 sourced tributaries that would fail.

.. list-table:: Cold start, release 2.0
   :header-rows: 1

   * - No room
     - T1 -32 ppm, y band
     - Phases outside, by type and offset
     - Runs failing
   * - 0
     - -33 to 25
     - 0
     - 0
   * - 5%
     - -33 to 105
     - 0 to 0.8%
     - 6%
   * - 10%
     - -33 to 89
     - 2.0 to 4.3%
     - 41%
   * - 20%
     - -36 to 153
     - 4.7 to 6.6%
     - 60%
   * - 30%
     - -49 to 185
     - 15.2 to 19.1%
     - 95%
   * - Replayed, 11.7%
     - -33 to 57
     - 5.5 to 7.0%
     - 66%

The testbench misses its bands at seeds 4, 8 and 9 of the twelve tried,
with y of 41 and 44 against bands up to 25 and 28 in the run at those seeds.
The replayed pattern reaches such values (y up to 57), and the random
fractions give the testbench's rate of failing runs between 5 and 10%, so
finding 27 explains those seeds. On release 2.1 the y bands stay those
without holds at every fraction and with the replayed pattern, the
I >>> ``KI`` bands move by 14 LSB at most, and no phase falls outside the
testbench's bands.

Not run
~~~~~~~

One tributary runs against a modelled partition, so the other tributaries'
loops and their own releases after a clear were not run. The held gap
without the age cap, a hold at random deviation against the headroom (9.5 -
L words) and other gains on release 2.1 were not run. The RTL of release
2.1 was not run against the model, and ``scripts/loop_unit_check.py``
still forms release 2.0's sample (the model's ``fill_sample`` gives both).
The short set in ``tests/model`` and the new tests of the request queue,
the 2.1 sample and its saturation, the age cap and the hold's judge pass.
