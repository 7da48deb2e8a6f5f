Release 2.0's loop in the model
===============================

Revision B of release 2.0's loop measures the phase error without the
packets' sawtooth. The visit adds back to the fill the words played since the
last commit at the nominal rate (age times ``K_a``), subtracts half a mean
packet (``length_mean``) and adds the latest packet's transit deviation, so
the detector holds the fill that the queue had just after the last packet. A
waiting tributary keeps reading its queue at the NCO rate and starts once the
reference is taken and y is within 1 LSB. An empty queue without a commit,
a reference event or a rail sends it back to the wait with its integrator
held. The reset gains are ``KP`` 11 and ``KI`` 5. The model implements this
as the default, and release 1.1's loop stays selectable as
``Settings(loop="1.1")``.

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
     - fill 0.33 words, rate 0.214 ppm, phase 0.013 UI, no drop or wait
   * - 36 plain, deviation random
     - 0
     - 0 (36 fail (a), 25 (c), 1 (b))
     - fill 3.14 words, rate 5.05 ppm, phase 0.145 UI, 1 wait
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

Every case at deviation 0 passes except four T1 cases on (c). Every failing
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
(c), 0.11 to 0.15 UI of phase against 0.005 to 0.015 for the others, and the
gap rates of 5.65 and -1.57 ppm. Packets that arrive together commit in one
visit, which updates ``length_mean`` with the last packet's length only, so
the mean length follows a random choice among 1, 2 and 3 slots. Reckoned as
above, its fluctuation of about 0.15 words rms, correlated over some 16
commits (1 ms), gives an NCO phase of 0.03 words rms and 2.6 ppm (E1) to
3.4 ppm (T1) rms in (c), an estimate that matches the measured figures. The
pattern 7,8,6 varies its length by less and stays within 0.6 ppm.

Not run
-------

One tributary runs alone, so several tributaries at once were not run, and
the pacer is always ready, so a pacer held by egress was not run. The record
holds gains 11 / 5 (revision B) and 10 / 7 (revision A, and 9 / 8 before
it); no other pair of gains was run on revision B. The RTL was not simulated
against the model. The short set in ``tests/model`` (four cases of 2^19
visits at deviation 0) passes on revision B.
