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
     - Equivalent. After reset the stale flag reaches two later pipeline
       stages for one cycle each, but the header, burst-start and packet
       state are all reset, so no output changes, and no word is accepted
       for about 520 cycles after reset.
   * - Top control 91, ``run_count != 0`` stuck at 1 in the run queue's take
     - Equivalent. With no run queued the head entry is empty or left over
       from before the last reset. That reset's clear sets every slot to all
       ones, and any later write to such a slot cancels it, so the mutant
       can only write all ones over all ones.
   * - Top control 94, the payload buffer's ``words_left`` held at its start
       value
     - Not caught. It only stops writes past ``in_len``, which the parser
       never sends. From the all-ones start state of sign-off's mutant runs
       nothing changes; from a zero start every packet would lose its words
       after the first, but the bench cannot choose the start state.

The arguments for the three equivalent mutants were reached by reading the
RTL and were not proved formally. All four stay in ``signoff/pending``.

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

Weaknesses seen
---------------

- In one version of the workload test, local tributaries 59 and 61 of every
  partition released no word for over 20,000 cycles after being made fast.
  The test was moved to other tributaries and the cause was not found.
- The payload buffer assumes that eight run entries always suffice, for
  runs of about one slot. A cut burst can now bring an eight-slot run every
  4 cycles. An eight-deep backlog in the bench showed no data error, but the
  bound is not proven.
- The bench does not cover a cut packet together with a new burst whose
  first header also fails its length, the case that adds 2 to ``LEN_ERR``
  in one cycle.
- The whole bench now takes 89 s in Verilator, mostly the ``reset_ref`` run.
