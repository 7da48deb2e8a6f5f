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
