Design review
=============

The specification was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries, corners and modes, the clock and power plans, and the
design's own hazards. Each finding below was shown with a failing case. The
fixes are in the specification and the interface manual.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Egress ready passes three registers on its way back (merge ready,
       partition input, partition output). With ``egr_ready`` low and a
       partition streaming, three words arrive after ready falls, so a
       two-word buffer drops one and can repeat one on release.
     - serious
     - Each merge input holds four words and takes every valid word. The
       ready rule was corrected again, see case 1 below.
     - ``+test=egress``
   * - 2
     - The snapshot was rewritten every 128 cycles, while software reads
       a 64-bit field in two accesses of at least four ``clk`` cycles, so
       a phase crossing a 32-bit boundary reads torn.
     - serious
     - Capture on request. A write to ``SNAP_SEL`` arms it, ``done`` is
       set, and the values are held until the next request.
     - ``+test=snapshot``, ``+test=workload``, captured rows checked
       against the reference model
   * - 3
     - A loop interval taken from a round counter reads 128 even when every
       write-back is lost, so the figure cannot fail.
     - serious
     - The snapshot records the core cycle counter at two consecutive S0
       and S1 write-backs. The testbench sweeps tributaries of every
       partition and reports the largest interval.
     - ``FIGURE loop_interval_cycles`` from ``+test=workload`` against
       its sign-off goal
   * - 4
     - ``in_*`` carried no RTP timestamp, so the phase detector could not
       form the latency deviation.
     - minor
     - 32-bit ``in_rtp_ts``, valid with ``in_sop``.
     - ``+test=workload`` against the reference model
   * - 5
     - ``ref_rst_n`` in mid-traffic clears the Gray counter in one step. A
       ``clk`` sample during the clear can read a count that is neither
       old nor new, an error near 2^31 ticks in every timestamp.
     - serious
     - The ``clk`` side sees the reset through a synchronizer one stage
       shorter than the Gray path, holds the last count and marks
       timestamps invalid until the counter runs again.
     - ``+test=reset_ref``, ``+test=reset_all``
   * - 6
     - ``aresetn`` falling just before the ``clk`` edge that takes an
       AXI4-Lite write into the core clears valid, address and data at
       different times, and a half write lands. A status read during a
       core reset has the same fault.
     - serious
     - A register that feeds another clock domain is reset synchronously
       in its own domain, assertion included.
     - ``+test=reset_xfer``, ``+test=reset_axi``, ``+test=reset_core``
   * - 7
     - In ``shift`` the ``ref_clk`` chain's flops are clocked about 3 ns
       before the ``clk`` registers. Timed against ``clk``, its
       ``scan_out`` misses hold by about 2.75 ns.
     - serious
     - Each chain's scan ports are timed against the mean arrival of its
       own clock.
     - ``signoff run`` timing in ``shift`` at both corners
   * - 8
     - Padding was planned for cells with six or more signal pins, but the
       rule counts all pins and may only be tightened. ``sg13g2_nand3_1``,
       ``mux2_1``, ``o21ai_1``, ``dfrbpq_1`` and ``slgcp_1`` were left
       out.
     - serious
     - Padding on the 34 masters whose LEF has six or more pins, supply
       pins included. Utilization excludes padding, and the placed
       density is derived in the specification.
     - Compliance script, unpadded listed cells zero on both routed
       databases
   * - 9
     - ``aclk`` defined as ``clk`` divided by 2 in every mode is 80 ns in
       ``shift``, where the tester clock is 40 ns.
     - minor
     - ``aclk`` is 40 ns in ``shift``.
     - ``signoff run --early`` in ``shift``
   * - 10
     - Rows repeat every 3.78 um and reserved Metal5 tracks every 2.1 um,
       so at least one rail in five lies within 0.41 um of a reserved
       track. A straight via stack then lands in the track, or the rail
       floats if the track is blocked.
     - serious
     - Those stacks are stepped sideways with a short Metal4 jog, with
       the landing between reserved tracks.
     - Compliance script, shapes in reserved tracks zero, and the
       sign-off grid check, on both levels
   * - 11
     - A 512x64 read keeps about 0.4 ns at the slow corner. An SRAM clocked
       0.3 ns after its capture flops, as gated and free branches often
       differ, fails setup.
     - serious
     - Each 512x64 and its capture flops hang on one ungated sub-tree,
       with the SRAM clocked about 0.2 ns earlier. A project script checks
       the order.
     - Slow-corner timing of every 512x64 read path after clock tree
       synthesis, and the clock-order script
   * - 12
     - The reason given for turning the SRAMs was that a 512x64 (784.48
       um) is wider than a partition (about 790 um), which it is not.
     - minor
     - The reason is now that a flat SRAM would be a strip across the
       whole partition and cut it on Metal1 to Metal4.
     - None needed, no design change

The SRAM schedule for TAPS of 4 to 10, the 11-cycle latency, the SRAM
count, the area and outline sums, the insertion estimate, the registered
paths across the die and the port budgets were recomputed and found sound.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - #
     - Failing case
     - What the design does now
     - Covered by
   * - 1
     - After a long stall, a merge input that raises ready with three
       entries free still receives the words already on their way and
       overflows by one.
     - Each merge input raises ready only while all four entries are free
       and no word is on its way.
     - ``+test=egress``
   * - 2
     - Bursts were paired with grants in order, so one ONU that stays
       silent in its grant shifts the timestamps of every later burst.
     - The MAC gives each burst its allocation index and frame parity on
       ``xgem_alloc`` and ``xgem_frame``. The tracker looks the entry up
       by index, and a burst with no matching entry gets an invalid
       timestamp.
     - ``+test=grants``
   * - 3
     - Sequence numbers were unused, so a CES packet lost in the network
       was taken for a clock error.
     - The sequence number is carried on ``in_seq``. Each tributary keeps
       its expected number, and filler is played for missing packets.
     - ``+test=buffers``
   * - 4
     - The flow table was undefined after power-up or a core reset, and an
       asynchronous reset near a table write could corrupt a row.
     - All 256 rows are cleared before ingress opens, and no register that
       drives SRAM pins has an asynchronous reset.
     - ``+test=reset_core``, ``+test=flowtable``
   * - 5
     - The offset between ``aclk`` and ``clk`` at the pins was not bounded,
       so the synchronous crossings were timed for an offset the chip does
       not promise.
     - The permitted offset is stated in the integration notes and
       applied as extra inter-clock uncertainty on the two directions
       it hurts, at both corners.
     - ``signoff run`` timing of the top in ``func`` at both corners

Functional findings after RTL freeze
------------------------------------

These changed the frozen RTL, each with a test that failed before the
change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A burst that ends without ``xgem_eob`` because the next
       ``xgem_sob`` arrives inside an open CES packet. The parser restarted
       at the new header, and the partition was left with a packet that
       never ended.
     - serious
     - The open packet is closed as a truncated one: ``LEN_ERR``, and an
       abort once a TDM word has left. The tributary moves to ``ing_trib``
       with the control word, so that the abort, which leaves in the cycle
       of the new header, carries the old one.
     - ``+test=errors``, model tests of cut bursts
   * - 2
     - Idle frames (Port-ID 0xFFFF), which an ONU sends to fill its grant,
       were counted in ``UNKNOWN_PORT``, so the counter rose with normal
       traffic.
     - minor
     - Idle frames are skipped without a count and never looked up. Other
       Port-IDs that miss still count.
     - ``+test=errors``, model tests of idle frames
   * - 3
     - Partition register reads have no timeout, and no bound on their
       latency was stated.
     - minor
     - No hang was found. Each partition answers every read in a fixed 3
       cycles, and its reset follows the core's by one stage, so the RTL
       is unchanged. The bound and its derivation in every reset state
       are in the specification (Register access).
     - read-latency assertion in the testbench, reads through a core
       reset

Layout findings
---------------

These came from the layout runs and the equivalence proof, each with the
report that showed it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - #
     - Failing case
     - Fix
     - Covered by
   * - 1
     - At TAPS 5 the whole tap row but its oldest tap fitted in T0, and the
       shift drops the oldest tap, so T1 was never read. Synthesis and the
       equivalence reference both removed it, and the block held 22 SRAMs
       instead of 26.
     - Only the TAPS - 1 taps that the next visit reads are stored, split
       evenly over T0 and T1, so that each prefilter half reads its own SRAM
       and both are live at every TAPS of 4 to 8. The dropped tap's 16
       registers, which top mutants showed to be dead, are gone.
     - the synthesized netlist's SRAM count, ``+test=snapshot``
   * - 2
     - The flow table and grant map lay flat side by side under the pins of
       ``u_part0`` and ``u_part1``, and the top's global route overflowed
       by 8,558 tracks over them.
     - The flow table stands between the pins of ``u_part1`` and
       ``u_part2``, and the band has a corridor over the grant map sized
       from the router's demand (runs, top floorplan).
     - the top's global and detailed route
   * - 3
     - Hold into the tap SRAMs' capture registers, which are clocked 0.2 ns
       late, met the flow's margin at global route and missed by 0.035 ns
       at sign-off on extracted wires.
     - A hold repair on the routed database, on extracted wires, with only
       the touched nets routed again.
     - ``signoff run --only slack`` of the partition

Loop revision (release 2.0)
---------------------------

The model run of release 1.2 showed that release 1.1's loop does not
recover the service clock, and the loop was reworked as a functional change
(specification, Clock-recovery loop). These findings were each shown with a
failing case of the revised loop, in operation, at its limits and at mode
changes. Fill is in 32-bit words, and an 8-slot packet adds 16.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Holdover held the NCO frequency with its proportional term. With the
       queue drained, y = -128 and the term is -32,768 LSB, so a 50 ms gap
       was played about 1,940 ppm slow (E1). The integrator also kept adding
       y while the queue drained.
     - serious
     - The phase error adds back the words played since the last packet,
       so it holds while the queue drains and the integrator gathers
       nothing. A tributary whose queue is empty without a new packet waits
       again and plays nominal + (I >>> ``KI``), without the proportional
       term. A freeze after one packet interval was tried first and fired
       inside the deviation budget in 12 to 31% of visits (model run,
       revision A).
     - ``make loop-model-run``, the 24 cases of a 50 ms gap; ``+test=loop_gap``
   * - 14
     - A reference taken from one packet 100 us early offset every later d
       by 6.4 words, so the fill settled at 9.6 with a trough of 1.6, and
       the next late packet underflowed. Judged on the raw fill, a
       4,096-visit mean also wandered about 1.2 words with the deviation.
     - serious
     - The reference is the mean transit of 256 packets, the loop running
       on the fill alone meanwhile. Settling is judged on the fill plus d
       times the rate.
     - ``make loop-model-run``, the cases with random deviation and random
       RTP origins (criterion (a) stays open, ``signoff/pending``);
       ``+test=loop_gap``, no packet played before 256 timestamped packets
   * - 15
     - Starting at fill 16 with 8-slot packets left one packet queued, and a
       second packet later than the NCO's start phase underflowed, in about
       half of all starts under the deviation budget. Resuming after a gap
       was the same case.
     - serious
     - A waiting tributary keeps its queue read and its phase pulled onto
       the arrivals' mean, and starts once its reference is taken and its
       error is within 1/8 word. Starting at ``FILL_TARGET`` plus half the
       packet (24, reached at 32) was tried first and overfilled the queue
       at the next early packet (model run, revision A).
     - ``make loop-model-run``, every case's start with 8-slot and (7, 8, 6)
       packets; ``+test=cold_start``
   * - 16
     - After a ``ref_rst_n`` reset alone, or a source restart with a new RTP
       origin, the reference was never renewed: d sat at a rail for good,
       and every packet dropped or the tributary cycled through empty and
       holdover.
     - serious
     - The reference is taken again, the tributary waiting meanwhile, at
       the first sample after ``REF_RESTART`` (written by the top when
       ``STATUS.ref_valid`` returns), at a sequence restart and when d
       reaches a rail.
     - ``make loop-model-run``, the reference reset and sequence restart
       cases; ``+test=loop_gap``
   * - 17
     - S0 and S1 rows were full and T, S0 and S1 busy in every cycle. A
       32-bit reference in flops was 2,048 scan flops (0.13 mm2), taking the
       partition from 66% to about 81%; in T1's free bits it arrived after x
       had to be registered, which pushed the write-back to cycle 13.
     - serious
     - The reference is kept as 11 bits of transit steps in T1's free bits,
       the latest transit and the packet's length in the flops that held
       d, and the scaled terms are added to y after the adder tree, so no
       SRAM or flop array is added and the latency stays 11.
     - ``make check-loop-latency``; placed timing at the slow corner; the
       synthesized cells (specification, State and cost); ``make
       loop-unit``, every T0, T1, S0 and S1 row against the model's visit;
       ``+test=snapshot``
   * - 18
     - A write to ``KI`` while a loop ran rescaled I >>> ``KI`` at once: 10 to
       11 at +50 ppm E1 stepped the rate by 25 ppm.
     - minor
     - The interface manual says how software changes gains.
     - interface manual, Loop
   * - 19
     - The NCO phase figure had no limit, so it could not fail.
     - minor
     - 1.5 UI peak to peak over the last 0.25 s.
     - ``make loop-model-run``

Release 2.0, first build
------------------------

The first build of release 2.0 (RTL, bench and layouts of revision B) was
judged against its acceptance matrix, its bench at other seeds and the
frozen outline. Each finding below was shown with a case that failed first.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - Criterion (d) took the NCO phase in words and judged it against
       1.5 as if in UI, 32 times too loose. In UI the six plain cases of
       1, 2 and 3 slots at random deviation missed at 3.6 to 4.6 UI.
     - serious
     - (d) is reported and judged in UI of the line, 32 a word. The misses
       came from finding 21 and went with its fix, so no narrower tracking
       gain was needed (0.01 to 0.46 UI in every plain case).
     - ``make loop-model-run``, criterion (d); the model's judge test on a
       2 UI wander, which fails
   * - 21
     - With 1, 2 and 3 slots, about 30% of the visits that see a commit
       see two or three, and the mean length took only the last packet. The
       0.25 s rate was off by 2.0 to 5.0 ppm and the gap rate by up to
       5.65 ppm. A mean stepped once a packet still rippled with the
       pattern (0.44 to 0.56 ppm).
     - serious
     - The mean length is gone. The set point takes the longest packet
       since the last reference event, which the visit keeps in T0 from the
       last packet's length, so every commit between two visits is
       accounted for and the commit path needs no comparator a tributary.
     - ``loop_run.py --floor``, 12 cases judged at 3 sigma of the derived
       noise floor (the four of 1, 2 and 3 slots in CI); ``make loop-unit``
       (326 visits with two or more commits);
       ``+test=snapshot +then=multi_commit``
   * - 22
     - One word was played from an empty queue after the start, with 7, 8
       and 6 slots and random deviation. The set point of the target plus
       the mean length left 1 word of margin below an 8-slot packet 6 words
       late, against a reference error of 0.4 words and a start transient
       of 0.36.
     - serious
     - The set point is ``FILL_TARGET`` - 1/2 + L words, L the longest
       packet in slots, which centres the fill's excursion in the 31 words
       a packet can use: 1.5 words either side at 8 slots and +-6 words.
       The deviation budget is unchanged.
     - ``loop_run.py --margin 36``, 72 seeded cases of 8 and 7, 8, 6 slots
       at random deviation, none waits; the matrix
   * - 23
     - ``+test=loop_gap`` passed at the seed of its run list only. At seeds
       5, 7 and 8 a packet played before 256 timestamped packets had come
       after ``ref_rst_n``, and ``MAP_MISS`` read 0.
     - serious
     - The grant tracker's lookup hits only while ``STATUS.ref_valid`` is
       set, as the interface manual states, so a burst inside a
       ``ref_rst_n`` reset is not stamped from the old map. The bench counts
       the new reference's packets from the reset itself.
     - ``+test=loop_gap +seeds=1,2,3`` and ``+test=cold_start
       +seeds=1,2,3`` (cold_start fails at seeds 4, 8 and 9 on its settled
       bands, listed in ``runs/bench_loop.rst``)
   * - 24
     - The loop added 1,558 partition logic cells (7.4%) against the plan's
       2%, and the partition placed at 67.3% in the frozen outline, over
       the floorplan check's 60 plus 5.
     - serious
     - The cells are tabled by function. The loop filter's correction and
       frequency sums were merged and revision C dropped the mean length,
       leaving 1,414 cells (6.7%). The outline is unchanged, and the
       floorplan check reports its band miss with its pending row.
     - ``make partition-cells`` (``runs/partition_loop_cells.rst``);
       ``make check-floorplan`` and ``make check-utilization``; sign-off
   * - 25
     - The bench's bring-up left the prefilter coefficients at 0 for every
       later test, whose products were never exercised.
     - minor
     - The fast bring-up writes coefficients of 0x0100, 0x0080, 0x00C0 and
       0x0040. Their products never reach y's integer part, so the upper
       bits are exercised only by the runs at the reset coefficients.
     - bench logs; coverage of the prefilter
   * - 26
     - The transit is kept modulo 2^11 steps, so an RTP origin change
       without a sequence restart is unseen about half the time. Beyond
       the queue's margin an 8-slot tributary then waited for good or
       dropped packets to the end of the run.
     - minor
     - Listed as a weakness. A dropped packet is a reference event, and a
       waiting tributary whose queue runs dry within a packet interval
       while its last y was above 16 takes its reference anew, so the
       tributary slips, waits once and settles again.
     - ``loop_run.py --origin``; ``make loop-unit`` (the stuck rule, one
       visit a type, and 157 dropped packets)

Release 2.1
-----------

Release 2.0's records showed that the egress's back-pressure pulls the
recovered clock (finding 27). Findings 28 to 31 were found by working the
change through operation, limits and budgets before the RTL was written,
and findings 32 to 34 came from the RTL and the bench of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The detector took the fill, the phase of the words played, so words
       held back by the egress read as phase error and pulled the NCO. In
       the bench the pacer finds no room at 26 to 28% of the releases due
       in cold_start, which fails at seeds 4, 8 and 9 on release 2.0.
     - serious
     - The sample takes the NCO's phase: the fill less the words owed
       (specification, Phase detector of release 2.1).
     - ``make loop-model-run`` with hold cases on both releases
       (``runs/loop_model.rst``); ``+test=cold_start +seeds=4,8,9`` and
       ``+test=egress_hold``, failing on 2.0 and passing on 2.1
       (``runs/bench_hold.rst``)
   * - 28
     - The S1 credit is not all that is owed: a release leaves S1 when the
       pacer takes it, but its word stays in the fill until the pop.
     - serious
     - Owed adds the tributary's releases that wait in the pacer's request
       queue and its pop in flight, counted at the visit. The model gains
       the request queue.
     - ``make loop-unit`` on release 2.1 with the pacer held; the model's
       hold cases
   * - 29
     - An egress hold in a packet gap wound the running integrator once the
       age stopped at its cap (release 2.0: about +1,450 ppm).
     - serious
     - While the age is at its cap the integrator holds and P is 0.
     - ``+test=gap_hold``, failing on 2.0 and passing on 2.1; the model's
       gap-hold case
   * - 30
     - The longest tolerated hold is the queue's headroom, not the credit's
       255.
     - minor
     - The specification states the hold that never drops a packet and
       that a longer hold can drop the next packet and restart the
       reference.
     - the model's cases just under and just over the headroom
   * - 31
     - x overflowed its 16 bits at ``FILL_SHIFT`` 7 with credits built up.
     - minor
     - x saturates to 16 bits in the RTL and the model.
     - ``make loop-unit`` on release 2.1 at ``FILL_SHIFT`` 7 with credits
       built up; ``tests/model``
   * - 32
     - Credits arise without any hold: after a clear the tributaries of a
       partition carry in the same round, the pacer refuses the releases
       past its room, and they wait in S1 for one visit. The plan took the
       credit at a visit to be 0 without holds. ``make loop-unit`` on
       release 2.1 against release 2.0's model failed at 24,798 visits of
       waiting tributaries.
     - minor
     - Owed counts these credits as well, so release 2.1 differs from 2.0
       at those visits. The specification states it, the model's pacer
       refuses releases as the RTL's does, and the bench's bands for idle
       and waiting tributaries allow the one-visit credit.
     - ``make loop-unit`` on release 2.1; the bench on release 2.1
   * - 33
     - The bench's fast bring-up ran every NCO of a partition at about one
       word a visit, above the pacer's rate, so credits climbed to 255,
       x stayed low and the tributaries never started on release 2.1.
     - minor
     - The specification states the pacer's rate bound. The bring-up runs
       each tributary at 3/4 word a visit at most and at most 10 words a
       round per partition.
     - the bench on release 2.1
   * - 34
     - A hold that starts in a packet gap leaves the tributary running
       until the age reaches its cap, so for up to 1,023 visits the
       integrator and the proportional term act on the last packet's y.
       One LSB of y held that long moves the gap rate by about 4.3 ppm
       (E1), and the model's 2 ms hold from the start of a gap misses the 1
       ppm gap rate at 1.21 ppm (E1) and 1.31 ppm (T1).
     - minor
     - Listed (``signoff/pending``, loop-model-hold-gap). Holding the
       integrator from one interval of the longest packet passed both held
       gaps but sent the random-deviation gap cases to -8.3 and -9.9 ppm,
       so it is not made. The bench's gap_hold run passes at its fast
       gains, where y is pulled to 0 within the hold.
     - ``make loop-model-run`` (the held-gap cases);
       ``+test=gap_hold`` (fast gains only)

Release 3.0
-----------

Finding 35 came from release 2.1's records. Findings 36 to 44 came from
working the recovery through operation, limits, mode changes and budgets
before the first trial.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The ECO hung its new ungated flop on the nearest leaf of ``clk``,
       one that also feeds clock gates, so it arrives 0.15 to 0.2 ns ahead
       of every other register and the skew across both levels rose from
       0.46 to 0.666 ns.
     - serious
     - The ECO stage picks a new register's leaf by arrival behind
       ``ECO_CLOCK_LEAF`` (``arrival``), with release 2.1's choice
       (``nearest``) the default. On a copy of release 2.1's ECO the skew
       is 0.463 ns, and the default gives release 2.1's ECO DEF byte for
       byte. Release 3.0's tree is built with the register in it.
     - ``make check-clock`` on the trial (``runs/recovery30.rst``);
       release 3.0's skew, 0.511 ns
   * - 36
     - Release 2.1 stopped rebuilding at the first change of the flow,
       since its ECO and frozen table read release 2.0's build, which the
       flow's scripts and settings hash, and the patch was taken by a
       wildcard.
     - serious
     - Release 2.1 is built from its commit in ``build/release21``
       (``make release21``); release 3.0 has its own build folders,
       sources and configurations, and the patch is named.
     - ``make check-release21``: the three final DEFs at their recorded
       MD5 sums after release 3.0's flow changes (local CI of 4d89abc)
   * - 37
     - The partition cannot reach the floorplan's band at placement by
       layout steps, and moving a repair past the check's snapshot would
       only lower the figure read.
     - serious
     - The band is dropped from release 3.0's targets; the placed figure
       is reported against release 2.1's and its row stays listed; no
       repair moves past a snapshot.
     - ``make check-floorplan`` and ``make check-utilization``: 67.3% at
       placement by the floorplan check and 69.35% by the utilization check (68.78% in release 2.1), 73.05% routed (73.77%)
   * - 38
     - The hold cells come from the margin on estimates at the tree and
       global route, whose correlation with sign-off had not been
       measured.
     - serious
     - Hold cells counted by stage and path, the estimate measured against
       sign-off (``scripts/hold_estimate.tcl``), the margin set per level
       (0.1 ns partition, 0.065 ns top) and the routed margin at the top
       lowered to 0.08 ns; a lower margin on estimates in the partition
       gave more cells, since the routed repair mended them at greater
       cost.
     - The breakdown and trials in ``runs/recovery30.rst``; sign-off hold
       +0.119 ns (partition), +0.104 ns (top), +0.105 ns (flat)
   * - 39
     - The top's spare check fails above 1.25% of its cells, and release
       2.0's 189 spares are 1.27% of release 3.0's top.
     - serious
     - The top's grid is 240 by 190 um, 154 spares (1.01%); the partition
       keeps 180 um, since 190 um places 0.74% (specification, Spare
       cells).
     - ``make check-spares`` and ``make spare-grid`` on release 3.0
   * - 40
     - The SRAMs carry half of the partition's power, so 3% of the total
       is 6% of the standard cells'.
     - minor
     - The target stays at 3%; the breakdown names the clock network as
       the group that carries the cut, 1.35% in the partition, which
       misses the target (``signoff/pending``, release30-power).
     - Power by group before and after (``runs/recovery30.rst``)
   * - 41
     - Skew and insertion targets with no tolerance are missed by the
       tree's noise.
     - minor
     - Insertion at most 3.6 ns (3.381 ns); skew at most 0.50 ns, missed
       at 0.511 ns in release 3.0 and met at 0.490 ns in release 3.1.
     - ``make check-clock``
   * - 42
     - A re-implemented top changes its Liberty, netlist, SPEF and GDS.
     - minor
     - The pins, outline and abstract stay; the timing and physical views
       are release 3.0's, and the integration notes say what changed.
     - ``make check-views``; integration notes, Release 3.0
   * - 43
     - With the bench locked, a mutant that a power-driven RTL change
       leaves alive cannot get a better test.
     - minor
     - No RTL change was made for release 3.0, so the survivors are
       release 2.1's.
     - Mutants of both levels in the sign-off runs of release 3.0
   * - 44
     - CI runs release 2.1's flow beside release 3.0's, and the two double
       the flow part.
     - minor
     - Until release 3.0 was recorded, CI ran both flows beside the
       function checks, within an hour; from release 3.0's commit on, it
       runs release 3.0's flow and checks with release 2.1's sources and
       lock check only, the mutant check left to ``make signoff``, and
       ``make signoff21`` rebuilds release 2.1.
     - CI's time: 52 minutes on a loaded machine for 4d89abc; 57 minutes
       for the release commit 8dd7ad8 beside its release run, 56 of them
       the top's mutant check on the locked bench; with the mutant check
       left to ``make signoff`` (81a6183), 11 minutes (652 s), 13 of 13

Release 3.1
-----------

Findings 45 to 48 came from simulation of release 3.0 at the top level's
ports, and findings 49 and 50 from writing the tests for them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - Reference events and samples were single bits that toggled and
       were compared with a copy in the tributary's T0 row at its next
       visit, so two between two visits cancelled: two ``REF_RESTART``
       writes, two dropped packets or two sequence restarts left a
       tributary on its old reference, and two packets a burst gave
       almost no samples.
     - serious
     - Per-tributary pending flags, set by the event or the commit and
       taken and cleared by the visit; the reference counts one sample a
       visit (specification, Latency reference).
     - ``+test=ref_events``, ``+test=ref_samples``; model tests of the
       visit
   * - 46
     - A write or flow-table read that ``aresetn`` cut off before its
       handshake still reached the core, since the slave's state machine
       learns of the reset two cycles late.
     - serious
     - The slave passes an access on only once its handshakes are done.
     - ``+test=aresetn_cut``
   * - 47
     - The XGEM and bandwidth-map ports were on the south edge, and the
       floorplan check had been changed to pass them there.
     - minor
     - The ports lie on the west edge beside the grant map on Metal5,
       their cells in a region east of it, and the check asks for the
       west edge again (``runs/west_ports.rst``).
     - ``make check-floorplan``
   * - 48
     - Two crossing waivers at the top named no destination, so they
       would pass a later unsynchronized path from the reference
       counter's binary count or from the ``ref_clk`` reset stage.
     - minor
     - Each names its synchronizer's first stage.
     - The sign-off crossings check
   * - 49
     - L, the longest packet since the last reference event, is taken
       from the latest packet that a visit finds, so a longer packet
       committed before a shorter one between the same two visits is not
       counted.
     - minor
     - Not mended in release 3.1, which takes no other change; listed
       in the README.
     - None; ``+test=ref_events`` spaces its packets two visits apart
   * - 50
     - The testbench holds every read to 7 ``aclk`` cycles, where the
       interface manual allows one more when ``rst_n`` meets a flow-table
       read and one more when a read meets the top's ``REF_RESTART``
       writes.
     - minor
     - Not mended; no run meets either case, so no run fails on it.
     - None
