Release 2.0's loop in the model
===============================

Release 2.0 replaces release 1.1's loop (per-tributary transit reference,
start at ``FILL_TARGET`` plus the packet length, late freeze and holdover,
deviation scaled by type after the prefilter, integrator at full precision,
``KP`` a left shift). The model implements it as the default, with release
1.1's loop kept as ``Settings(loop="1.1")``. ``make loop-model-run`` runs
the acceptance matrix on it from a cold start, and ``LOOP=1.1`` runs the
same matrix on release 1.1's loop.

Run
---

``model/loop_run.py`` on commit ``476dfe7``, four processes, 230 s for
each loop. One tributary is visited 2^20 times (1.03 s). The source plays
at nominal times (1 + offset); a packet of L slots leaves when its last
word is formed, with its RTP timestamp the source time in 77.76 MHz units
plus a random origin, and arrives after a random fixed latency (0.25 to
2 ms) and its deviation, uniform within +-6 words (E1 93.75 us, T1
124.3 us), never overtaking the packet before it. The arrival time base has
a random origin, and the top's REF_RESTART write is made at the first
visit. The matrix holds six patterns (1, 2, 4, 8 slots, cycles 1,2,3 and
7,8,6), E1 at -50, 0, +50 ppm and T1 at -32, 0, +32 ppm, deviation 0 and
random, 72 cases, and 50 extra cases at both deviations: a 50 ms gap at
0.5 s (E1 +50, T1 -32), a timing-reference reset at 0.5 s with timestamps
invalid for 2 ms and the REF_RESTART write after it (E1 +50), a sequence
restart with a new RTP origin at 0.5 s (T1 +32), and a frequency step of
0 to +50 ppm (E1) and +32 ppm (T1) at 0.5 s.

Each case is judged on (a) the 4,096-visit mean of fill plus the true
deviation of the latest committed packet, in words, within 1 word of
``FILL_TARGET`` from 0.5 s, (b) no underflow, no dropped packet and no
return to the wait after the start, (c) the mean NCO increment over the
last 0.25 s within 0.1 ppm of the source and (d) the NCO phase against the
source over the last 0.25 s within 1.5 UI peak to peak. The gap is judged
on the mean NCO increment from the last commit before the gap to the first
after it, within 1 ppm of its mean over the 0.25 s before the gap, with
underflow allowed only until the loop runs again, and no drop afterwards.
Reference reset and sequence restart are judged on the reference being
taken again and no drop or wait after the event. Every extra case must
also lie within 1 word over the last 0.25 s. The step is judged on the
overshoot and the settling to 5% of a 16 ms mean of the NCO increment,
each within 25% of the derivation's figure.

Gains
-----

``model/loop_design.py`` gives, for ``KP`` 9 / ``KI`` 8, wn 10.96 rad/s,
zeta 0.707 and a decay rate of 7.75 1/s. The packet patterns start with
the mean fill L words above the target, and at that rate the linear loop
leaves 0.004 L words of it after 0.75 s, which moves the played rate over
the last 0.25 s by 0.25 L ppm (E1). The first run, at 9 / 8, failed (c) in
34 of 36 cases at deviation 0, with 0.13 to 3.4 ppm, in line with that
figure. Criterion (c) needs a decay rate above 11.7 1/s from the worst
start offset of 8 words. Up to critical damping the decay rate is
zeta wn = Kd Kv 2^KP / 2, so ``KP`` 10 (15.5 1/s) is the least that meets
it, and ``KI`` 7 is the largest that keeps zeta at 1, since a larger
``KI`` gives zeta above 1 and a slower real pole, and the integrator's
share of the held frequency in a gap grows with 2^-KI.

.. list-table::
   :header-rows: 1

   * - Figure
     - KP 9 / KI 8
     - KP 10 / KI 7
   * - wn (rad/s), zeta
     - 10.96, 0.707
     - 15.50, 1.000
   * - Closed-loop -3 dB bandwidth
     - 3.59 Hz
     - 6.12 Hz
   * - Phase margin (visit sampling, 11 cycles, 4 taps)
     - 65.5 deg at 17.0 rad/s
     - 76.3 deg at 31.9 rad/s
   * - Dominant discrete poles, wn and zeta
     - 10.96 rad/s, 0.707
     - 15.40 rad/s, 1.000
   * - Within 1 word of the target from a start offset of 2 / 4 / 8 words
     - 38 / 64 / 313 ms
     - 20 / 36 / 158 ms
   * - Start offset left after 0.75 s, 8 words
     - 0.032 words
     - 0.0008 words
   * - Frequency step: rate overshoot, settling to 5%
     - 20.8%, 396 ms
     - 13.5%, 267 ms
   * - Frequency step: peak fill error, 50 ppm E1 / 32 ppm T1
     - 0.133 / 0.064 words
     - 0.076 / 0.037 words

The queue absorbs a deviation of 16 - L words either way at target 16 once
settled (8 words, 125 us E1 and 166 us T1, for 8 slots), but only
16 - 2L early at the start, which is 0 for 8 slots.

Results
-------

.. list-table::
   :header-rows: 1

   * - Cases
     - Release 1.1 (KP 4, KI 10), pass
     - Release 2.0 (KP 10, KI 7), pass
     - Release 2.0, worst figures
   * - 36 plain, deviation 0
     - 0
     - 26
     - fill 0.82 words, rate 0.98 ppm, phase 0.023 UI, no drop
   * - 36 plain, deviation random
     - 0
     - 0
     - fill 5.2 words, rate 4,271 ppm, phase 68 UI, 252 drops, 414 waits
   * - 24 gap
     - 0
     - 1
     - gap rate 92.5 ppm (48 ppm at deviation 0)
   * - 12 reference reset
     - 0
     - 7
     - all six at deviation 0 pass, fill 4.6 words at random
   * - 12 sequence restart
     - 0
     - 7
     - all six at deviation 0 pass, fill 6.3 words at random
   * - 2 frequency step
     - 0
     - 2
     - overshoot 13.2 / 13.0% (13.5%), settling 270 / 279 ms (267 ms)

Release 1.1 fails every case, with the deviation at a rail from the random
RTP origins and the fill at 0 or 32 (fill 16 to 22 words off, underflow
and overflow in every case). Release 2.0 fails 79 of 122::

   E1 -50 ppm, packets 8, deviation 0: start 2.123, rate ppm -0.199, phase UI 0.017, underflow 0, overflow 0, waits 0, late % 0.000, fill 0.087: FAIL (c)
   E1 +0 ppm, packets 2, deviation random: start 0.749, rate ppm 7.156, phase UI 0.142, underflow 0, overflow 0, waits 0, late % 27.5, fill 1.788: FAIL (a c)
   E1 +0 ppm, packets 7,8,6, deviation random: start 2.362, rate ppm 3077.9, phase UI 49.2, underflow 0, overflow 28, waits 59, late % 16.2, fill 4.554: FAIL (a b c d)
   loop 2.0: 43 of 122 cases pass, 79 fail, 230 s: FAIL

Causes
------

These failures lie in the design, not in the gains:

- The late test fires within the deviation budget. A packet up to 6 words
  late, or a longer packet after a shorter one, leaves more than one
  interval of the last length between commits, so the loop is late in 12
  to 31% of its visits with random deviation, and in 8% (7,8,6) and 32%
  (1,2,3) at deviation 0. Those are the visits of lowest fill, whose y is
  left out of the integrator and the proportional term, so the mean of
  fill plus deviation settles 1 to 3 words below the target, and 0.8 words
  with the mixed patterns at deviation 0.
- The start level is reached only at a whole number of packets, since a
  waiting queue is not read. With 8 slots the loop starts at 32 words, 8
  above the mean it needs, where any early packet overflows; 8 slots and
  7,8,6 with random deviation drop packets after the start, and with the
  late test the tributary returns to the wait, starts again at a full
  queue and drops again (7,8,6 does not settle).
- The proportional term acts on the packets' sawtooth. Its phase ripple
  is 2 zeta wn L^2 / (2 rate), 0.016 words for 8 slots at ``KP`` 10 (0.008
  at 9), which moves the 0.25 s mean rate by up to 1 ppm (E1, 1.3 ppm T1)
  with the window's ends. A commit moved by the deviation moves the ripple
  by a random area each packet, which gives 1 to 15 ppm in (c) with random
  deviation. Criterion (c) would need 2 zeta wn below 3.2 1/s (E1, 8
  slots), and the start offset needs above 23 1/s, so no pair of gains
  meets (c) with 8-slot packets or random deviation.
- The gap figure compares the held rate with the mean of the 0.25 s
  before the gap, while the loop is still pulling in its start offset
  (0.3 words left at 0.25 s for 8 slots, 34 ppm E1). The held integrator
  also lies below its mean over a packet by 8 fv L T / (6 x 2^KI) LSB
  (1.25 ppm E1 and 2.2 ppm T1 for 8 slots at ``KI`` 7).

Not run
-------

The RTL was not simulated against the model. The pacer is always ready,
one tributary runs alone, and packets with an invalid timestamp occur only
in the reference-reset cases. ``KP`` and ``KI`` were not swept; the pair
10 / 7 was the only one run besides 9 / 8. The short set that CI runs
(four cases of 2^19 visits, judged on (a), (b) and the events) fails on
T1 7,8,6 at deviation 0, whose fill is 1.3 words off from 0.26 s with the
late bias of the mixed pattern.
