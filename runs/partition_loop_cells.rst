Partition cells of the release 2.0 loop
=======================================

Release 2.0's RTL synthesizes to 22,590 partition logic cells against
release 1.1's 21,077, 1,513 or 7.2% more. The specification gave 22,635
for the same commit, and the difference was not traced. The plan allowed 2%,
about 21,500. In the outline frozen at release 1.0's cell area the
partition's cells fill 63.1% of the core less SRAMs at synthesis
(``flow/outline.py``), against 60.0% for release 1.1.

Cells by function
-----------------

``make partition-cells`` takes the RTL of release 1.1 (commit 4be4ff8),
of release 2.0 (commit 6717b64) and of the reduced 2.0 (commit 3243a89)
from git, synthesizes each with the partition's own settings, and compares
them with this tree's netlist through ``scripts/partition_cells.py``
(column ``tree``, here revision C). The attribution works on the flat
netlist. Registers and clock gates keep their RTL names, so each one is
counted in its group by name and bit (for example bits 37 to 46 of the T0
write register belong to the age, bits 16 to 54 of the T1 write register to
the reference). Logic cells have no names, so each one is shared among the
groups of the registers, clock gates, SRAM pins and ports that its fan-out
reaches through logic, in proportion to the number of endpoints in each.
Logic cells are counted as synthesis counts them (buffers and ties aside),
and the area is the sum of their Liberty areas at the slow corner, with
registers at their synthesized size (49 um2, not the 63.5 um2 of a scan
flop).

.. list-table:: Logic cells and their area (um2) by function
   :header-rows: 1

   * - Group
     - 1.1 cells
     - 1.1 area
     - 2.0 cells
     - 2.0 area
     - 2.0 reduced cells
     - 2.0 reduced area
     - Revision C cells
     - Revision C area
     - 2.0 less 1.1
     - Reduced less 1.1
     - Revision C less 1.1
   * - Transit flops
     - 2,545
     - 74,169
     - 2,482
     - 70,470
     - 2,503
     - 70,554
     - 2,479
     - 70,395
     - -63
     - -41
     - -65
   * - Length and age
     - 0
     - 0
     - 220
     - 3,151
     - 217
     - 3,133
     - 80
     - 1,430
     - +220
     - +217
     - +80
   * - Reference
     - 0
     - 0
     - 381
     - 4,131
     - 428
     - 4,534
     - 494
     - 5,115
     - +381
     - +428
     - +494
   * - Scaling products
     - 0
     - 0
     - 604
     - 7,890
     - 544
     - 6,335
     - 507
     - 5,854
     - +604
     - +544
     - +507
   * - Start and holdover
     - 0
     - 1
     - 42
     - 1,067
     - 40
     - 1,044
     - 42
     - 1,061
     - +42
     - +40
     - +42
   * - Registers (``part_regs``, boundary)
     - 1,667
     - 35,244
     - 1,554
     - 33,147
     - 1,536
     - 33,042
     - 1,562
     - 33,129
     - -113
     - -131
     - -106
   * - PI filter and frequency sum
     - 1,098
     - 17,178
     - 1,449
     - 21,937
     - 1,405
     - 20,319
     - 1,382
     - 20,093
     - +351
     - +307
     - +284
   * - T rows (write and read registers)
     - 96
     - 4,703
     - 234
     - 11,463
     - 234
     - 11,463
     - 216
     - 10,582
     - +138
     - +138
     - +120
   * - Pacer
     - 1,209
     - 23,232
     - 1,335
     - 25,727
     - 1,332
     - 25,672
     - 1,334
     - 25,721
     - +125
     - +123
     - +125
   * - Other
     - 14,462
     - 281,878
     - 14,289
     - 280,580
     - 14,372
     - 281,250
     - 14,395
     - 282,084
     - -173
     - -90
     - -67
   * - Total
     - 21,077
     - 436,405
     - 22,590
     - 459,564
     - 22,612
     - 457,346
     - 22,491
     - 455,464
     - +1,513
     - +1,535
     - +1,414

The groups hold the following. Transit flops are the 64 tributaries'
16-bit registers with their clock gates (two a tributary in 2.0, one in
1.1), the visit's read of them, the packet's transit and length at ingress
and the timestamp fields of the boundary register (32 bits each in 1.1, 16
in 2.0). 1.1's latency deviation pipeline is in this group too, so 2.0's
64 stamp clock gates (about 2,000 um2) are hidden by the removal of 1.1's
32-bit transit and deviation registers. Length and age are the write
pointer, age and mean length fields and their stage 2 copies. Reference
covers the reference, sum, count and flag fields, the epoch and restart
toggles, the deviation and its rails, and the sequence restart carried from
the payload buffer. Scaling products are the deviation, age and length
terms and their stage registers up to ``correction_term_6``. Start and
holdover are the run bit, the mode carried through the stages and the AIS
and take flags up to the payload buffer's pop. PI filter and frequency sum
are the integrator, the proportional shift, the gains and the frequency
registers. T rows are the T write registers and the T SRAMs' read
registers, whose state bits are new in 2.0.

What the attribution leaves out. Logic shared by several groups is split by
endpoint count, which is a choice, not a measurement. Synthesis optimizes
across the hierarchy, so a group's count moves when unrelated RTL changes:
the payload buffer, which none of these changes touch, counts 7,243, 7,148
and 7,235 cells in the three netlists, and the reference group rose by 47
cells in the reduced netlist although its RTL is unchanged. Differences
below about 100 cells in the total are within that movement. Buffers, which
the layout adds and removes, are not counted.

Reductions
----------

One revision of ``rtl/part/loop_filter.sv`` keeps the arithmetic of the
model's visit step exactly, the pipeline latency of 11, and every register
that the S and T rows are written from:

- The deviation, age and length terms are summed as one tree of unsigned
  terms. The deviation enters offset by 512 and the age and length terms
  that are taken off enter inverted (1023 - age, 4095 - m), so one constant
  per type (241,632 for E1, 345,440 for T1) removes all offsets, and the
  sum is the same modulo 2^21. It is registered once at stage 4
  (``correction_4``) in place of the 18-bit deviation product and the
  21-bit age part, and scaled to y at stage 6 as before, so ``FILL_SHIFT``
  is read in the same cycle.
- The integrator adds the error already formed for y and the mode, instead
  of a second three-input sum of the same terms.
- The frequency is summed at stage 8 from the nominal rate, the
  proportional term and the integrator shifted by ``KI``, and only clamped
  at stage 9, which removes the 32-bit shifted integrator register.
  ``KP`` and ``KI`` are read in the same cycle as before.

.. list-table:: Synthesis before and after
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.0 reduced
   * - Logic cells
     - 22,590
     - 22,612
   * - Registers
     - 5,976
     - 5,919
   * - Logic cell area (um2)
     - 459,564
     - 457,346
   * - Cell area with scan flops (mm2, ``flow/outline.py``)
     - 0.5584
     - 0.5552
   * - Share of the frozen core less SRAMs at synthesis
     - 63.1%
     - 62.7%
   * - Slack at synthesis, by its estimate of the layout (ns)
     - +0.17
     - +0.20

The revision removes 57 registers: the two product registers (39 bits)
become ``correction_4``, of which synthesis keeps the 14 bits above the
seven that the scaling to y drops, and ``offset_8`` and the shifted
integrator (70 bits) become ``frequency_8`` (38 bits). The two groups it
changes lose 105 cells and 3,173 um2 (scaling products -61 cells and -1,555
um2, PI filter and frequency sum -44 cells and -1,618 um2). The total count
rose by 22 cells, within the movement of unchanged logic described above,
while the cell area fell by 2,218 um2 (0.5%). The latest path is still in
the prefilter's multipliers, as in release 1.1.

Revision C
----------

The model's revision C takes the set point from the longest packet instead
of the mean length and adds two rules for an RTP origin change beyond the
queue's margin. The RTL follows its visit step exactly, with the latency of
11, TAPS 4, the SRAMs and the ports unchanged and no new flop array:

- The mean length (T0 bits 61:50, its first-packet load and its 12-bit step
  of 1/16) is replaced by the longest packet less one in T0 bits 52:50, a
  3-bit compare and select. The T0 write register loses 9 bits and the
  stage 2 copy 9 bits.
- The length term of the correction is (7 - longest) << 13, three bits of
  the unsigned tree, and the constants become 172,032 for E1 and 275,840
  for T1.
- The stuck rule compares the saturated age's bits 9:3 with 4 L or 5 L and
  tests y as read from its sign and bits 20:0, since S0 holds y as 22 bits
  sign-extended. Synthesis now keeps 22 read-register bits of S0 that were
  unused before. The rule is ORed into the restart.
- rtog moves from the phase detector's transit flops into the payload
  buffer's ingress state, whose clock gate already opens for accepted and
  dropped packets alike, so the drop costs no gate. The visit reads the 16
  bits as before.

The first version let the restart select early in the acquisition. It gave
22,453 cells, but the latest path moved from the prefilter's multipliers to
the T1 read register, the 19-bit sum and the reference's add into
``t1_wdata``, with 0.07 ns to spare by the synthesis estimate. Selecting the
restart after the acquisition step gave back the slack for 38 cells:

.. list-table:: Synthesis before and after revision C
   :header-rows: 1

   * - Figure
     - 2.0 reduced
     - Revision C, early restart
     - Revision C
   * - Logic cells
     - 22,612
     - 22,453
     - 22,491
   * - Registers
     - 5,919
     - 5,914
     - 5,914
   * - Logic cell area (um2)
     - 457,346
     -
     - 455,464
   * - Share of the frozen core less SRAMs at synthesis
     - 62.7%
     -
     - 62.5%
   * - Slack at synthesis, by its estimate of the layout (ns)
     - +0.20
     - +0.07
     - +0.18

Against the reduced 2.0, length and age lose 137 cells, the scaling
products 37 and the T rows 18, while the reference gains 66 for the stuck
rule and the late select. The total falls by 121 cells and 1,882 um2, which
leaves revision C 1,414 cells (6.7%) above release 1.1.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - 2.0
     - 2.0 reduced
     - Revision C
   * - Sign-off ``design`` and ``bench`` groups of the top
     - 14 of 14, 17 of 17
     - 14 of 14, 17 of 17
     - 14 of 14, 8 of 17 (see below)
   * - ``make loop-unit``: visits compared with the model's visit step,
       errors
     - 1,279,734, 0
     - 1,279,734, 0
     - 1,279,734, 0
   * - Equivalence of this RTL with release 2.0's synthesized netlist
     -
     - no answer (see below)
     - not run

The loop unit bench runs the partition's RTL for 20,000 visit rounds with
fourteen sources (twelve before revision C) (both types, packets of one to eight slots, several commits
between two visits, a gap, a sequence restart, a rail, losses, aborts,
packets without timestamps and an overflow) and compares every visit with
the model's visit step: the transit register, write pointer, sample and T
rows as read, the S0 and S1 rows written, the release and its AIS flag, and
every word played. It was seen to fail on a changed constant (see below).

For revision C the bench writes the system testbench's coefficients, sends
the overflow source's packets in pairs, and adds an E1 and a T1 source
that open with a 2-slot packet and then send single slots 10% slow, so
that their queue runs dry between packets, with an RTP origin change of
400 steps at round 13,200 after their reference is taken. The new rules
are hit as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Visits
   * - Dropped packet with rtog toggled at the next visit
     - 157, all after a commit between the same two visits
   * - Stuck rule, E1 and T1
     - 1 and 1
   * - Longest packet kept above the last packet's length
     - 1,006
   * - Longest packet raised, cleared at a reference event
     - 10, 9
   * - Two or more commits between two visits
     - 326

Two copies of revision C's RTL were run through the same bench and
checker, and both fail. Without the stuck rule in the restart, 26,883
checks differ, the first at visit 846,860 (tributary 12, S0
``0000004cfffffffe`` against ``7ffffffafffffffe``). With rtog toggled only
at a sequence restart, 26,106 differ, the first at visit 11,528
(tributary 8, transit ``59ae`` against ``d9ae``).

The payload buffer's mutant proof (``formal/mutant91.sby``), whose miter
now compares the restart toggles in place of the commit's restart flag,
still ends as expected: prove and both PASS, differ FAIL with a trace.

The reset testbench run on the RTL (``scripts/reset_tb.sv`` without the
netlists) gives a loop latency of 11 cycles over 2,840 visits, within the
12 that ``make check-loop-latency`` allows. That target itself reads the
routed netlists and was not run.

Revision C's RTL fails 9 of the top bench's 17 items. The branch's RTL
before the change, on the same regenerated cases, fails 3 (``workload``,
``snapshot,then=multi_commit`` and ``cold_start``), where the bench compares
S rows with the model's cases. With revision C those comparisons and
``cold_start`` pass. The two failures that were traced come from the
bench's own loop arithmetic, which is still revision B's (``phase_term``
subtracts 32 m of a mean length):

.. list-table::
   :header-rows: 1

   * - Item
     - First error
   * - ``workload``
     - coefficient set 0: y -2806, -2790 expected for x -3392 at visit 58
   * - ``snapshot,then=multi_commit``
     - T1 tributary 9: y -52 at visits 54 and 55, bench model -60
   * - ``reset_core``, ``reset_axi``, ``reset_all``
     - filler inside a packet, packets still not played out (1 of 96
       played in ``reset_axi``)
   * - ``errors,then=buffers``, ``egress,then=flowtable``
     - a packet's words out of place, filler inside a packet
   * - ``reset_ref``
     - tributary 62: y 4, 38 to 62 expected for a transit 60 steps above
       the reference
   * - ``grants``
     - tributary 0: y 40, -4 to 24 expected for a transit -999 steps off
       its reference

The snapshot figure is the set point's change exactly: a 1-slot packet
took 32 m = 8,192 (one word) in revision B and takes 4,096 in revision C,
8 LSB of y at ``FILL_SHIFT`` 5. The fast bring-up's ``START_STEPS`` of 240
was chosen so that y at the start visit, (240 x 163 - 32 m) >>> 14 at
``FILL_SHIFT`` 0, lies within -1 to 1 for mean lengths of 1 to 6.7 slots.
With (2 L - 1) x 4096 it gives 2 for L = 1 and -2 for L = 8, so such
tributaries never start. The scoreboard's expectations do not yet hold
the dropped packet's and the stuck rule's new reference either. The items
of the reset, error and grant tests were not traced one by one, so an RTL
fault among them is not excluded, although the loop unit bench finds none. The bench
is to be brought to revision C by its own owner, and the items stay failed
until then.

A copy of the RTL with the E1 constant changed from 241,632 to 241,633 was
run through the same bench and checker: 161,252 visits differ from the
model (the first at visit 512, S1 ``000ff946c901d7cc`` against
``000ff9c6c901ffcc``), and the checker exits 1. A missing log also fails.

Release 2.0's RTL was synthesized and the revision was checked against
that netlist with the equivalence tool's job of ``make equiv-part``
(``PART_EQUIV_NETLIST`` set to it). ``correction_4`` and ``frequency_8``
replace registers of the old pipeline, and the tool gave no answer in each
of its modes, which counts as a failure:

.. list-table::
   :header-rows: 1

   * - Design checked against release 2.0's netlist
     - Mode
     - Result
   * - This revision
     - registers free, paired by name where they match
     - no answer after 84 s, 42 points rest on registers without partner
   * - This revision
     - registers free to merge and move
     - no answer after 73 s, no relation between the registers found
   * - This revision
     - both from reset (4 cycles)
     - no answer, the search used its 600 s budget
   * - Release 2.0 with only the integrator's shared sum
     - registers free, paired by name where they match
     - equivalent, 6 s

A miter of the two loop filters alone, with the gated clocks taken as
enables and the stage enables driven as the sequencer drives them, was also
tried with the open prover (k-induction of depth 20 on z3). It ran out of
its 30-minute budget without an answer and was not kept. The register
merges therefore rest on the two benches and on the algebra above, and the
combinational change on the proof. The reduced RTL's own synthesized
netlist was proved equal to it (``make equiv-part`` with that netlist, 6 s).

Proposed and not made
---------------------

These change the arithmetic or the structure beyond the loop filter, so
they are left to a decision with the model:

- Form the correction in y's scale instead of Q13. Rounding the terms at
  2^-7 word before the sum moves y by at most 1 LSB and narrows the tree
  and its register from 21 to about 14 bits (estimate 100 to 150 cells).
- One clock gate a tributary instead of two. If a commit without a
  timestamp wrote the transit as well, with the stamp toggle kept, the 64
  stamp gates and their enables would go (about 130 cells, 2,500 um2), but
  the deviation would then use an unstamped packet's transit, which the
  model does not.
- Drop the T write register's 69 state bits by writing the state step's
  result straight to the T SRAMs' data pins in the write cycle, since the
  SRAMs' read registers hold the row through it (about 3,400 um2). This
  puts the state step between the read registers and the macro's data
  pins, so the write's setup time includes it.
- Narrow ranges: ``KP`` limited to 8 to 15 and ``KI`` to 0 to 15 remove one
  level from each shifter (about 70 cells) but change the registers'
  ranges in the interface manual. A proportional term saturated at 2^33
  leaves every clamped frequency unchanged and narrows the frequency sum by
  three bits, but its saturation costs about as much as it saves.
- The per-tributary transit flops (1,024 flops and 128 clock gates, 70,000
  um2) cannot move into SRAM bits: they are written at commits, and every
  cycle of the T and S SRAMs' single port is taken by the visit's read and
  write.

With these the partition would still be above the plan's 2%. The remaining
excess stays a listed miss with the figures above.

Not run
-------

For revision C, neither the layout, the equivalence check, mutants,
coverage nor the gate-level runs were run, and the top bench fails as
above. The layout was not run on the reduced RTL, so the utilization at placement
(69.2% for the first 2.0 build, band 60 + 5) was not measured again, and
the pending row of the partition's utilization still holds release 1.1's
figure. Mutants, coverage, the gate-level runs and the equivalence of a
routed netlist were not run, nor the model's loop runs, whose code did not
change. ``make loop-unit`` runs outside ci.
