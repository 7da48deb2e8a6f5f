Surviving mutants
=================

The sign-off command's mutants check draws 30 mutants of all kinds and 20
of the control logic at each level and runs the testbench on each. The
whole runs before this work left one survivor in the partition and three
plus four at the top. Each got a test in the bench or, where none can
exist, an argument. The design was not changed for any of them.

Before and after
----------------

Runs: the whole sign-off runs of 83ed2a7 (before), and
``signoff run signoff/desync_*.toml --only lock,design,bench,coverage,mutants``
on the bench of 2e9380c with the RTL fixes after freeze (after).

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - Control, before
     - All, after
     - Control, after
     - Lines / branches after
   * - ``desync_part``
     - 29 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - 98.3% / 97.6%
   * - ``desync_top``
     - 27 of 30
     - 16 of 20
     - 28 of 30
     - 18 of 20
     - 99.2% / 98.6%

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
   * - Partition 22, bit 0 of the run queue's tributary stuck at 1 in the
       cancel of an aborted run
     - The workload run holds an abort behind seven cut bursts while its own
       next packet and its odd neighbour's packet write the same slots, in
       eight rounds so that the waiting run takes every run entry.
   * - Top 22, bit 18 of the reference count's synchronizer stuck at 0
     - The ``reset_ref`` run carries the reference count past 2^18 at the
       fastest reference clock of the specification (19.44 MHz, 263,434
       counts, 78 s in sign-off's build) and checks the latency deviation of
       one tributary a partition.
   * - Top control 99 and 103 (now drawn as 100 and 104), the free list's
       take and the run queue's pop
     - The same workload check as partition 22.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - Top 15, the core register block's issue state bit 0 stuck at 1 in a
       clock gate's enable
     - Equivalent. Flow-table addresses decode as partition 1, so the gate
       also opens for a flow-table access, but the issue state reloads the
       same registers in the cycle that raises ``cfg_valid``, so the
       partition never uses the extra load. The first run set it aside by
       rule and the later one lists it.
   * - Top 24, the realigner's window flag never reset
     - Equivalent, proved (below). The flag keeps loading during reset and
       is 0 from the first clock edge in reset, so not even the
       realigner's outputs change.
   * - Top control 91, ``run_count != 0`` stuck at 1 in the run queue's take
     - Equivalent, proved (below) under the buffer's own hazard checks. With
       no run queued the head entry is empty or left over from before the
       last reset. That reset's clear sets every slot to all ones, and any
       later write to such a slot cancels it, so the mutant can only write
       all ones over all ones.
   * - Top control 94, the payload buffer's ``words_left`` held at its start
       value
     - Not caught. It only stops writes past ``in_len``, which the parser
       never sends. From the all-ones start state of sign-off's mutant runs
       nothing changes; from a zero start every packet would lose its words
       after the first, but the bench cannot choose the start state.

Mutants 15, 24 and 91 are proved equivalent (Equivalence proofs, Proof of
top mutant 15). All four stay in ``signoff/pending``, since the sign-off
command still counts them as survivors; the whole top run of release 1.1
(fc0ac6f) draws 15 as a survivor where earlier runs set it aside by rule.

Equivalence proofs
------------------

``make prove-mutants`` proves top mutants 24 and 91 equivalent with
SymbiYosys. It runs outside CI and fails unless every proof ends PASS and
every set-up's deliberately different mutant ends FAIL. Each proof is a
miter of one unit and a copy of it with exactly the drawn mutation, applied
from a patch in ``formal/`` to a copy in the build folder. Both copies get
the same inputs. The reset is low for the first 16 cycles, the minimum of
``rst_n`` in the interface manual (Minimum reset lengths), and may later be
asserted again for at least as long. The property is that every output of
the two copies is equal in every cycle with the reset released. Lemmas on
the state of both copies make it inductive and are proved with it. The
units' own assertions are left out of the copies, as in synthesis.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Engine
     - Depth
     - Time
     - Result
   * - Top 24
     - ``xgem_realign``
     - smtbmc z3, k-induction
     - 40 steps (20 cycles, both clock edges)
     - 1 s
     - PASS
   * - Top control 91, bank 0 as drawn
     - ``payload_buffer``
     - smtbmc z3, k-induction
     - 8 cycles
     - 288 s
     - PASS
   * - Top control 91, both banks
     - ``payload_buffer``
     - smtbmc z3, k-induction
     - 8 cycles
     - 372 s
     - PASS

Mutant 24 is proved at the realigner's own outputs, a stronger result than
the argument needed. The mutant's flag is a plain register that keeps
loading ``word_valid & active`` during reset, and ``word_valid`` is held
at 0 by its own reset, so the flag is 0 from the first clock edge in reset.
The stale flag that the earlier argument followed into ``check_valid``
never outlasts a reset of the specified length. The registers without a
reset (``word_data``, ``previous_low`` and ``window_data``) start from one
arbitrary value in both copies, because they are the same flops of one
chip. The mutant's flag starts from a value of its own. The realigner
resets asynchronously, so the proof models both clock edges, and the reset
changes on the falling edge, as the synchronizer's output does a moment
after a rising edge.

Mutant 91 is proved at the payload buffer's outputs. The mutant issues
extra clears, so the SRAM pins of the two copies differ and the macros
cannot be cut out at their pins. Instead one word of the two banks, at an
address that the prover chooses once, is kept exactly for each copy, and a
read of any other address returns an arbitrary word, the same in both
copies when both read it. The property adds that the two copies of this
word are always equal. Since the address is arbitrary, that covers all
1,024 words. Every register of both copies starts from one arbitrary
state, because the chip powers up once and the macro pins can already
write at the first edge. ``scan_en`` is 0. The per-tributary registers sit
behind the kit's clock gates. The proof uses a latch model of the gate cell
and turns each register on a gated clock into a register with that gate's
enable on the core clock, which is exact for a latch-based gate, and the
set-up fails if a register is still clocked through a latch. The buffer's
own hazard checks (packet spacing, run queue space, free-slot overrun, no
access during the fill, one pop in flight) hold outside reset, since they
are its contract with the rest of the partition.

The lemmas of mutant 91 state the argument in a form the prover checks:

- every register outside the run masks and the bank pins is equal in both
  copies, and a run entry outside the queue may have lost bits in the
  mutant only;
- a macro cycle of the mutant that the original does not have is a write
  of all ones;
- once the fill after reset has landed, every bit of a run outside the
  queue names a word that holds all ones, and no payload write in flight
  goes to such a word;
- during the fill, every row behind the fill pointer holds all ones.

In the sign-off build's mutated netlist the stuck-at sits on one of the two
bank instances of the line, the one whose candidates follow bank 0. The
proof covers that mutant and also both banks at once.

Each set-up also ran once with a mutation that changes the unit, with the
lemmas left out so that the property alone is seen to fail:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Mutation
     - Run
     - Result
   * - Top 24
     - ``window_valid`` resets to 1
     - smtbmc z3, 40 steps
     - FAIL at step 32, the first step with the reset released:
       ``window_valid`` is 1 in the mutant and 0 in the original
   * - Top 91
     - ``run_count != 0`` stuck at 0 in bank 0's take
     - abc bmc3, 540 cycles, from a zero start with the inputs held at 0
       until the fill ends
     - FAIL at cycle 534 (116 s): a one-word packet is written at cycle 530
       and aborted, the original clears its bank-0 slot and the mutant does
       not, so the tracked word differs

A false claim added to each proof shows that its assumptions and lemmas
leave the normal states reachable: that ``window_valid`` stays 0 fails
mutant 24's proof at step 35, and that ``clear_done`` never rises fails
mutant 91's induction with a trace (both runs by hand, not in the target).

The whole target took 408 s with two jobs (about 13 minutes of prover
time). It was also seen to fail as a check: with the failing mutant of
mutant 24 copied over the drawn one it stops with ``mutant24 prove: FAIL
in 0 s, expected PASS``, and with no prover (``SBY=false``) with
``mutant24 differ: no verdict in ? s, expected FAIL``.

Three hazards of the set-up were met on the way. The optimizer treats a
register that only holds its own value, and a net without a driver, as
undefined and folds them to constants. In a first version this made the
stale-run term a constant 0, and the induction failed on traces that
contradicted the RTL, so the tracked address is now a port held by an assumption
and undriven nets become free inputs before any optimization. Modelling
both clock edges for the gated clocks took half an hour for seven base
steps, which the enable registers avoid. The failing run of mutant 91 from
an arbitrary start with free inputs did not finish (abc bmc3 spent over 25
minutes on cycle 464 of the fill), so that run starts from zeros and holds
the inputs at 0 until the fill ends.

Not proved: the run queue's space, which the buffer's own check asserts and
the proof assumes (see below), and the scan shift mode. The macro model
presents read data after the clock edge of the read, as a synchronous SRAM
does, and a free value after every other edge.

Proof of top mutant 15
----------------------

The mutant differs from the design only on ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` of partition 1. ``core_regs`` drives these without
qualification, so a miter of ``core_regs`` alone fails by construction. The
unit that the argument is about is therefore ``core_regs`` together with
partition 1's register path: the partition's boundary registers and
``part_regs``, the only reader of the bus inside the partition. Every other
``core_regs`` output and every ``part_regs`` output is compared. The rest of
the partition sees only those outputs, and its inputs to ``part_regs``
(snapshot values and event pulses) are free inputs shared by both copies, as
are ``mon_valid`` and ``mon_rdata`` into ``core_regs``. The whole partition
was not taken in, because its SRAMs and loop state make the proof too large.
Its boundary stage is written out in the miter as the partition has it.

Reset is held for the 16 cycles of the interface manual (Minimum reset
lengths) at the start, and can be raised again at any later cycle for at
least as long. The partition takes it one register stage later, as in the
design. Each clock gate is modelled as a latch that is open while ``clk`` is
low, followed by an AND, with both clock edges modelled, so a gated register
loads only when its enable was high before the edge. ``scan_en`` is tied
low. Every register of ``core_regs`` is the same flop in both copies, so the
registers without a reset and ``state``, which decides whether they load at
the first edge, start from one shared arbitrary value. The registers of
``g_cfg[1]`` and the partition's boundary registers start from values of
their own in each copy, so the result does not depend on their power-up
values. The lemmas state that both copies agree in every other register,
that ``g_cfg[1]`` agrees in every cycle with ``cfg_valid[1]``, and that the
partition's boundary registers agree whenever their valid bit is set.

Run on ``c0e0f17`` with ``make prove-mutants``, two threads:

.. list-table::
   :header-rows: 1

   * - Task
     - Mutation
     - Method
     - Result
     - Time
   * - ``prove``
     - ``state[0]`` stuck at 1 in the enable of ``g_cfg[1].u_gate``
     - k-induction, smtbmc with z3, depth 12
     - PASS, induction closes at step 9
     - 7 s
   * - ``differ``
     - ``state[0]`` stuck at 0 in the same enable, so the gate never opens
     - bounded check, smtbmc with z3, depth 64, lemmas left out
     - FAIL at step 45
     - 28 s
   * - ``reach``
     - the survivor, three cover statements
     - cover, smtbmc with z3, depth 64
     - PASS, all three reached (steps 41, 51, 51)
     - 39 s

In the failing trace, a write of ``0x00800020`` to partition 1's register
``0x20`` (snapshot select) follows the reset. The original partition takes
it (``snap_sel`` becomes ``0x20`` and ``snap_arm`` rises), while the other
copy's partition receives the bus as it came up from power, a read of
register ``0x08``, so ``mon_valid`` rises there instead. The covers show
that the mutant's extra load during a flow-table access is reached, leaving
``g_cfg[1]`` different in the two copies, and that a partition 1 read and
a partition 1 write reach the partition after it.

The first attempt lacked the lemmas that tie the reset-seen flags of the
miter to the reset. Its induction had not closed by step 44 when the
1,800 s limit ended it. The proof does not cover scan shift, a change to the
partition's boundary stage (written out in the miter), or the partition
units outside ``part_regs``. The row in ``signoff/pending`` stays, because
the sign-off command still counts the survivor.

Release 2.0
-----------

Release 2.0 changed the units of two of the three set-ups. The payload
buffer gained ``pop_ais`` (an AIS pop, which frees its slot without
counting an underflow) and two outputs, ``fill_write_ptr`` and
``commit_restart``.
``part_regs`` lost ``LAT_TARGET``, narrowed ``kp`` to 4 bits and gained
``epoch``, toggled by a write to ``REF_RESTART`` (``0x0A``). ``core_regs``
gained ``ref_valid`` and a ``RESTART`` state that writes ``REF_RESTART``
to every partition on each rise of ``ref_valid``, so g_cfg's gate enable
now reads ``(state == PART_ISSUE && part == p) || state == RESTART``. The
realigner did not change.

On the 2.0 RTL before this work, mutant 24 passed and mutant 91's proof
failed at step 1 of the base case. Its miter left ``pop_ais`` unconnected,
so each copy got a free value of its own, and the three new registers of
the buffer started apart in the two copies. In the trace ``p1_ais``
starts at 1 in the original and 0 in the mutant, so ``word_data``
differs. Once mutant 15's set-up had its new ports, its proof failed at
step 1 too. ``restart_pending`` and ``core_ready`` now decide, with
``state``, whether the access registers (which have no reset) load at the
first edge, and they started apart in the two copies.

.. list-table::
   :header-rows: 1

   * - Set-up
     - Change for release 2.0
   * - Top 24
     - None. The patches apply unchanged.
   * - Top control 91
     - ``pop_ais`` is a free input shared by both copies, as ``pop_trib``
       is, and is held at 0 with the other inputs in the failing run.
       ``fill_write_ptr`` and ``commit_restart`` are compared.
       ``p1_ais``, ``packet_restart`` and ``apply_restart`` start from one
       value and stay equal, as the other registers outside the run masks
       do. The three patches are moved to line 555, with the same change.
   * - Top 15
     - ``ref_valid`` is a free input shared by both copies, since the
       reference counter drives one signal for the whole core. ``epoch`` is
       compared in place of ``lat_target``, and ``kp`` is 4 bits.
       ``restart_pending`` and ``core_ready`` start from one shared value
       like ``state``, and are equal in both copies from the first reset.
       A fourth cover reaches a restart issued while ``g_cfg[1]`` differs
       between the copies.

The hazard assumptions of mutant 91 are those of release 1.1, since the
buffer's five hazard checks did not change. ``pop_ais`` makes none of them
wrong. The AIS flag is held in ``p1_ais`` until the word returns, which
relies on the one pop in flight that the existing pop assumption already
states.

Mutant 15's patch keeps the stuck-at on the operand of the ``PART_ISSUE``
comparison in ``g_cfg[1]``'s enable, where the drawn mutant sits, and
leaves the new ``state == RESTART`` term alone. The argument still holds,
because a restart reloads ``g_cfg[1]`` in both copies in the cycle that
raises ``cfg_valid[1]``, as an issue does. A stuck-at on ``state[0]`` ahead
of both comparisons would be a different mutant and is not equivalent. It
shuts the gate for the restart, and a bounded run by hand fails at step 43
with ``epoch`` and ``mon_valid`` different. No proof was dropped, since
the line or term of each mutation is still in the 2.0 source.

``make -j2 prove-mutants`` on the 2.0 RTL, from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``mutant24 prove``
     - PASS
     - 1 s
   * - ``mutant24 differ``
     - FAIL at step 32 (``window_valid``), as expected
     - 0 s
   * - ``mutant91 prove``
     - PASS, induction at step 6
     - 230 s
   * - ``mutant91 both``
     - PASS, induction at step 6
     - 346 s
   * - ``mutant91 differ``
     - FAIL at cycle 534 (the tracked word), as expected
     - 100 s
   * - ``mutant15 prove``
     - PASS, induction closes at step 9
     - 5 s
   * - ``mutant15 differ``
     - FAIL at step 45 (``trib_type``), as expected
     - 15 s
   * - ``mutant15 reach``
     - PASS, all four covers reached (steps 41, 45, 49, 51)
     - 66 s

The whole target took 651 s. A false claim added by hand to each proof
still fails it. That ``window_valid`` stays 0 fails mutant 24's base case
at step 35. That ``clear_done`` never rises out of reset fails the
induction of mutant 91 (187 s) and of both banks (129 s). That partition
1's ``epoch`` stays 0 fails the induction of mutant 15 (24 s). The proofs
leave out the same parts as for release 1.1.

Weaknesses seen
---------------

- In one version of the workload test, local tributaries 59 and 61 of every
  partition released no word for over 20,000 cycles after being made fast.
  The test was moved to other tributaries and the cause was not found.
- The payload buffer assumes that eight run entries always suffice, for
  runs of about one slot. A cut burst can now bring an eight-slot run every
  4 cycles. An eight-deep backlog in the bench showed no data error, but the
  bound is not proven, and the proof of mutant 91 assumes it.
- The bench does not cover a cut packet together with a new burst whose
  first header also fails its length, the case that adds 2 to ``LEN_ERR``
  in one cycle.
- The whole bench now takes 89 s in Verilator, mostly the ``reset_ref`` run.

Release 2.0 draw
----------------

Runs: ``signoff run signoff/desync_part.toml --only
design,bench,coverage,mutants`` and the same for ``desync_top``, on
6717b64 (the RTL of 6dc7e14 and the bench of 786bcc4), six cores each, one
after the other on a shared machine. The partition's bench is the top's
bench with the ``workload`` run alone, and the top's has all twelve runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All
     - Control
     - Time
   * - ``desync_part``
     - 98.8% (642 of 650)
     - 98.2% (275 of 280)
     - 25 of 30, FAIL
     - 19 of 20
     - 14 min
   * - ``desync_top``
     - 99.2% (1,251 of 1,261)
     - 98.7% (520 of 527)
     - 26 of 30
     - 17 of 20
     - 39 min

The bars are 26 of 30 and 14 of 20, so the partition misses the first by
one mutant, and ``signoff/pending`` lists the miss. A second partition run
with that row drew the same mutants with the same verdicts and reported
the check open (13 min). Beyond the counted draws, the partition proved 30, 108 and 109
equivalent and set 10, 27 and 102 aside by rule. The top proved 18, 97, 105
and 111 equivalent and set 103 aside. Two top mutants (16 and 104) hang the
``snapshot`` run and count as caught.

Lines and branches not reached are the same at both levels: the
integrator's saturation and the credit's ceiling in ``loop_filter``, and the
same-cycle commit bypass in the payload buffer (``payload_buffer.sv:92``).
The partition also misses the frequency clamp at 0, and the top misses the
test-mode arm of the reset synchronizer and the default arms of two case
statements in ``core_regs``.

The loop logic of release 2.0 is in the draw. At the partition, mutants 2
(the transit subtraction), 9 (the age in ``loop_state``) and 21, 25, 32 and
107 (the per-tributary transit register of ``phase_detector``) fall in it.
At the top, mutants 0 (``release_ais``), 5, 99 and 112 (the transit
register) and 6 (the reference sum in ``loop_state``) do. No mutant fell in
the age, deviation and length terms that release 2.0 added to
``loop_filter``. Six of the eleven are survivors, every one in the transit
register or the reference arithmetic.

Survivors
~~~~~~~~~

Each mutant below that has a test was run by hand on the sign-off build's
mutated netlist with a draft of the test, in a copy of the bench kept in
the build folder, and the same draft passed with no mutant on. The
survivors that release 1.1 knew are marked with their number then.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - Partition 11
     - ``egress_ready`` loads 1 out of reset (``out_ready`` stuck at 1), so
       the pacer ignores the merge's ready.
     - Caught by the ``egress`` run, which holds ``egr_ready`` low for
       2,000 cycles (85 scoreboard errors). The partition's bench does not
       run it.
   * - Partition 21
     - The next value of local tributary 58's rtog is inverted, so it
       toggles at every commit and every visit after a commit is an event.
       The tributary never takes a reference.
     - Caught by the ``grants`` run, whose deviation sweep takes local 58
       through a reference (tributary 186: y 830 against 626 to 654). The
       same mutant at local 46 (25) is caught by the workload, which takes
       a reference there.
   * - Partition 24
     - Bit 1 of local tributary 58's write pointer stuck at 0.
     - Caught by the ``grants`` run (the same y, and ``OVERFLOW`` 11 and 12
       in partitions 0 and 2).
   * - Partition 31
     - ``ev_underflow`` is 0 out of reset, so ``UNDERFLOW`` never counts.
     - No run expects a non-zero ``UNDERFLOW``. Test 1 below.
   * - Partition 32
     - Local tributary 8's commit gate opens for every other tributary's
       commit and never for its own.
     - Its own sequence restart is not seen. Test 2 below.
   * - Partition 107
     - Local tributary 13's commit gate never opens.
     - As 32. Test 2 below.
   * - Top 5
     - Partition 1, local 35: rtog loads 1 at every commit.
     - A restart after the first packet is not seen. Test 2 with
       tributary 99.
   * - Top 6
     - Partition 1: bit 0 of the reference sum is dropped while the
       reference is acquired.
     - The reference is one step low when the differences are odd. Test 3
       below.
   * - Top 23 (1.1: 22)
     - Bit 18 of the Gray-coded reference count's synchronizer stuck at 0.
     - The timestamps change from count 2^18 on (13.5 ms at 19.44 MHz).
       Release 1.1 caught it in ``reset_ref``, which ran the count past
       2^18 in 78 s. The 2.0 bench runs it to 2^16 plus 1,000 only, so
       the mutant survives as a long counter. Running the count past 2^18
       again would cost about 70 s of bench time.
   * - Top 25 (1.1: 24)
     - The realigner's ``window_valid`` never reset.
     - Proved equivalent (``make prove-mutants``, mutant24).
   * - Top control 91 (1.1: 91)
     - ``run_count != 0`` stuck at 1 in partition 1's ``run_take``.
     - Proved equivalent under the buffer's hazard checks (mutant91).
   * - Top control 94 (1.1: 94)
     - The payload buffer's ``words_left`` held at its start value.
     - Not caught, as in release 1.1. Only a zero start state shows it,
       which the bench cannot choose.
   * - Top control 112
     - Partition 3, local 34: the commit gate is always open (``!rst_n``
       stuck at 1), so the transit register takes the length of any packet
       in flight and toggles rtog while ``apply_restart`` is held.
     - Test 4 below.

Release 1.1's top mutant 15 is not drawn any more. The enable of
``g_cfg[1]``'s gate gained the ``RESTART`` term, so its text changed, and
number 15 is now a caught mutant of ``g_cfg[1].wdata``. Its proof stays in
``make prove-mutants`` for the mutation that it was written for.

The surviving mutants in ``phase_detector`` and ``loop_state`` (partition
21, 32 and 107, top 5, 6 and 112) sit in the detector, which the next RTL
revision changes, so their numbers will move. Partition 24 and top 91 and
94 (payload buffer), partition 31 (pacer), partition 11 (the partition's
input registers) and top 23 and 25 (reference count and realigner) sit in
units that the revision leaves alone.

Tests for the survivors
~~~~~~~~~~~~~~~~~~~~~~~

The transit register, the ingress state and their clock gates are one
copy per tributary, so a mutant there is caught only by a test that takes
its own local number through the path in question. Partition 21, 24, 32
and 107 and top 5 and 112 are of this kind, at local numbers that the
runs do not use for it. The partition's bench can take the ``egress`` and ``grants`` runs,
which catch 11, 21 and 24, but with 5.6 s and 18.9 s of processor time
beside the workload's 23.9 s they take it to 48 s against the 40 s that the
sign-off command asks for. The workload can instead hold ``egr_ready`` low
for a while and take local tributary 58 through a reference and checked
packets, as it does local 46.

1. Underflow. Partition 0 with ``NOM_E1`` 0, so that idle tributaries
   release nothing, and one fast tributary (tributary 9, made fast and
   given its reference as ``take_reference`` does), idle for eight visits.
   Then ``egr_ready`` is held low, after 6 visits (768 cycles) one
   single-slot packet is sent to the tributary, and ``egr_ready`` rises 12
   visits later. The tributary starts while the pacer's output is held, so
   every visit reads a fill that still counts the words of releases not
   yet played, and the releases beyond the packet's two words find the
   queue empty. ``UNDERFLOW`` of partition 0 must then be at least 1, and
   the tributary plays its two words and then 0xFFFFFFFF. The draft read
   6, 5, 4 and 3 for waits of 5 to 8 visits and 0 for 4 visits, and 0
   with mutant 31.
2. Sequence restart of a running tributary, one tributary a partition so
   that no other restart shares its partition: local 8 in partitions 0
   and 2, local 13 in partitions 1 and 3 (99 in place of 77 for top 5).
   Each takes its reference, plays one packet of two slots, then gets a
   single-slot packet numbered 16 above its last. None of that packet's
   words may be played within 8 visits, as in the ``buffers`` run for
   tributary 75. The draft failed with partition 32 and 107 and top 5.
3. Reference sum. Tributary 71 (partition 1, local 7), fast, with
   ``FILL_SHIFT`` 7, gets one single-slot packet at transit S and then
   259 at S + 3 steps. The reference takes the first 256, whose 255
   differences sum to 765, so it is S + 2. One packet at S + 53 steps
   follows. After 1,040 visits the age is held at 1023, so y is exact:
   3,109 for d = 51. The mutant reads 3,111 (d = 52).
4. Length of another tributary's packets. Tributary 226 (partition 3,
   local 34), fast, with ``FILL_SHIFT`` 7, takes its reference from 260
   single-slot packets. Then one single-slot packet of its own and one
   eight-slot packet of tributary 205 go out in one burst. 1,500 cycles
   later y must lie in the band for a mean length of one slot and
   deviation 0. The draft read y -31 in a band of -37 to -22, and -59 with
   mutant 112.

Proofs
~~~~~~

No survivor of release 2.0 changes no output, so no set-up was added.
``make -j2 prove-mutants`` on 6717b64 gave every verdict that the target
expects in 1,197 s on the loaded machine: mutant24 prove PASS (1 s) and
differ FAIL (0 s), mutant91 prove PASS (493 s), both PASS (307 s) and
differ FAIL (93 s), mutant15 prove PASS (5 s), differ FAIL (15 s) and
reach PASS (60 s).

Not run: gate-level simulation, and any seed of the draw but the default.
The new tests are drafts in the build folder and are not in the bench.

Tests for the survivors of release 2.0
--------------------------------------

The partition's mutant run of release 2.0's first RTL (3918715) caught 25
of 30 mutants against a bar of 26, with survivors 11, 21, 24, 31 and 32 and
control survivor 107. The partition is tested where it stands, in the top's
testbench, and its mutant run uses the partition's own run list, which held
only the workload run. That run drives few tributaries of each partition
and reads no event counter right after a reset.

The new run ``tributaries`` is the second entry of the partition's list. At
the top it follows ``reset_xfer`` in one simulation, so the top's list keeps
twelve runs. Every step is checked against the interface manual (Partition
behaviour, Queues and Loop).

.. list-table::
   :header-rows: 1

   * - Step
     - Check
   * - Power-up reset
     - ``OVERFLOW``, ``UNDERFLOW``, ``SEQ_GAP`` and ``ABORTED`` of every
       partition and the top's counters read 0.
   * - Queues
     - Each of the 256 queues takes packets of 1, 1, 2, 4 and 8 slots, so
       its write pointer rises through every bit to 16 slots, and a packet
       of 2 slots must then be dropped. ``OVERFLOW`` must read exactly 64 in
       each partition. ``NOM_E1`` is 0 and ``FILL_TARGET`` is 63, so the
       proportional term is negative and no queue word is read meanwhile.
       A tributary's packets lie 255 packets apart, so each accept decision
       reads the stored write pointer.
   * - Core reset alone
     - All counters read 0 again.
   * - References
     - One tributary for each local number takes 256 single-slot packets
       with timestamps and must start. Local number l is placed in
       partition (2l + l/2 + 2) mod 4, which gives 16 in each partition.
   * - Underflow
     - With every increment at 0, the credits left by the reference rounds
       are spent until egress is quiet. One tributary a partition then runs
       alone at the largest increment, egress is held, and a packet of 5
       slots fills the egress path. The tributary is released at every
       visit that finds words in its queue, so more words are released than
       it holds. Its 10 words must play whole and in order, and
       ``UNDERFLOW`` must read at least 1 in every partition (3, 3, 4 and 3
       on the RTL as it stands).
   * - Sequence restarts
     - In each of 16 rounds one tributary a partition takes a packet with
       a sequence gap of 16. It must play none of that packet, since the
       restart drops its reference. Every tributary not yet restarted then
       takes a packet, which it must play whole, so a restart that reaches
       another tributary's transit register is seen.
   * - Core reset with egress held
     - All counters, ``UNDERFLOW`` among them, read 0 right after it.

Every start in the run follows single-slot packets, except one after a
packet of 5 slots, so the mean length stays within the 1 to 6.7 slots for
which the start is certain. This holds whether the transit register's
length field keeps the last packet's length or the longest since the last
sequence restart.

The run takes 996 us of simulated time, 5.9 s alone in Verilator. Its
reference rounds take 300 cycles for 16 tributaries a partition, against
512 with the rule of the other runs, and the pacer falls behind at that
rate. The credits that this leaves are the reason for the quiet period
before the underflow step.

Results
~~~~~~~

``signoff run signoff/desync_part.toml --only design,bench,mutants`` on
615b8be, 4 cores, 729 s for the mutants check:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (3918715)
     - After (615b8be)
   * - All
     - 25 of 30
     - 30 of 30 caught, 1 proved equivalent, 2 set aside
   * - Control
     - 19 of 20
     - 20 of 20 caught, 2 proved equivalent, 1 set aside

Every survivor of the run before is caught by ``tributaries``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure
   * - 11, ``out_ready`` stuck at 1 in the ``egress_ready`` boundary
       register, so the pacer sends whether the merge is ready or not
     - Cycle 113365: tributary 1 plays only AIS, and none of the 10 words
       of its 5-slot packet, behind the held egress
   * - 21, the value loaded in ``g_transit[58].restart_toggle_q`` inverted
       in both branches of its reset, so the toggle changes at every commit
     - Cycle 95931: tributary 250 (local 58) never starts after 256
       packets with timestamps
   * - 24, bit 1 of local 58's write pointer stuck at 0
     - Cycle 15575: partition 0 ``OVERFLOW`` reads 63, expected 64
   * - 31, the reset of ``ev_underflow`` inverted, so no underflow counts
       out of reset
     - Cycle 113385: partition 0 ``UNDERFLOW`` reads 0
   * - 32, local 8's transit register loaded by every other tributary's
       commit and not by its own
     - Cycle 114693: tributary 136 (local 8) plays only AIS for its packet
       after tributary 128 (local 0) restarted
   * - Control 107, local 13's transit register never loaded
     - Cycle 117669: tributary 141 (local 13) plays its packet after its
       sequence restarted

The run also catches two of the top's survivors of release 2.0. In
``signoff run signoff/desync_top.toml --only mutants`` on 615b8be (4 cores,
1,921 s), ``reset_xfer`` followed by ``tributaries`` fails on top 5
(``restart_toggle_q ^ commit_restart`` stuck at 1 for local 35 of partition
1), where tributary 99 plays its packet after its sequence restarted, and
on top control 112 (local 34's commit gate always open in partition 3),
where tributary 226 plays only AIS after tributary 194 restarted. The top
keeps survivors 6, 23 and 25 and control survivors 91 and 94, which the
run does not reach.

Mutants 11 and 21 were first applied by hand as reset values only
(``egress_ready`` and the restart toggle reset to 1), and the run passes on
both. Those are not the drawn mutants. A reset value of 1 for the ready
register is followed by a cycle in which the pacer's output queue is empty,
and a restart toggle that starts at 1 gives one event at the first visit,
when the cleared row has no reference to drop, so neither changes an output.

The top's run list was run through sign-off with ``--only design,bench``
on 615b8be, on 4 cores. All twelve runs pass. The runs took 155 s in all
and ``reset_xfer`` with ``tributaries`` 7.4 s, against 150 s and 4.4 s on
the tree before, which ran more runs side by side, so the figures compare
only roughly. The partition's two runs took 31 s of simulation.

Survivors of the release 2.0 sign-off
-------------------------------------

The whole runs of release 2.0 (``make signoff`` in a clean clone of
e3a3cb3) left top mutants 12 and 23 and partition mutants 30, 31 and
control 107 without a test. Each was traced on a copy of the RTL with the
one-line mutation, outside the repository, and each now fails a run of the
bench. The design did not change.

Causes
~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run saw it
   * - Top 12
     - Bit 9 of the grant tracker's stored frame base stuck at 0, so the
       entries after a map's first are 2,048 timestamp units (64 transit
       steps) early when the base has that bit set.
     - Every run that checks a transit takes the reference and the probe
       from one map, or from maps taken a few ticks apart, so both carry
       the same shift and it cancels in d. The runs with traffic over many
       maps check data and rates, and 64 steps move the phase of some
       packets by 1.3 T1 words without losing one.
   * - Top 23
     - Bit 18 of the Gray-coded count's synchronizer stuck at 0, which
       inverts bits 18 to 0 of the count from count 2^18 on.
     - ``reset_ref`` carries the count to 2^16 plus 1,000 only.
   * - Partition 30
     - Local 8's commit gate of the transit flops opens on every other
       tributary's commit and never on its own.
     - The visit's ``len_m1`` field (bits 13:11 of ``visit_transit``) is
       wrong. A trace of ``tributaries`` shows local 8 reading the lengths
       of other tributaries' packets, 1, 3 and 7 in the queue step and 4
       after another tributary's 5-slot packet. The queue step's longer
       packets go to tributaries without a reference, which never use L,
       and after the core reset every reference and start follows
       single-slot packets, whose ``len_m1`` of 0 the mutant also reads.
   * - Partition 107
     - Local 13's commit gate of the transit flops never opens.
     - ``len_m1`` stays at its reset value 0. The trace shows 0 where the
       original reads 1, 3 and 7 in the queue step, and 0 is right for
       every packet that a start follows.
   * - Partition 31
     - Bit 5 of entry 1's run mask is inverted in every cycle in which the
       entry is neither pushed nor the head, so a run that waits there
       reaches the head with the bit kept or lost by the parity of its
       wait. A lost bit leaves word 5 of the aborted packet in its slot.
     - ``check_run_cancel`` sends a waiting run through each entry once,
       with the same timing in every partition, and its run in entry 1
       waits for a number of cycles that keeps the bit.

The specification gives no faster way to count 2^18 reference ticks. The
counter has no register, ``ref_rst_n`` restarts it at 0, and ``MAP_DELAY``
is added to the count after the synchronizer, so it does not change the
Gray code. A faster ``ref_clk`` is outside the specification. Holding the
core in reset during the wait is allowed, because ``rst_n`` does not
disturb the counter, but it is slower: every clock gate opens in reset, and
a bare top-level bench ran at 78 us of simulated time a second against 243
idle.

Tests
~~~~~

The new run ``references`` follows ``reset_axi`` in the top's list, which
keeps twelve entries, and is the third run of the partition's list.

.. list-table::
   :header-rows: 1

   * - Step
     - Check
   * - References
     - All 256 tributaries take their reference from 256 single-slot
       packets of one map whose frame base has bit 9 set. ``MAP_DELAY`` is
       written from the bench's count so that the base lies in the middle
       of its half, and the bench fails if its own base has the bit clear.
       Rounds last 1,300 cycles, and the waiting tributaries read 2.75
       words a round. At 1,150 cycles some queues overflowed and at 1,100
       74 tributaries never started, because each partition's pacer falls
       behind near one word in seven cycles while ingress writes.
   * - Frame base
     - One tributary a partition (locals 5, 21, 37 and 53, whose reference
       bursts took entries other than 0) takes a packet at entry 3 of a map
       whose base has bit 9 clear. At ``FILL_SHIFT`` 7, y must show the
       start offset of 75 steps within one step.
   * - Lengths
     - Two rounds of 32 bursts, 200 cycles apart. In each burst every
       partition takes an 8-slot packet and then a single-slot one, even
       and odd locals swap sizes in the second round, and every tributary
       must start on its packet and play it whole. A visit follows its own
       commit, and at most the other commit of its burst or the last one
       before it, which is always the other size. A length 4 slots or more
       from the bench's moves y out of the start's window of 1 LSB, and 8
       against 1 is 7.
   * - Run entries
     - Two blocks of 40 rounds in each partition of four to six cut bursts
       of one word, the cut burst of a tributary that delivers seven words
       of an 8-slot packet, a gap of 0 to 3 cycles (one more in the second
       block) and a 4-slot packet of another tributary. Each of the 40
       tributaries then takes a packet after a gap of four, whose 16 filler
       words must all be 0xFFFFFFFF.

``reset_ref`` now ends with ``check_count_high``: the four tributaries of
``check_long_count`` keep their reference while the count runs to 2^18 plus
1,000 with every increment at 0, then each takes one packet of a new map
80 to 500 steps above its reference, which y must show within one step.

Results
~~~~~~~

Each mutant was applied by hand to a copy of the RTL and run with the
bench of f3a108c in Verilator, with the sign-off command's flags (top 23
with that of 8f63652, whose ``reset_ref`` is the same). The sign-off
runs below drew the same mutants and failed them in the same runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First failure
   * - Top 12
     - ``references``
     - Cycle 348143: tributary 5, y 293 against 202 to 225 for a packet of
       a map whose frame base has bit 9 clear (tributaries 85, 165 and 245
       likewise)
   * - Top 23
     - ``reset_ref``
     - Cycle 1775331: tributary 62, y -254 against 208 to 232 for a transit
       80 steps above the reference, past count 2^18 (and the other three)
   * - Partition 30
     - ``references``
     - Cycle 365663: tributary 8 plays 33 AIS words and no data for its
       8-slot packet in round 0 (72, 136 and 200 likewise)
   * - Partition 107
     - ``references``
     - Cycle 382303: tributary 13 plays 32 AIS words and no data for its
       8-slot packet in round 1 (77, 141 and 205 likewise)
   * - Partition 31
     - ``references``
     - Tributaries 2, 66, 130 and 194 play word 5 of their aborted packet
       among the gap fillers of the first block (``word 023fa55a, expected
       packet 1641 word 0``)

The same runs pass on release 2.0's RTL.

``signoff run signoff/desync_part.toml -j 4 --only bench,coverage,mutants``
on f3a108c, and the same for ``desync_top`` on 8f63652, whose bench
differs only in the single block of run entries:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All
     - Control
     - Survivors
   * - ``desync_part``
     - 99.08% (648 of 654)
     - 98.59% (279 of 283)
     - 30 of 30
     - 20 of 20
     - none
   * - ``desync_top``
     - 99.21% (1,255 of 1,265)
     - 98.68% (523 of 530)
     - 29 of 30
     - 18 of 20
     - 25, control 91 and 94

Both draws are the whole runs' draws. Top 25 and control 91 are proved
equivalent (Equivalence proofs), and control 94 still needs a zero start
state. The partition run on 8f63652 gave the same verdicts.

Bench time
~~~~~~~~~~

The times are those of the sign-off bench check on four cores of a machine
that other jobs loaded, so they compare only roughly.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (9fa411d)
     - After
   * - ``reset_ref``
     - 4 ms simulated, 26.3 s
     - 14 ms, 98.4 s
   * - ``reset_axi``, now followed by ``references``
     - 656 us, 9.6 s
     - 4 ms, 34.1 s
   * - ``references`` in the partition's list
     - none
     - 3 ms, 25.4 s on 8f63652, 32.2 s with the two blocks of f3a108c
       (21.4 s alone)

The top's runs took 262 s in all against 178 s, most of the difference in
``check_count_high``, whose wait runs at about 170 us of simulated time a
second. The partition's list grows from two runs to three, 51 s in all.
The mutants check repeats the runs of every mutant that the earlier runs
do not catch. The partition's took 1,366 s on four cores (1,712 s on
8f63652), and the top's 3,800 s against 39 minutes on six cores for the
release 2.0 draw, because each survivor runs ``reset_ref`` to its end.

Weaknesses
~~~~~~~~~~

- The wait of each waiting run was traced by hand. With one block of
  rounds, entries 5, 6 and 7 saw waits of one parity only in some
  partitions. With the second block, entry 0 still does in three
  partitions, entry 7 in three and entry 6 in one. Every entry sees both
  parities in some partition, so a mutant like 31 drawn in the partition
  is caught, but one drawn in a single instance at the top may not be. An
  idle frame behind the waiting run, to keep the clear schedule independent
  of its push, was tried, and then no run waited at all.
- The reference rounds are 13% longer than those at which queues
  overflowed (1,150 cycles), a margin that a change to the pacer's
  schedule could use up.
- ``check_count_high`` costs most of the bench's time, and the mutants
  check repeats it for each mutant.

Release 2.1
-----------

The sign-off command draws release 2.1's mutants from the patched sources
(``build/rel21/src``). In the whole runs of the ECO'd partition and of the
top on it (``signoff run signoff/desync_part_eco.toml`` and
``signoff/desync_top_eco.toml`` with ``--record``, sources of ``ba22ad3``'s
patch with the bench of ``7d2fcb6``), the partition caught 30 of 30 and 20
of 20, and the top 28 of 30 and 18 of 20. The top's survivors are 25, 91 and
94, as in release 2.0 (25 is release 2.0's 24, proved; 91 proved; 94
listed), and a new one in release 2.1's logic:

- Top mutant 1: bit 0 of the constant inverted in ``4'(i) - request_head``
  of partition 2's pacer (``playout_pacer.sv:128``), so one request entry
  takes its neighbour's offset and the queue scan counts a wrong entry as
  waiting. The top bench never holds a tributary's own request in the queue
  at its next visit (``runs/bench_hold.rst``), so no run of its list sees
  it. ``make loop-unit-21`` does: its held case keeps requests queued at
  3,985 visits and compares the sample with the model at every visit. On
  copies of release 2.1's RTL with the mutation at every entry, at entry 0
  alone and at entry 7 alone, the held case fails: "sample x, model -128
  (fill 8 credit 0 queued 0)" at visit 969, "sample -48, model -32 (fill 14
  credit 0 queued 0)" at visit 215,300, and "sample x, model -256" at visit
  974. The loop unit bench is not one of the sign-off command's runs, so
  the mutant stays a survivor of its count, listed with this test.

The top's mutants check took 3,910 s, most of it ``reset_ref``'s count
past 2^18 in the survivors' runs.
