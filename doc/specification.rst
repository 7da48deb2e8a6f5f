CES desynchronizer specification
================================

The desynchronizer recovers the service clocks of up to 256 E1 and T1
circuit-emulation tributaries that reach the OLT from 64 ONUs on one
XGS-PON upstream port. It takes XGEM bursts and the bandwidth map from the
PON MAC, finds the CES packets by their Port-ID, gives every burst the
timestamp of its grant in the ranged frame, and stores the TDM payload in
per-tributary queues. A phase-locked loop per tributary compares the queue
fill and the packet delay with their targets, filters the error and drives
a numerically controlled oscillator (NCO), whose carries release the payload
towards the PDH mapper one 32-bit word at a time.

The block is one top level, ``desync_top``, and four copies of one hardened
partition, ``desync_part`` (instances ``u_part0`` to ``u_part3``, west to
east). Each partition serves 16 ONUs and 64 tributaries. The partition is
instantiated with no parameter override and knows only local tributary
numbers (0 to 63). What is seen at the ports and in the registers is defined
in the interface manual, which this document does not repeat.

Data flow
---------

Ingress words and map entries enter on ``xgem_*`` and ``bmap_*`` at the
west edge. The parser realigns the 4-byte aligned XGEM frames, checks each
header, looks up the Port-ID in the flow table and extracts the control
word and RTP timestamp of each CES packet. At the first word of a burst it
asks the grant tracker for the timestamp of the burst's allocation, which
the tracker reads from the grant SRAM by ``xgem_frame`` and ``xgem_alloc``.
The tagged TDM words then pass to the distributor, which sends each word to
the partition given by bits 7:6 of its tributary number and strips those
bits.

Inside a partition, the payload buffer writes each word into the queue of
its tributary, inserts filler for packets that the sequence number shows to
be missing, and hands the packet's timestamps to the phase detector when the
packet is committed. The loop sequencer visits the tributaries in turn. At
each visit the phase detector forms a sample from the queue fill, the
prefilter smooths it over the last TAPS samples, the latency deviation
against the tributary's own reference is added in words, and the loop
filter updates the PI state and the NCO. Each NCO carry releases one word
to the playout pacer, which reads it from the queue and sends it on
``out_*``, or sends AIS while the tributary waits for its queue to fill. The egress merge collects the four partitions' words round-robin,
restores the partition number and drives ``egr_*`` at the east edge.

Software reaches the block through AXI4-Lite in ``aclk``. ``axil_regs``
serves ``ID`` and ``STATUS`` itself and passes every other access to
``core_regs`` in ``clk``, which owns the counters and ``MAP_DELAY``, reads
and writes the flow table and forwards partition accesses on ``cfg_*``.
``ref_counter`` counts ``ref_clk`` and passes the count into ``clk`` in Gray
code for the grant tracker.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 18 54 20

   * - Level
     - Unit
     - Function
     - Memory
   * - top
     - ``xgem_parser``
     - Realignment of headers that straddle two words, HEC and parity check,
       flow-table lookup, CES control word and RTP timestamp, tagging with
       tributary, sequence number and arrival timestamp, flow-table clear
       after reset
     - flow table
   * - top
     - ``grant_tracker``
     - Four-entry map input queue, entry timestamps for the current and
       next frame, lookup by frame parity and allocation index
     - grant map
   * - top
     - ``distributor``
     - Registered routing of the tagged stream to ``in_*`` of one partition
     -
   * - top
     - ``egress_merge``
     - Four 4-word input buffers, registered ready to each partition,
       round-robin onto ``egr_*``
     -
   * - top
     - ``axil_regs``
     - AXI4-Lite slave in ``aclk``, ``ID`` and ``STATUS``, request side of
       transfers into ``clk``
     -
   * - top
     - ``core_regs``
     - Core side of transfers, counters, ``MAP_DELAY``, flow-table access,
       ``cfg_*`` and ``mon_*``, SLVERR while the core is not ready
     -
   * - top
     - ``ref_counter``
     - 32-bit count in ``ref_clk``, Gray code, synchronizer into ``clk``,
       reference-reset detection and ``ref_valid``
     -
   * - partition
     - ``payload_buffer``
     - Queue pointers, expected sequence numbers, packet accept, commit
       and abort, filler by keeping free slots at all ones, bank
       arbitration with the pacer
     - P0, P1
   * - partition
     - ``phase_detector``
     - Transit register per tributary at commit, sample, packet age,
       start and holdover, latency reference and deviation at each visit
     -
   * - partition
     - ``prefilter``
     - Tap row shift, registered multipliers, pipelined adder tree
     - T0, T1 (T2)
   * - partition
     - ``loop_filter``
     - Deviation term, PI filter with full-precision integrator, NCO
       frequency, phase and credit, release from the queue or as AIS
     - S0, S1
   * - partition
     - ``loop_sequencer``
     - Visit schedule, SRAM ports of the loop, clear after reset
     -
   * - partition
     - ``playout_pacer``
     - Release requests, payload reads, filler and underflow words,
       ``out_*``
     -
   * - partition
     - ``loop_snapshot``
     - Capture of two write-backs of one tributary with the cycle counter
     -
   * - partition
     - ``part_regs``
     - Partition registers, event counters, read data on ``mon_*``
     -

Every SRAM, clock gate and synchronizer is instantiated through a wrapper.
The SRAM wrappers tie ``A_DLY`` to 1, tie off the BIST ports and capture
``A_DOUT`` in a register with no logic ahead of it.

Memories
--------

All memories are single-port SRAMs of the PDK. Sizes are as drawn in the
LEF, width by height before rotation.

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 16 32

   * - Memory
     - Level
     - Macro
     - Size (um)
     - Contents
   * - flow table
     - top
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - Row Port-ID[7:0]: ``valid``, ``port_id``, ``trib``
   * - grant map
     - top
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Row {frame parity, entry index}: entry timestamp
   * - P0, P1
     - partition
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Payload. Word k of a tributary's 16-word queue is in bank k mod 2,
       row {tributary, k[3:1]}
   * - T0, T1, T2
     - partition
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - Tap history, one row per tributary. The TAPS - 1 taps that the next
       visit reads are split evenly over the tap SRAMs, at most four 16-bit
       taps in each
   * - S0
     - partition
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - Loop state, y and I'
   * - S1
     - partition
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - NCO state, credit, F and phase

The number of tap SRAMs follows TAPS, the one sizing parameter (planned 8,
accepted 4 to 10). Throughput and loop latency do not change with it. The
area figures are estimates from the planned cell counts (see Sizes and
margins) with about 0.012 mm2 of cells per tap, and are replaced by the
synthesized area at RTL freeze.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Tap SRAMs in a partition
     - SRAMs in the block
     - Adder-tree registers
     - Partition core (mm2)
     - Outline (mm2)
   * - 4
     - T0, T1
     - 26
     - two levels and one aligning register
     - 1.20
     - 6.19
   * - 5 to 8
     - T0, T1
     - 26
     - three levels
     - 1.34 at 8
     - 6.72 at 8
   * - 9, 10
     - T0, T1, T2
     - 30
     - three levels, the last with three inputs
     - 1.41, 1.43
     - 7.01, 7.09

At the planned cell counts a TAPS above 8 does not fit the 7 mm2 cap,
because T2 adds a fourth column to every partition. If synthesis gives more
area than planned, TAPS is lowered within its range before the outline
grows. Synthesis gave more, and the top's band had to grow for routing (see
Outline at RTL freeze), so the partition is built with TAPS 4 (6.95 mm2).
The oldest tap of a row, which the next visit's shift drops, is not stored.
The other TAPS - 1 taps are split evenly over T0 and T1 (two in T0 and one
in T1 at TAPS 4), so that each prefilter half reads its own SRAM. Filled
from T0 up, a row of five taps or fewer would leave T1 holding only the
dropped tap, and synthesis would remove T1.

Loop pipeline and SRAM schedule
-------------------------------

The sequencer starts a visit in every second cycle, for local tributaries 0
to 63 in turn. The cycle in which it presents the read address of a visit
is cycle 0 of that visit, and is always even. T, S0 and S1 are each read
and written once per visit through their single port, so reads take the
even cycles and writes the odd ones.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work, registered at the end of the cycle
     - Access of this visit
   * - 0
     - Read address of T, S0 and S1, ``visit_trib`` to the phase detector
     - read T, S0, S1
   * - 1
     - SRAM access, ``A_DOUT`` captured at the macros
     -
   * - 2
     - Sample x from the phase detector. New tap row formed by wiring (x,
       then taps 0 to TAPS - 2) into the T write register. Multiplier
       stage 1, partial products compressed to two rows.
     -
   * - 3
     - Multiplier stage 2, final addition of each product
     - write T
   * - 4 to 6
     - Adder tree, one level a cycle
     -
   * - 7
     - y = sat32(sum >>> 15)
     -
   * - 8
     - Integrator I'
     -
   * - 9
     - PI output, offset
     -
   * - 10
     - NCO frequency F, phase, carry, credit and release, S0 and S1
       write registers
     -
   * - 11
     - Write-back of S0 and S1
     - write S0, S1

A write at an even cycle would meet the read of a later visit on the same
port, so every write-back must come an odd number of cycles after its read.
The loop-stability model allows at most 12 cycles from the state read to
the NCO write-back, so the latency is 11. T is written back at cycle 3, S0
and S1 at cycle 11. Once the pipeline is full, each of T, S0 and S1 reads
for one visit in every even cycle and writes for an earlier visit in every
odd cycle. The next visit of the same tributary is 128 cycles later, long
after both write-backs, so no bypass is needed.

Every read takes two cycles, address edge and capture edge. The 512x64
leaves little of the period after its clock-to-output time (see Sizes and
margins), so every ``A_DOUT`` bit of every SRAM goes straight into the
wrapper's register at the macro, and no logic is placed ahead of it.

The latency is the same for every TAPS. Eight products need three adder
levels, which fill cycles 4 to 6. Nine or ten products would need a fourth
two-input level, which would move the write-back to cycle 12. That cycle is
even and the next odd one exceeds the limit, so the third level adds three
inputs instead (10 products become 5, then 2 and an aligned leftover, then 1).
With TAPS of 4 the third level is a register that only sign-extends.

Prefilter
---------

The prefilter follows the FIR structure of "Declarative programming
language simplifies hardware design" (sections 4 to 6.2), which builds the
filter from three parts: a bank of tap delay registers, one registered
multiplier per tap, and a pipelined adder tree. The tree adds neighbouring
pairs, extends each level by one sign bit so that no sum can overflow, and
passes an odd leftover on through a register, sign-extended in the same
way, so that all inputs of the next level are aligned in time.

The filter here is shared by 64 tributaries, so the tap delay bank is
replaced by the tap row in T. One row holds the history of one tributary,
and the shift of the delay bank becomes wiring between the read row and
the written row. The new sample enters at tap 0, every tap moves up by one
and tap TAPS - 1 drops out. The multipliers take the read taps and the
``COEF`` registers, and the adder tree runs as in the article.

.. list-table::
   :header-rows: 1

   * - Stage
     - Width (bits, signed)
   * - Tap, coefficient (Q15)
     - 16, 16
   * - Product
     - 32
   * - Adder tree, levels 1, 2, 3
     - 33, 34, 35 (36 with a three-input level)
   * - y after the shift by 15
     - 32, saturated

Each multiplier has two register stages, compression to two rows and then
the final addition, so that the multiply fits the period without adding a
cycle to the loop. The padded flops of the multipliers raise the local
density, so each prefilter half (taps 0 to 3 and taps 4 to 7) is spread
between its T column and the S pair.

Clock-recovery loop
-------------------

Each tributary has a second-order phase-locked loop whose oscillator is the
NCO and whose phase detector is the queue. The queue's fill tells the
NCO's phase against the source only at the moment a packet arrives; in
between it falls by the words played, a sawtooth of one packet. The loop
therefore takes as its phase error the fill that the queue held just after
the last packet: the fill now, plus the words due since that packet at the
nominal rate (its age in visits times the rate), plus the packet's
latency deviation d times the rate, against the set point S. It does not
ripple with the packets, holds through a late packet, and d measured
against each tributary's own reference removes the packet delay
variation. The loop filter is proportional plus integral, with
the integrator kept at full precision and its gain applied at its output.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - E1
     - T1
   * - Word rate
     - 64,000 words/s
     - 48,250 words/s
   * - Visit rate fv
     - 1,015,625 /s
     - 1,015,625 /s
   * - One NCO LSB (fv / 2^28)
     - 0.0037835 words/s, 0.0591 ppm
     - 0.0037835 words/s, 0.0784 ppm
   * - Source offset to recover
     - 50 ppm, 846 LSB
     - 32 ppm, 408 LSB
   * - One word in timestamp units (77.76 MHz)
     - 1,215
     - 1,611.6
   * - Words a transit step (32 units), Kd in Q13
     - 0.02634, 216
     - 0.01986, 163
   * - Words a visit at the nominal rate, Ka in Q13
     - 0.06302, 516
     - 0.04751, 389

Phase detector
~~~~~~~~~~~~~~

The sample x = (fill - ``FILL_TARGET``) << ``FILL_SHIFT`` enters the
prefilter, whose reset coefficients (four of 0x1000) have a DC gain of 0.5,
so y carries 8 LSB a word at ``FILL_SHIFT`` 4. The age, deviation and
length terms are added to y after the adder tree in the same scale, as
(d Kd + age Ka - (2 L - 1) 4096) x 2^(FILL_SHIFT - 14), where L is the
longest packet in slots since the tributary's last reference event. The
length term places the set point at S = ``FILL_TARGET`` - 1/2 + L words,
half the longest packet less half a word above the target. The terms
follow ``FILL_SHIFT`` but not the coefficients, so a prefilter whose DC gain
differs from 0.5 weights them wrongly by the same ratio.

The visit keeps L less one in T0 and forms it from the length of the last
committed packet, which the transit flops hold. At a reference event it
restarts from 0, and a visit that sees a commit takes the larger of the
kept value and the last length. A visit sees only the last of several
packets that commit between two visits, so a longer one among them is
taken only at a later visit that sees it last. L does not step with
the lengths of a varying pattern, which holds the error steady under
several commits a visit.

The transit of a packet is T = arr_ts - rtp_ts, taken mod 2^32 and kept as
T[15:5], 11 bits in steps of 32 units. The deviation d = T - ref is exact
while the transit stays within 2^15 units (421 us) of the reference, and d
at its rails (512 steps, 211 us, 13 E1 words) takes the reference anew. A
larger step of the transit that comes without a reference event is seen
modulo 421 us, and one that lands within the rails of a multiple of it is
missed (one in two for a random new RTP origin without a sequence
restart); such a tributary settles at a fill offset by the aliased
deviation. Renewed origins with a sequence restart and a timing-reference
reset are caught by their events. The flops of a tributary hold tr, the
packet's length less one, and its sample and event flags.

Phase detector of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill is the source's phase less the phase of the words played. The
NCO's phase is the words played plus the words that it has released and
the pacer has not yet played. When the egress holds the pacer back, the
released words wait, the fill stops falling and release 2.0's detector
reads them as phase error, so the egress's back-pressure pulls the
recovered clock (design review, finding 27). Release 2.1 takes the NCO's
phase:

  x = sat16((fill - owed - ``FILL_TARGET``) << ``FILL_SHIFT``)

where owed counts the tributary's words that have left the NCO but not yet
the queue:

- its credit, S1 bits 63:56 as read at the visit, before this visit's
  carry and release,
- its releases that take a word and wait in the pacer's request queue,
- its pop in flight whose read pointer the fill has not yet seen.

The run and wait decisions, the stuck rule and the proportional term's
enable keep the fill. While the age after the visit is at its cap (1,023
visits), the integrator holds and P is 0: the age term has then stopped
adding back the words due, and an egress hold in a packet gap would wind
the integrator (finding 29).

The visit reads fill and the transit register at cycle 0. At cycle 1 a
scan of the 16 request entries counts those between head and head plus
count that take a word and belong to the visiting tributary, and adds the
pop in flight at whichever of its four stages it has reached (the pacer's
pop stage, the buffer's first read stage if its queue was not empty, the
read-pointer advance, and one flop for the advance that lands after the
fill's sample). The pacer keeps one pop in flight, so at most one stage
counts. The register ``sample`` takes fill - ``FILL_TARGET`` - queued, 8
bits signed (-80 to 62). S1's read data is captured at the end of cycle 1,
so at cycle 2 the credit is subtracted (10 bits, -335 to 62), shifted by
``FILL_SHIFT`` (17 bits) and saturated to the 16-bit x, ahead of the first
multiplier stage and the T write register. The loop latency stays 11.

A release is decided at cycle 10 and written at cycle 11, either into S1 as
credit (the pacer has no room) or into the request queue. The next visit
reads both after that, so each release is counted once. The queued count
is 5 bits (at most 16 entries and one pop; 8 in practice), owed at most
272. x, the taps and y keep their widths, and y's 21 bits cover a 16-bit x
(finding 31: at ``FILL_SHIFT`` 7 an empty queue with 241 credits saturates
x instead of wrapping it to +32,640).

Credits also arise without any egress hold. After a clear every NCO has
the same phase, so the tributaries of a partition carry in the same round:
64 releases in 128 cycles against an AIS pop about every 4 cycles and a
word every 8. Room is kept while at most 6 requests wait, so up to 7 are
queued and the rest stay in S1 as a credit of 1 for the next visit. The
last accepted request waits about 64 cycles at most, under the 117 cycles
to that tributary's next visit, so no request is still queued at a visit
without holds, but the refused ones are owed at the next visit. Release
2.1 counts them, and so differs from 2.0 at those visits, which are
visits of waiting tributaries. The pacer's rate bounds the NCOs: with
every tributary of a partition at more than about one word in four
visits, credits climb to 255 while the queue stays empty, P is 0 and a
waiting tributary never starts. The rates of the Rates table use 0.06
words a visit.

During an egress hold the output queue fills and pops stop; at most 7
requests wait and later releases stay in S1, and x does not move, since
the fill and owed stop together. Packets keep arriving, so the longest
hold that the loop tolerates is set by the queue's headroom, not by the
credit's 255 (about 4 ms at E1). At deviation 0 the fill before a longest
packet is about 15.5 - L words, and the packet fits while that fill is at
most 32 - 2 L, so a hold may take about 16.5 - L words, give or take the
half word of the integer fill and the words that the output queue takes
at the hold's start. In the model at the worst alignment a hold of 15.25 - L
words never drops a packet and one of 17.25 - L does. The hold that never
drops a packet is therefore 15.25 - L words at deviation 0 (14.25 words or
223 us for 1-slot E1), as the interface manual gives (Loop). A packet that
comes d words early shortens it by d, to 9.25 - L words at the 6 words of
the deviation budget (1.25 words or 20 us for 8 slots), which the model
did not run. A longer hold can drop the next packet, whose event restarts
the reference and sends the tributary back to its wait (finding 30).

The path from S1's read data through the subtraction, shift and
saturation into the first multiplier stage is new. A placement of the
whole 2.1 netlist gave it 0.284 ns of setup slack at the slow corner
(0.945 ns from the sample register, 1.033 ns for the queue scan into it),
against 0.162 ns worst on the partition. The scan costs about 370 of the
538 logic cells that release 2.1 adds (23,029 against 22,491). The ECO's
figures are in its run record.

Latency reference
~~~~~~~~~~~~~~~~~

RTP timestamps start at an arbitrary value in each stream, so a common
latency target cannot serve. A commit of a packet with a valid timestamp
stores its transit step and sets the tributary's sample flag. A visit that
finds the flag takes one sample, the transit of the latest such packet,
and clears the flag. A tributary's reference is the mean over the first
256 visits that find a new sample (tr of the first, plus the mean of the
others' steps from it). Packets committed between the same two visits
count as one sample, the latest, so with several packets of a tributary in
one burst the reference takes about 256 bursts rather than 256 packets.

The reference is taken anew, and the tributary goes back to its wait, at
a reference event:

- a write to ``REF_RESTART``, which applies to all 64 tributaries of the
  partition (the top writes it when ``STATUS.ref_valid`` returns, so after
  a ``ref_rst_n`` reset alone),
- a sequence restart (gap of 8 or more),
- a packet dropped for lack of room.

Every event sets the tributary's event flag, and the tributary's next
visit takes and clears it, however many events occurred since its last
visit, so several act as one. An event in the visit's own cycle is taken
by that visit or the next. The reference is also taken anew when d
reaches a rail and by the stuck rule below. These force d to 0 for the
visit and clear ``ref_ok`` and the count, as a reference event does, but
keep L, which only an event restarts. A sample taken at the visit of an
event or a rail is the first of the new reference.

A step of the transit within the rails is taken as a latency step, so the
tributary settles at a fill offset by it. Beyond the queue's margin the
required fill lies outside the queue: a waiting tributary cannot bring y
within 1 LSB, its queue runs dry before every packet, and a running one
drops packets. The dropped packet's event ends the second case. The stuck
rule ends the first: a waiting tributary takes its reference anew when, at
one visit, all of these hold:

- its reference is taken (``ref_ok``) and it is not running,
- the queue is empty and the visit sees no commit,
- y of its previous visit, as read from S0, is above 16 LSB,
- the saturated age after the visit is below the interval of its longest
  packet, 32 L visits for E1 and 40 L for T1.

In a gap the queue runs dry only after its drain, more than one packet
interval after the last commit, so holdover and resume are not affected.
The rule never fires while the tributary runs.

Start and holdover
~~~~~~~~~~~~~~~~~~

A tributary waits after the clear, plays AIS and keeps its integrator
clear. Its queue is read at the NCO's rate all the same, and the words read
are discarded, so the queue never fills up and its packets keep coming in
with their timestamps. The proportional term acts while the queue holds
words, so it pulls the queue's phase onto the arrivals while the tributary
waits. The tributary runs once its reference is taken and its phase error
is within 1/8 word (y within 1 LSB): from then on it plays its queue and
its integrator takes over the frequency from the proportional term. At the
start the proportional term carries the whole source offset, for 50 ppm E1
a static error of 846 / 2^KP LSB of y, 0.05 word.

A start at a fixed fill level instead would start the NCO at the phase of
whichever packet reached that level. Under the deviation budget that
packet may be 6 words early, and a later one 6 words late, 12 words
against the queue's 8 on either side. Starting on the phase error, once the
reference is taken, starts at the arrivals' mean.

When a running tributary's queue is found empty at a visit without a new
packet, it waits again: it plays AIS at nominal + (I >>> ``KI``) (the
proportional term is 0 with an empty queue), and resumes from the held
integrator once its error is back within 1/8 word. While the queue drains
in a gap the phase error holds, since the age term adds back the words
played, so neither the integrator nor the proportional term moves. Holdover
so plays the frequency that the integrator held before the gap.

Gains
~~~~~

In the continuous approximation the open loop is Kv Kd (2^KP s + fv 2^-KI)
/ s^2 with Kv = 0.0037835 words/s a LSB and Kd = 8 LSB a word, so 2 zeta
wn = Kv Kd 2^KP and wn^2 = Kv Kd fv 2^-KI. The integrator must have taken
over the source offset from the proportional term within 1 ppm well before
0.5 s, when the acceptance cases start judging and open their gaps, and the
loop noise must leave the mean rate over 0.25 s within 0.1 ppm. ``KP`` 11
and ``KI`` 5 give wn = 31.0 rad/s and zeta = 1.0 (critical damping).

.. list-table:: Reset gains, ``KP`` 11 and ``KI`` 5 (``model/loop_design.py``)
   :header-rows: 1

   * - Figure
     - Value
   * - wn, zeta (continuous); dominant discrete poles
     - 30.99 rad/s (4.93 Hz), 1.000; 30.73 rad/s, 1.000
   * - Closed-loop bandwidth (-3 dB), noise bandwidth
     - 12.25 Hz, 19.4 Hz
   * - Phase margin with the 11-cycle latency, the visit sampling and the
       prefilter
     - 76.3 degrees at 63.8 rad/s
   * - Phase step of 1 or 4 words settled within 1/8 word
     - 79 ms, 155 ms
   * - Frequency step: overshoot, settling to 5%
     - 13.5%, 134 ms
   * - Peak phase error after a 50 ppm E1 or 32 ppm T1 step
     - 0.038, 0.018 words
   * - Integrator at +50 ppm E1
     - 27,072 (I >>> 5 = 846), inside 32 bits

The loop's own noise sets a floor under the mean rate over 0.25 s. Each
packet's phase is known to one transit step (0.026 word E1) and to the
visit that first sees it (0.063 word E1), each error held until the next
packet; through the noise bandwidth this gives 0.06 to 0.17 ppm rms of the
0.25 s mean rate for E1 packets of 1 to 8 slots, and 0.07 to 0.20 ppm for
T1, against the acceptance limit of 0.1 ppm.

Deviation budget
~~~~~~~~~~~~~~~~

Settled, the fill of a stream whose longest packet has L slots is S =
``FILL_TARGET`` - 1/2 + L words just after a longest packet and S - 2 L just
before the next, minus d x r for a packet late by d. A slot that is being
played still counts as used, so a packet of L slots fits while the fill
before it is at most 32 - 2 L words. At the target of 16 the excursion is centred in 0 to 31 words: a
packet may be 15.5 - L words late before the queue runs dry and as many
early before it is full, 7.5 words (117 us E1, 155 us T1) for 8 slots,
before the reference's error and the loop's phase noise. The model's
acceptance runs use deviations uniform within +-6 words (93.75 us E1,
124.3 us T1), independent per packet, with packets kept in order. They
leave a margin of 9.5 - L words either side, 1.5 words for 8 slots, which
must hold the reference's error (0.65 words at three sigma) and the start's
transient (up to 0.64 words in the model).

State and cost
~~~~~~~~~~~~~~

No SRAM is added. The state lives in the tap rows' free bits at TAPS 4
(T0 holds 32 spare bits and T1 48), in the free top bit of S0's y field,
and in per-tributary flops. T0 bits 63:53 and 49:47 and T1 bits 63:55 stay
free and are written as zero. The write pointer that the visit compares
comes from the payload buffer's own pointer array. The interface manual gives the field map (Loop).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Where
     - Written
   * - tr, len_m1, sample flag
     - 11, 3, 1
     - per-tributary flops (those of the 1.1 deviation)
     - at an accepted packet's commit, the flag cleared by the visit that
       takes it
   * - event flag
     - 1
     - per-tributary flop
     - set at a reference event, cleared by the visit that takes it
   * - wp_last, age, longest_m1
     - 5, 10, 3
     - T0 bits 46:32 and 52:50
     - cycle 3, with the taps
   * - ref, sum, count, ref_ok
     - 11, 19, 8, 1
     - T1 bits 54:16
     - cycle 3, with the taps
   * - run
     - 1
     - S0 bit 63
     - cycle 11

The packet and reference steps use the T rows captured at cycle 1 and are
written at cycle 3, so they have one cycle (pointer compare, age, the
19-bit sum, the longest packet and the stuck rule, whose y and run come
from the S0 row read in the same cycle). The restart from an event, a rail
or the stuck rule selects last in the reference step, because the rail and
the stuck rule settle late. The age, deviation and length terms are
formed in cycles 2 to 6 and added to y after the adder tree, and the mode
follows y, so the loop latency stays 11. At other TAPS the tap rows have
no room for the fields, and the RTL stops elaboration at any TAPS but 4.

Synthesis gives the partition 22,491 logic cells against release 1.1's
21,077, 1,414 or 6.7% more, over the 2% that the plan allowed. The
correction terms with their constants, the reference, P's left shift with
the wider frequency sum, the length and age, the T rows' state bits and the
pacer's flags make up the increase. The flops of the transit register are
those of release 1.1. The correction is summed as one tree and registered
once at stage 4, and the frequency is summed at stage 8 and clamped at
stage 9. In the frozen outline the partition's cells fill 62.5% of its
core less SRAMs at synthesis (``flow/outline.py``). The run record
"Partition cells of the release 2.0 loop" gives the cells by function. The
first 2.0 build placed at 69.2% (``make check-utilization``), against
66.25% in release 1.1.


Throughput
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Rate
   * - Loop visits in a partition
     - one every second cycle
   * - Visits of one tributary
     - one every 128 cycles (0.985 us)
   * - Ingress
     - one 64-bit word per cycle (8.32 Gbit/s)
   * - Payload writes
     - at most one per cycle in one partition
   * - Releases of one tributary
     - at most one 32-bit word per visit, nominally 64,000 words/s (E1) or
       48,250 words/s (T1)
   * - Releases of one partition
     - up to 4.1 million words/s with 64 E1 tributaries, one every 31.7
       cycles on average
   * - Egress
     - up to 16.4 million words/s, one every 7.9 cycles on average

The nominal NCO increments are set so that the carry rate at 130 MHz / 128
matches the tributary rate, 0.0630 of the visits for an E1. A release can
therefore never be due more than once per visit.

A payload read by the pacer waits for a cycle in which its bank is not
written. Consecutive writes of one packet alternate banks, and ingress
leaves at least two cycles without a write between packets (the XGEM header
and the CES and RTP fields of the next frame), so the wait is bounded as
stated in the interface manual (Requests that meet). The pacer's request
FIFO absorbs that wait, and the loop releases a word only while the pacer
reports room for at least 8 more.

Resets
------

Each reset is asserted asynchronously at its synchronizer and released
through two stages in its own clock. Two rules hold in every unit:

- A register that feeds another clock domain is reset synchronously in its
  own domain, assertion included. An asynchronous clear inside the other
  domain's capture window could pass a half-cleared word, so the two cycles
  of assertion delay are accepted.
- A register that drives an SRAM's address, enable, write or data pins has
  a synchronous reset or none, to avoid a wrong SRAM write from a reset edge
  near a clock edge.

The partition has no asynchronous reset. Its ``rst_n`` is the top's
synchronized core reset, sent through two register stages, and is taken
synchronously. In ``shift``, ``test_mode`` passes each reset port straight
through its synchronizer so that the tester controls the resets.

What each reset does at the ports, and its minimum length, are in the
interface manual (Minimum reset lengths, What each reset does alone). The
table below gives the work inside the block and why each minimum is as
long as it is.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Work inside the block
     - Reason for the minimum length
   * - ``rst_n``
     - Clears the top's core units and, two stages later, every partition.
       After release the parser writes the 256 flow-table rows invalid,
       one a cycle, each sequencer writes zero to its 64 rows of T, S0
       and S1, and each payload buffer writes all ones to the 512 rows of
       P0 and P1. ``core_ready`` is set when all are done, about 520
       cycles after release.
     - The pulse must reach every partition register through the
       synchronizer and both distribution stages, empty the egress merge's
       three-register ready path so that no word is taken twice, and
       outlast the core side of an AXI4-Lite transfer, which must end with
       SLVERR or its normal answer rather than a half write.
   * - ``aresetn``
     - Clears the AXI4-Lite slave and the request side of the transfer into
       ``clk``. The core keeps running.
     - After the two synchronizer stages, the request side must stay in
       reset until the core has finished or dropped a transfer already
       passed to it, so that no request is seen twice.
   * - ``ref_rst_n``
     - Restarts the counter at 0. The ``clk`` side sees the reset through
       a two-stage synchronizer, one stage shorter than the Gray path, so it
       holds the last count before a disturbed count can arrive, and keeps
       ``ref_valid`` low until the counter runs again.
     - Two synchronizer stages and the counter and Gray registers. The
       pulse is many ``clk`` cycles long, so the short synchronizer always
       sees it.

The three resets may meet in any order. Each one only clears registers of
its own domain, and every crossing is built so that the other side sees
either the old or the new value.

Register access
---------------

``axil_regs`` takes one access at a time and passes it to ``core_regs``
only when its handshakes have completed (for a write, both AW and W), as a
level ``req``, which it raises only while ``core_busy`` is low. Because
``aresetn`` clears the readies at once, an access whose handshake it
prevented is never passed and has no effect. The core holds ``ack`` until
``req`` falls. A partition read has no handshake on the way back: each
partition answers every read on ``mon_valid`` exactly 3 cycles after its
``cfg_valid``, so ``core_regs`` needs no timeout. The flow-table access
takes the SRAM in a fixed slot in the same way.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``clk`` cycle
     - Partition read in ``core_regs``
   * - 0
     - ``IDLE`` sees ``req``
   * - 1
     - ``ACCESS``, decode
   * - 2
     - ``PART_ISSUE``, ``cfg_*`` registered
   * - 3 to 6
     - ``cfg_valid`` at the partition port (3), partition boundary register
       (4), ``part_regs`` (5), ``mon_valid`` at the port (6)
   * - 7
     - ``mon_valid`` registered at the top, ``PART_WAIT`` takes the data
   * - 8
     - ``RESPOND``, ``ack`` high

A flow-table read also reaches ``RESPOND`` in cycle 8 (request in cycle 1,
the access's four states, ``ft_ack`` in cycle 7), and every other core-side
access in cycle 2. In ``aclk`` the request is raised two cycles after the
address handshake, the core answers within the next four, and
``axil_rvalid`` follows one cycle after ``ack`` is seen. That gives 7
``aclk`` cycles. Two cases add one cycle each, so the bound of the
interface manual (AXI4-Lite) is 9:

- The top's own ``REF_RESTART`` write, which ``core_regs`` issues from
  ``IDLE`` to all four partitions in one ``RESTART`` cycle when
  ``STATUS.ref_valid`` rises, goes ahead of a request that waits in the
  same cycle. While it is issued ``core_busy`` is high, so ``axil_regs``
  raises the request one ``aclk`` cycle later.
- ``rst_n`` during a flow-table read. The parser and the flow table take
  the asynchronous core reset at once, but ``core_regs`` takes it through
  the reset pipeline two ``clk`` cycles later. Until then it waits in
  ``FLOW`` for an ``ft_ack`` that no longer comes, so SLVERR follows one
  ``aclk`` cycle later than the 7.

The read always completes in every reset state:

- ``rst_n``: ``core_regs`` takes the synchronized reset two ``clk``
  cycles after the assertion, and the partitions one register stage
  later. A read that the core has answered by then can still complete
  normally (interface manual, Requests that meet). Otherwise the reset
  returns ``core_regs`` to ``IDLE``, ``core_busy`` and ``core_ready``
  fall, and ``axil_regs`` answers SLVERR in its next cycle. No read is
  issued while a partition is in reset or clearing, because
  ``core_ready`` waits for every partition's ``mon_ready``.
- ``aresetn`` alone: ``req`` falls two ``aclk`` cycles after the
  assertion. The core finishes the access it holds within 8 cycles and
  then returns to ``IDLE``, so the 8 ``aclk`` cycles of the minimum reset
  leave it idle before a new access can be accepted. The response is
  dropped.
- ``ref_rst_n`` alone: it reaches only the reference counter and
  ``STATUS.ref_valid``, and no register access waits for either.
- ``rst_n`` and ``aresetn`` together: each side returns to its idle state,
  and a read taken after ``aresetn`` ends is answered SLVERR until
  ``core_ready`` is set.

The bound is checked in the testbench on every read of a partition register
and the flow table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 130 MHz (7.692 ns)
     - 25 MHz (40 ns)
     - reference
   * - ``aclk``
     - 65 MHz, generated from the ``aclk`` port as ``clk`` divided by 2
     - 40 ns
     - synchronous, rising edges with rising edges of ``clk``
   * - ``ref_clk``
     - 19.44 MHz (51.44 ns)
     - 40 ns
     - asynchronous

``aclk`` comes from the chip's clock unit, so the paths between ``aclk`` and
``clk`` are timed as ordinary synchronous paths with no exception. The
offset that the chip may leave between the two at the pins is given in the
integration notes and is applied as extra inter-clock uncertainty at both
corners. It shortens ``aclk`` to ``clk`` paths and adds to the hold
requirement of ``clk`` to ``aclk`` paths, which the hold repair covers.

The only asynchronous crossing is the ``ref_clk`` count. It crosses in Gray
code through a three-stage synchronizer and is bounded by ``set_max_delay``
of one ``clk`` period, so that every bit arrives within one capture cycle
and the code stays valid. The reference-reset synchronizer uses the same
bound.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner. Its trunk runs east along the north
edge of the south band to the middle of the die, where it splits into
balanced branches to the four partition clock pins and to the top's own
sub-trees. Trunk buffers are placed by script. From the corner to the
middle and on to ``u_part0`` or ``u_part3`` the trunk is about 3.2 mm long.
Each partition builds its own tree from the clock pin in the middle of its
south edge. The top's registers are balanced to the partitions' insertion,
because the skew target covers the registers of both levels.

.. list-table::
   :header-rows: 1

   * - Segment
     - Estimate (ns)
   * - Corner pin to partition clock pin
     - 2.0
   * - Partition pin to register
     - 1.8
   * - Insertion
     - 3.8, which leaves 1.3 of the insertion target (integration notes,
       Clocks)

As built, ``flow/clock_trunk.tcl`` places ``sg13g2_buf_16`` trunk buffers:
one at the corner, one at the top of the rise in the channel west of the
grant map, then every 420 um or less east along the band's top row to the
middle of the die, and an H split of equal stages to each partition's clock
pin. Each partition pin hangs on its leaf alone. The top's registers near
that partition hang behind a delay cell (``sg13g2_dlygate4sd3_1``) and a
buffer, on taps of at most 40 registers, eight taps to a buffer, so that they arrive about a partition's
insertion after the partition pins. The clock gates hang on taps of their
own behind a buffer beside the leaf, without the delay cell, because their
registers lie a gated tree further on. The tree builder
then builds only the taps, the gated nets and ``ref_clk``.

After the tree is built, each clock gate of the top gets delay cells ahead
of its clock pin until the mean arrival of its registers matches that of
the top's ungated registers, measured at the slow corner. Tree cells whose
slow-corner edge passes half the clock-path slew limit are sized up, and a
gate with a slow edge gets a buffer behind it. Every trunk net, from a clock
port to the last buffer level and through the clock gates, is found from
the built tree and takes the double width and spacing rule and the Metal4
and Metal5 layers. Only the nets from the last buffers to the sinks are
leaves.

``aclk`` runs beside the ``clk`` trunk, one row lower, along the same
stages to the leaf nearest the AXI4-Lite registers, and through two delay
cells to its tap, so that it is balanced to the top's ``clk`` registers.
``ref_clk`` drives only ``ref_counter`` at the corner. Because the
``ref_clk`` flops are clocked about 3 ns before the ``clk`` registers, each
scan chain's ports are timed against the mean arrival of its own clock.

Clock gating is used for register banks that load rarely or every second
cycle (per-tributary arrays, settings, snapshot, half-rate pipeline stages).
The gate is ``sg13g2_slgcp_1`` behind a wrapper, its test enable driven by
``scan_en``. The constraints limit clock-path slew with
``set_max_transition -clock_path``, and a project script reads the slew at
every clock-tree pin of the final layout at each corner and mode.

SRAM read capture
~~~~~~~~~~~~~~~~~

The 512x64 read leaves little slack (see Sizes and margins). Each 512x64
(P0, P1 and the grant map) and its 64 capture flops therefore hang on one
ungated sub-tree, with the SRAM's clock pin about 0.2 ns earlier than its
capture flops. Were the SRAM clocked 0.3 ns after its flops instead, as a
gated and a free branch easily differ, the read would keep only 0.10 ns for
the wire and the derate on the unshared clock path. A project script checks
that no capture flop is clocked ahead of its SRAM.

Floorplan
---------

The outline is a rectangle at 1.6:1. The four partitions stand in a row
along the north edge, ``u_part0`` at the west, 20.16 um apart. The top's
logic and SRAMs fill the south band below them. Data enters at the west
end of the band, goes through the parser and grant tracker there, through
the distributor, north into the partitions, back south to the egress
merge at the east end and out on the east edge.

The grant map lies flat at the band's west end, under ``u_part0``'s pins,
with a corridor above it that carries those pins' wires east. The flow table
lies flat in the middle of the south edge, between the pins of ``u_part1``
and ``u_part2``, where it lies under no partition pin. Both are mirrored so
that their pins face north. The flow table was first planned beside the
grant map, but the two together covered 1.2 mm of the band under the pins
of two partitions, and global routing did not converge.

.. list-table::
   :header-rows: 1

   * - Item
     - Placement
   * - ``u_part0`` to ``u_part3``
     - x = 20.16 + 826.56 i um, y = 310.8 um (on the 2.1 um grid)
   * - Grant map
     - x = 24.96 um on the south edge, 20.16 um from the core's west edge
       so that the clocks rise beside it
   * - Flow table
     - Middle of the 440 um between the pins of ``u_part1`` and ``u_part2``
   * - ``xgem_parser``, ``grant_tracker``
     - West end of the band, east of the grant map and in the corridor
   * - ``distributor``, ``core_regs``
     - Along the band, below the partitions' pins
   * - ``egress_merge``
     - East end of the band
   * - ``axil_regs``
     - East of the flow table, above the AXI4-Lite ports
   * - ``ref_counter``
     - West end of the band, near the clock entry

The top's ports are on the edges listed in the integration notes. The 64-bit
ingress and the egress merge both cross the whole width, so every path
between the top and a partition runs from a register to a register, and
the partitions register all their pins.

Partition
~~~~~~~~~

A 512x64 or 64x64 is 784.48 um wide, nearly the partition's width. Laid
flat it would be a strip across the whole partition and would cut it in two
on Metal1 to Metal4. The partition's SRAMs are therefore turned by 90
degrees into columns 784.48 um high, in two tiers:

.. list-table::
   :header-rows: 1

   * - Tier
     - West edge
     - Middle
     - East edge
   * - North
     - T0 (64.36 um)
     - Prefilter taps 0 to 3, S0 and S1 back to back, last adder level, PI
       and NCO, prefilter taps 4 to 7
     - T1 (64.36 um), T2 beside it when TAPS > 8
   * - South
     - P0 (191.34 um)
     - Boundary registers, ingress, buffer control, phase detector,
       pacer and registers
     - P1 (191.34 um)

The SRAM pins face inward. Signals cross the columns east to west on
Metal5. Two risks of the turned SRAMs are tried first on the first placed
partition: pin access from the side on Metal2, and the SRAM power pins on
Metal4, which now run horizontally and are reached from TopMetal1 through
Metal5.

All partition pins are on the south edge, ordered west to east as below, so
that each group faces the top unit it connects to.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 50
   * - ``in_*``
     - 159
   * - ``clk``, ``rst_n`` (middle of the edge)
     - 2
   * - ``cfg_*``, ``mon_*``
     - 76
   * - ``out_*``
     - 40

The 327 pins lie about 2.4 um apart on average.

Utilization bounds
~~~~~~~~~~~~~~~~~~

At placement the partition fills 66.25% of its logic area and the top
31.02%, against the starting 60% and 62% (``make check-utilization`` on the
layouts of fc0ac6f, release 1.1 with its spare cells, standard-cell area
over the core less the macros and their 4.8 um halos). The floorplan itself
bounds both figures.
``make floorplan-bounds`` derives the bounds below from the same placed
layouts.

The south band holds the grant map (512x64, 191.34 um high) and the flow
table (256x32, 118.78 um). The grant map sets the band, because it is the
taller and the only one under partition pins. With its halos it is 794.08 um
wide, wider than the 440 um between the pins of neighbouring partitions, so
wherever it stands along the band it lies under some partition's pins. At
the west end these are the pins of ``u_part0``, which span 210 to 597 um of
the partition's width.

The grant map's obstructions cover Metal1 to Metal4, so over it the top can
route only on Metal5, which runs east and west, and TopMetal1, which runs
north and south. The partition's pins are on Metal2 and Metal4, and their
wires can turn east only above the SRAM. A lower Metal5 track over the grant
map can be reached only through TopMetal1, where the top's supply straps
stand 5.04 um apart, and freeing them gave the global router no tracks (run
record Top overflow). The corridor is therefore needed at its full 107.8 um
(1.41 crossing nets per pin at 4.29 tracks per micrometre), and the smallest
band is 7.56 + 191.34 + 4.8 + 107.8 = 311.50 um, or 310.80 um on the 2.1 um
grid. That is the frozen band. One grid step less would take 9 tracks from a
corridor whose global route already ends 24 tracks over its adjusted
capacity.

The top's logic area is the band below the partitions' halos, less both
SRAMs and their halos. The utilization check also counts the channels and
the strip along the north edge (0.1122 mm2), where no top cell is placed.

For the partition at 60%, the band and 20.16 um channels are kept, the
width is taken on the 10.08 um supply pitch and the height in whole rows at
1.6:1, and the core margins are those of the frozen outline (4.80 um at the
sides, 7.56 um at the top and bottom). Wider channels only add area.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Smallest band
     - 310.80 um, the frozen band
   * - Band's logic area
     - 0.7804 mm2
   * - Top at placement, 0.2769 mm2 of cells
     - 35.48% of the band, 31.02% as the check counts it
   * - Band without the corridor, which cannot be routed
     - 205.80 um, 0.4350 mm2, 63.66%
   * - Partition core at 60%, 0.5697 / 0.60 + 0.5285 mm2 of macros and
       halos
     - 1.4780 mm2
   * - Partition at 60%
     - 836.64 x 1821.96 um
   * - Die with four such partitions
     - 3447.36 x 2152.92 um, 7.422 mm2, aspect 1.601
   * - Largest partition whose die keeps to the 7 mm2 cap
     - 806.40 x 1761.48 um, die 6.960 mm2, partition at 66.01%

The corridor holds the top at about 35%. Only a band without it would
bring the top to its target, and that band cannot carry the partition's
wires. The partition at 60% puts the die 0.422 mm2 over the cap, and under
the cap the partition can grow by one row at most, which leaves it at
66.01%. At the measured cell areas neither level can reach its starting
utilization on an outline of this floorplan within the cap.

Chip rules and power
--------------------

Each chip rule is set up by script from the installed PDK, and a compliance
script reports each one as a count on the routed databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Implementation
   * - Clock trunks, root to the last buffer level, on Metal4 and Metal5
       only, at double width and double spacing
     - Non-default rule and layer range on the trunk nets
   * - One site of padding on each side of every cell with six or more
       pins
     - ``set_placement_padding`` on the 34 masters whose LEF has six or
       more pins, supply pins included (scan flops, plain flops, clock gates
       and three-input gates among them)
   * - One Metal5 track in five kept empty across the outline
     - Routing blockages on every fifth Metal5 track from the die origin,
       every 2.1 um in y. Partitions are placed on a 2.1 um grid in y so
       that their blocked tracks line up with the top's.

Nothing is drawn on TopMetal2 at either level. Partitions route signals on
Metal1 to Metal5, the top up to TopMetal1.

Both levels have Metal1 rails, Metal5 straps and TopMetal1 straps. Rows
repeat every 3.78 um and reserved tracks every 2.1 um, so at least one rail
in five lies within 0.41 um of a reserved track and cannot take a straight
via stack to Metal5. Those stacks are stepped sideways with a short Metal4
jog, and Metal5 straps and via landings sit between reserved tracks. The
partition's TopMetal1 straps are its power pins, and the top's TopMetal1
straps continue them. The static IR-drop limit of 2% per rail is shared, 1%
to the partition and 1% to the top, because the drops of the two levels add.
The feed points for the analysis are described in the integration notes.

Scan
----

Every flop is a ``sg13g2_sdfrbpq_1`` in a chain. Flops are swapped after the
floorplan and stitched by location after global placement. ``scan_en`` gets
a buffer tree. A chain holds flops of one clock domain only, so no lockup
latch is needed, and is stitched to at most 380 flops, which leaves 20 of
the 400 allowed for ECO flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domain
     - Capacity at 380
   * - partition
     - 24
     - ``clk``
     - 9,120
   * - top
     - 16
     - ``clk``
     - 6,080
   * - top
     - 2
     - ``aclk``
     - 760
   * - top
     - 1
     - ``ref_clk``
     - 380

The partitions' chains are their own ports and run straight to the top's
scan ports. The port map is in the interface manual (Partition ports).
Chains are balanced within each domain. The capacities are well above the
flop estimates below, so the ports do not change if the design grows before
RTL freeze.

Spare cells
-----------

From release 1.1 both levels carry clusters of spare cells for late changes
to the netlist. The clusters are placed after global placement on a grid over
the level's logic area (square but for the top's from release 3.0, see
below), which is the core less macros, partitions
and halos, and at the top the band alone, since no top cell is placed in
the channels (see Utilization bounds). The grid starts half a pitch from
the lower-left corner of that area, and a point that falls in a macro, a
partition or a halo is dropped. The inputs of every spare are tied through
one tie-high and one tie-low cell per cluster, the outputs are left open,
and the gates are ``dont_touch``. The spare flop of each cluster is a scan
flop on an ungated leaf of the ``clk`` tree, with its data and reset inputs
tied, and is stitched into the scan chains. It takes at most two of the 20
places that each chain keeps for ECO flops (see Scan).

The mix follows the changes that a block like this takes late:

- A reset value. Configuration fields reset synchronously
  (``config_field``), so a bit that resets to 0 loads ``wdata`` AND
  ``rst_n``. A reset value of 1 turns this into ``wdata`` OR NOT ``rst_n``,
  which is one ``sg13g2_nand2b_1`` (``!(!A_N*B)``, with ``wdata`` on
  ``A_N`` and ``rst_n`` on ``B``).
- A gate in a decode or an enable (nand2, nor2, a21oi, o21ai and
  inverters).
- One register bit, which is the scan flop with a mux2 for its load enable.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Cell
     - Partition
     - Top
     - Change
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 1
     - Register bit
   * - ``sg13g2_mux2_1``
     - 1
     - 1
     - Load enable of that bit, or a select
   * - ``sg13g2_nand2b_1``
     - 1
     - 1
     - Reset value from 0 to 1
   * - ``sg13g2_nor2b_1``
     - 1
     -
     - Enable qualified by a negated condition
   * - ``sg13g2_nand2_1``
     - 2
     - 1
     - Term of a decode or an enable
   * - ``sg13g2_nor2_1``
     - 2
     - 1
     - Term of a decode or an enable
   * - ``sg13g2_a21oi_1``
     - 1
     - 1
     - Product term added to a decode
   * - ``sg13g2_o21ai_1``
     - 1
     -
     - Either of two conditions qualifying an enable
   * - ``sg13g2_inv_1``
     - 2
     - 1
     - Polarity
   * - Cells, ties aside
     - 12
     - 7
     -

The top has fewer cells for its logic area than the partition (17,199 in
0.7804 mm2 against 29,984 in 0.8600 mm2), so its cluster is smaller at the
same pitch. Where the top needs them, a ``nor2b_1`` is a ``nand2b_1`` and
an inverter, and an ``o21ai_1`` is a ``nor2_1``, an inverter and a
``nand2_1`` of the same cluster.

Pitch
~~~~~

A spare gate drives a data net, which the sign-off holds to the Liberty's
transition limit of 2.507 ns at the slow corner (1.08 V, 125 C). The 0.3 ns
limit of the constraints applies to clock paths only. The wire is taken at
2.5 ohm/um and 0.205 fF/um, the flow's larger Metal2 or Metal3 figures with
the slow corner's 12% on the capacitance. The routed partition's extraction
averages 0.165 fF/um at the typical corner over its 1,917 nets longer than
200 um, close to the flow's 0.183 fF/um. The technology LEF's plate and
edge figures give 0.104 fF/um at the slow corner, about half, because they
leave out the neighbouring wires, and would double every reach below.

The driver and the load of a changed net are taken to lie together at the
logic farthest from a cluster, so the spare drives the whole distance back
to the load. Its load and the gate ahead of it are taken as like gates over
a like wire, so its input and output transitions are equal. On a square
grid of pitch P the farthest logic lies P/2 + P/2 = P from a cluster, so the
reach must be at least P where no point is dropped.

.. list-table::
   :header-rows: 1

   * - Gate
     - Reach at 2.507 ns (um)
     - Delay there (ns)
     - Transition at 180 um (ns)
     - Delay at 180 um (ns)
   * - ``sg13g2_inv_1``
     - 1085
     - 2.61
     - 0.32
     - 0.37
   * - ``sg13g2_nand2_1``
     - 878
     - 2.73
     - 0.46
     - 0.54
   * - ``sg13g2_nand2b_1``
     - 919
     - 2.72
     - 0.44
     - 0.53
   * - ``sg13g2_nor2_1``, ``sg13g2_nor2b_1``
     - 714
     - 2.66
     - 0.61
     - 0.69
   * - ``sg13g2_a21oi_1``
     - 708
     - 2.67
     - 0.63
     - 0.71
   * - ``sg13g2_o21ai_1``
     - 629
     - 2.71
     - 0.74
     - 0.84
   * - ``sg13g2_mux2_1``
     - 1229
     - 2.12
     - 0.30
     - 0.51

The weakest gate of each cluster reaches 629 um in the partition
(``o21ai_1``) and 708 um at the top (``a21oi_1``), so the transition limit
allows a pitch of up to about 630 um, and 180 um fits. At its reach a gate
adds about 2.7 ns, 35% of the period, which only a path with that much
slack could take, so the count sets the pitch rather than the limit. At 180
um the slowest spare adds 0.84 ns (11% of the period), and the
``nand2b_1`` of a reset-value change 0.53 ns. A spare on a clock path must
keep to the 0.3 ns clock-path limit, which the inverter and the mux2 do up
to 171 and 179 um, and the other gates only up to 56 to 117 um.

The count targets about 1% of each level's cells, which by area alone gives
a pitch of 185 um in the partition and 178 um at the top. At 180 um on the
placed layouts of 002fe1c (``make spare-grid``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Logic area (mm2)
     - 0.8600
     - 0.7804
   * - Grid points by area, logic area / P squared
     - 26.5
     - 24.1
   * - Grid points kept
     - 27
     - 29
   * - Spare cells
     - 324
     - 203
   * - Cells as placed and routed
     - 29,984
     - 17,199
   * - Spare share of the cells
     - 1.08%
     - 1.18%
   * - Tie cells added
     - 54
     - 58
   * - Cluster area with ties, and utilization added
     - 0.0047 mm2, 0.54 points
     - 0.0039 mm2, 0.50 points
   * - Farthest logic from a cluster
     - 250 um
     - 355 um
   * - Slowest spare over that distance
     - 1.11 ns (``o21ai_1``)
     - 1.32 ns (``a21oi_1``)
   * - Clusters placed, release 1.1
     - 22
     - 27
   * - Spare cells placed, and share of the standard cells
     - 264, 0.86%
     - 189, 1.20%
   * - Tie cells, and utilization added at placement
     - 44, 0.44 points
     - 54, 0.41 points

Both estimates fall within 0.8 to 1.2%, which ``make spare-grid`` holds.
The flow places fewer clusters than the estimate, because it keeps a point
only where the whole cluster, one row about 70 um long, stands 10 um clear
of the core's edge and of every macro, partition, halo and region. The
placed counts are those of ``make check-spares`` on the layouts of fc0ac6f,
which holds each level to 0.75 to 1.25% of its standard cells (fill, decap
and antenna cells aside). The dropped points leave some logic more than P
from a cluster, at the east end of the rows between the partition's tiers
and in the channel west of the grant map. Both distances lie well within
the reach.

Release 3.0 places fewer cells at the top (about 16,400, of which 14,850
are standard cells as ``make check-spares`` counts them, antenna cells
aside), so its 189 spare cells of release 2.0 come to 1.27% of them, over
the 1.25% that the check holds. A square grid cannot come nearer 1% at the
top: the band is 306 um high, so a pitch of 190 um keeps two rows of points
(27 clusters) and 200 um one row (11 clusters, 0.47%). From release 3.0 the
top's grid is 240 um along x and 190 um along y, for which ``make
spare-grid`` estimates 23 clusters, 161 spare cells (0.98% of the cells as
placed and routed). The partition keeps 180 um: at 190 um it placed 240
spare cells in 20 clusters, about 0.74% of its cells, below the 0.75% that
``make check-spares`` holds.

Sizes and margins
-----------------

Cell area
~~~~~~~~~

The cell area is estimated from the planned cell counts, with a scan flop at
63.5 um2 and an average of 8.7 um2 for the other cells. Padding adds two
sites, 0.96 um by 3.78 um or 3.63 um2, to every flop and to about 40% of the
other cells. Utilization excludes padding.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops (estimate)
     - Cell area (mm2)
     - Padding (mm2)
     - Utilization
     - Placed density
   * - partition
     - 26,000
     - 5,000
     - 0.50
     - 0.049
     - 60%
     - about 66%
   * - top
     - 30,000
     - 5,640
     - 0.57
     - 0.056
     - 62%
     - about 68%

Each 1,000 flops added to a partition add 0.106 mm2 to its core and 0.42
mm2 to the outline.

The estimates above are those of the plan. Release 2.0's layouts give the
measured figures below (cells as placed, spare cells included, fill, tap
and antenna cells left out; flops are the scan flops of the final DEF; cell
area as the sign-off command measures it), and the planned size is
corrected to them. The partition has 6,000 more cells and 936 more flops
than planned, although TAPS is at 4, the bottom of its range: the loop of
release 2.0 adds about 1,400 logic cells, and placement repair and the
clock tree add buffers that the plan did not count. The top has about 12,000 fewer
cells and 2,400 fewer flops than planned.
The block as placed is 145,760 cells, 8.8% over the requirement's about
134,000, and the corrected planned size is about 146,000 cells. Release
2.1's ECO adds 2,102 cells to each partition and removes 1,153 (32,937 as
placed), which brings the block to 149,556 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, planned
     - Cells, measured
     - Flops, planned
     - Flops, measured
     - Cell area, planned (mm2)
     - Cell area, measured (mm2)
     - Corrected plan
   * - partition (each of 4)
     - 26,000
     - 31,988
     - 5,000
     - 5,936
     - 0.50
     - 0.624
     - 32,000 cells, 0.63 mm2
   * - top
     - 30,000
     - 17,808
     - 5,640
     - 3,209
     - 0.57
     - 0.348
     - 18,000 cells, 0.35 mm2
   * - block
     - 134,000
     - 145,760
     - 25,640
     - 26,953
     - 2.57
     - 2.845
     - 146,000 cells, 2.87 mm2

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Partition SRAMs
     - 2 x 150,102 + 4 x 50,489 um2 = 0.502 mm2
   * - Partition core
     - 0.50 / 0.60 + 0.502 = 1.336 mm2
   * - Partition height
     - Two tiers of 784.48 um = 1,568.96 um, plus 141 um for the boundary
       rows along the south edge, the rows between the tiers and the SRAM
       halos, gives 1.71 mm
   * - Partition width
     - 1.336 mm2 / 1.71 mm = 781 um, rounded up to 790 um for the SRAM
       halos. The north tier leaves 533 um and the south tier 407 um for
       logic between the columns.
   * - Top SRAMs
     - 150,102 + 49,489 um2 = 0.200 mm2
   * - Top core
     - 0.57 / 0.62 + 0.200 = 1.12 mm2
   * - Outline width
     - 4 x 790 + 3 x 20 um, and 30 um at each end to keep the partitions
       clear of the west and east edges, gives 3,280 um
   * - South band height
     - 1.12 mm2 / 3.28 mm = 341 um, taken as about 340 um on the 2.1 um
       grid
   * - Outline height
     - 1,710 + 340 um = 2,050 um, so 3,280 / 2,050 = 1.60
   * - Outline area
     - 6.72 mm2, 0.28 mm2 (3.9%) under the 7 mm2 cap

The 0.28 mm2 under the cap covers about 650 more flops in each partition.
The outline is fixed at RTL freeze from the synthesized area at 60%
utilization in the partitions and 62% at the top, and joins the sign-off
limits then.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at TAPS 4 with the outline below, which
``flow/outline.py`` derives from the synthesized netlists. A later RTL
change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Partition cells
     - 0.5311 mm2, scan flops at 63.5 um2
   * - Partition core
     - 0.5311 / 0.60 + 0.5022 mm2 of SRAM (P0, P1, T0, T1, S0, S1) = 1.3873 mm2
   * - Partition
     - 806.40 x 1757.70 um, on a pitch of 826.56 um (the 10.08 um supply pitch),
       so the channels are 20.16 um
   * - South band
     - The grant map (191.34 um) and its halo, and a corridor of 107.8 um for
       1.41 crossing nets per partition pin (462 nets for 327 pins in the
       first global route) at 4.29 horizontal tracks a micrometre, on the
       2.1 um grid: 310.80 um
   * - Die
     - 3326.40 x 2088.66 um, 6.948 mm2, aspect 1.593
   * - Top cells
     - 0.2513 mm2, which with the two SRAMs needs a band of 190 um at 62%

The band is set by the grant map and the corridor, not by the top's logic,
so the top's utilization at placement is 31%, well under its 62% target. The
partition's placed utilization is 66%, standard-cell area over the core less
the SRAMs and their halos, with the scan flops and the placement's repair
buffers. The bounds that the outline sets on both figures are derived in
Utilization bounds.

SRAM reads
~~~~~~~~~~

Clock-to-output times are the slow-corner Liberty values (1.08 V, 125 C) at
the smallest slew and load, with the 5% derate. The capture flop's setup is
taken as 0.30 ns and the setup uncertainty is 0.25 ns, in a period of 7.692
ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock to output (ns)
     - With 5% (ns)
     - Slack (ns)
   * - 512x64
     - 6.42
     - 6.74
     - 0.40
   * - 64x64
     - 5.15
     - 5.41
     - 1.73
   * - 256x32
     - 5.13
     - 5.39
     - 1.76

For the 512x64 the sum is 7.692 - 6.741 - 0.30 - 0.25 = 0.40 ns with
balanced clocks, and 0.60 ns with the SRAM clocked 0.2 ns early. A
realistic clock slew, the wire to the capture flop and the derate on the
unshared part of the clock path take a few hundredths of a nanosecond from
each figure. The 64x64 and 256x32 keep about 1.7 ns.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, and
minimum delays are 0 ns. The time left is what remains for the wire and
buffers between the port and its register, after the budget, the 0.25 ns
uncertainty, up to 0.35 ns of clock arrival away from the mean (half the
skew), and either the 0.30 ns setup (inputs) or 0.47 ns of clock-to-output
with the derate (outputs).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock period (ns)
     - Budget (ns)
     - Left at inputs (ns)
     - Left at outputs (ns)
   * - XGEM ingress
     - 7.692
     - 3.5
     - 3.29
     - 3.12
   * - Bandwidth map
     - 7.692
     - 3.5
     - 3.29
     - 3.12
   * - Egress
     - 7.692
     - 4.2
     - 2.59
     - 2.42
   * - AXI4-Lite
     - 15.384
     - 6.2
     - 8.28
     - 8.11

Every port keeps at least 2.3 ns. In ``shift`` the scan ports have 10 ns in
a 40 ns period. Every budget and period in the limits names its mode, so
that ``shift`` is never held to the functional clock.
