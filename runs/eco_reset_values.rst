Reset values of release 1.2 in the model's loop
===============================================

Release 1.2 is to reset the partition's ``FILL_TARGET`` to 24 (was 16) and
``KI`` to 11 (was 10), for more queue margin and a narrower loop before
software writes them. Before any patch, the reference model's loop was run
from a cold start with both pairs, to see that the fill settles at the new
target, that no word is played from an empty queue after the first fill,
and that the phase error decays as it does at the old values. It does not
settle at either pair, so the patch was not made.

Run
---

``make eco-model-run`` (``model/cold_start.py``) on commit ``827930b``,
1.5 minutes on one core. Both were later replaced by ``make loop-model-run``,
which runs release 1.1's loop with ``LOOP=1.1`` (``loop_model.rst``). One E1 tributary of the partition model runs for
2^20 visits (1.03 s), one visit every 128 cycles at 130 MHz. Every other
setting is at its reset value (TAPS 4, ``FILL_SHIFT`` 4, ``KP`` 4, every
``COEF`` 0x1000, ``NOM_E1`` 0x1021C6C). Payload arrives at 64,000 words/s,
the E1 rate that the nominal increment matches. The latency deviation is 0,
as in the workload, whose RTP timestamps equal the arrival times, and the
pacer is always ready. At the cold start the loop state is clear and the
queue empty, and the first packet arrives before the first visit. The
packets are of 1, 2, 4 or 8 words, or cycle through the three lengths that
the bench's workload sends to tributary 0 (1, 2, 3) and tributary 1 (7, 8, 6).

Fill and y are judged by their means over 4096 visits (4.0 ms, at least 16
packets). The loop counts as settled when the mean fill stays within 2
words of ``FILL_TARGET`` from a visit in the first three quarters of the
run to its end, while the integrator stays still and no packet is dropped
in the last quarter. The phase error is y, whose cold-start peak is
negative because the queue starts below its target. The run fails when
the second pair does not settle or plays from an empty queue after the
first fill. It failed::

   packets 4          FILL_TARGET 16 KI 10: in band first 72.5 ms, for good never, fill 17..32 from 774.3 ms (last quarter mean 24.5), underflow after first fill 0, overflow 34 (10 in last quarter), I -77172 (+0 in last quarter), ...
   packets 4          FILL_TARGET 24 KI 11: in band first 97.6 ms, for good 717.0 ms, fill 17..32 from 717.0 ms (last quarter mean 24.6), underflow after first fill 0, overflow 123 (50 in last quarter), I -457641 (-98333 in last quarter), ...
   cold start: FAIL for FILL_TARGET 24 KI 11, 6 of 6 traffic cases missed

Results
-------

Times are from the cold start. The fill range is taken after settling, or
else over the last quarter, with the last quarter's mean fill in
parentheses. Overflow counts dropped packets.

.. list-table::
   :header-rows: 1

   * - Packets
     - ``FILL_TARGET`` / ``KI``
     - Mean fill first in band (ms)
     - In band to the end from (ms)
     - Fill range (mean)
     - Underflow after first fill
     - Overflow, last quarter (total)
     - I at end (change in last quarter)
     - y peak / end
     - abs(y) first below 10% of peak (ms)
     - Below 10% to the end from (ms)
   * - 1 word
     - 16 / 10
     - 82.9
     - never
     - 28 to 32 (30.5)
     - 0
     - 42 (148)
     - -87,054 (+0)
     - -116 / +118
     - 84.4
     - never
   * - 1 word
     - 24 / 11
     - 105.5
     - never
     - 28 to 32 (30.5)
     - 0
     - 53 (187)
     - -108,967 (+0)
     - -180 / +51
     - 104.7
     - never
   * - 2 words
     - 16 / 10
     - 79.6
     - never
     - 24 to 32 (28.5)
     - 0
     - 20 (72)
     - -83,841 (+0)
     - -108 / +98
     - 81.5
     - never
   * - 2 words
     - 24 / 11
     - 102.9
     - never
     - 24 to 32 (28.5)
     - 0
     - 26 (92)
     - -106,411 (+0)
     - -172 / +34
     - 102.3
     - never
   * - 4 words
     - 16 / 10
     - 72.5
     - never
     - 17 to 32 (24.5)
     - 0
     - 10 (34)
     - -77,172 (+0)
     - -92 / +49
     - 75.5
     - never
   * - 4 words
     - 24 / 11
     - 97.6
     - 717.0
     - 17 to 32 (24.6)
     - 0
     - 50 (123)
     - -457,641 (-98,333)
     - -156 / +7
     - 97.5
     - 759.9
   * - 8 words
     - 16 / 10
     - 58.8
     - never
     - 1 to 32 (16.7)
     - 0
     - 25 (60)
     - -476,555 (-112,848)
     - -60 / +18
     - 65.3
     - never
   * - 8 words
     - 24 / 11
     - 86.3
     - never
     - 1 to 32 (16.9)
     - 0
     - 47 (109)
     - -890,707 (-219,736)
     - -124 / -65
     - 87.5
     - never
   * - 1, 2, 3 words
     - 16 / 10
     - 78.5
     - never
     - 20 to 32 (25.8)
     - 0
     - 14 (48)
     - -82,788 (+0)
     - -105 / +70
     - 80.6
     - never
   * - 1, 2, 3 words
     - 24 / 11
     - 102.1
     - never
     - 21 to 32 (25.9)
     - 0
     - 40 (109)
     - -269,432 (-45,056)
     - -169 / +17
     - 101.6
     - never
   * - 7, 8, 6 words
     - 16 / 10
     - 61.3
     - never
     - 1 to 32 (16.1)
     - 0
     - 28 (66)
     - -521,318 (-121,922)
     - -68 / -15
     - 66.6
     - never
   * - 7, 8, 6 words
     - 24 / 11
     - 88.9
     - never
     - 1 to 32 (16.7)
     - 0
     - 49 (113)
     - -922,207 (-224,594)
     - -132 / -48
     - 90.0
     - never

No case settles at either pair, and no word is played from an empty queue
after the first fill in any case. The mean fill of 4-word packets lies
near 24 at the new pair, but only because dropped packets hold it there,
with the integrator still moving. The phase error first falls below 10% of
its peak 20 to 23 ms later at the new pair, because the same ramp must
fill 8 more words. It stays there only with 4-word packets at the new
pair, where the drops hold the fill. The new pair drops more packets in
every case, 92 to 187 against 34 to 148 at the old pair.

Cause
-----

The integrator can only move down. With the queue at most 32 words, y is
at most 8 x (32 - ``FILL_TARGET``), which is 128 at the old target and 64
at the new one, far below 2^``KI`` (1024 or 2048). The arithmetic shift
y >>> ``KI`` is therefore 0 for every positive sample and -1 for every
negative one. The proportional term y >>> ``KP`` stays within -12 to +8 on
an increment of 16.9 million, below 1 ppm of the rate. While the queue
fills from the cold start the integrator loses one step a visit. When the
mean fill first reaches the target it stands at 49,000 to 84,000 below
zero at the old pair and at 82,000 to 107,000 at the new one, 0.29% to
0.63% of the nominal increment. The played rate is then below the
arrival rate, so the fill rises through the target to the top of the
queue, where dropped packets hold it. Where the fill's low point stays at
or above the target from then on, the integrator stops and the fill stays
near the top, at a mean of 24.5 to 30.5 words at the old target (packets
of up to 4 words) and 28.5 to 30.5 at the new one (1 and 2 words). Where
the low point dips below the target (6 to 8 words at the old pair, 3 or
more at the new one), the integrator keeps winding down and the drops
grow.

For the same reason ``KI`` makes no difference at these samples. A run of
``model/cold_start.py --settings 24,10 --settings 24,11 --visits 300000
--traffic 4 8`` gave the same figures for both values of ``KI`` in both
cases, down to the integrator (-173,517 and -261,889).

Not run
-------

The RTL and the netlists were not simulated for this, and the patch to the
release 1.1 sources was not written. The model was not run with a latency
deviation other than 0, where y can pass 2^``KI`` and ``KI`` matters, with
a source clock away from the nominal rate, with T1 tributaries, or with
the first packet arriving some time after the reset. The settle criterion
has been seen to fail, on both pairs, but no setting of the registers
passes it, because no register changes the rounding of the integrator's
step, so it has not been seen to pass.
