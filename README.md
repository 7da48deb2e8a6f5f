# Tupungato-DESYNC: CES desynchronizer

The CES desynchronizer recovers the service clocks of up to 256 E1/T1
circuit-emulation tributaries carried upstream from 64 ONUs on one XGS-PON
port of an OLT chip. It parses the XGEM bursts from the PON MAC, timestamps
each burst from the bandwidth map, buffers the TDM payload per tributary,
and runs one phase-locked loop per tributary (phase detector, FIR
prefilter, PI filter, NCO) whose carries play the payload out as 32-bit
words to the PDH mapper. It is built on IHP SG13G2 at 130 MHz as a top
level, `desync_top`, and four copies of one hardened partition,
`desync_part`, with 26 SRAMs.

![Routed top level](runs/top_route.png)

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`
and the notes for chip integration in `doc/integration.rst`.

## Status

The RTL is frozen at TAPS 4 with the outline of the specification (Outline
at RTL freeze): 3326.40 by 2088.66 um, 6.948 mm2 with the SRAMs. Both
levels are routed and filled with 0 router violations and streamed to GDS
by committed scripts. The figures below come from the layouts that commit
`83ed2a7` builds (a clean checkout rebuilt them identically) and the runs
that `runs/README.rst` and `runs/signoff.rst` name. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty,
hold at the fast corner (1.32 V, -40 C).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run signoff/desync_part.toml` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `signoff run signoff/desync_top.toml` |
| Clock, partition | 130 MHz (7.692 ns) | setup +0.087 ns, hold +0.009 ns | partition sign-off run |
| Clock, top | 130 MHz | setup +0.373 ns, hold +0.036 ns (partitions by their views) | top sign-off run |
| Clock, flat across both levels | 130 MHz | setup +0.391 ns, hold +0.100 ns (the flow's own extraction) | `make check-flat-timing` |
| Ingress accepted at one word a cycle | 100% | 100% | bench `+test=workload` |
| Loop interval of every tributary | at most 128 cycles | 128 | bench `+test=workload` |
| Cells as placed | about 134,000 | 131,916 with buffers and repair (21,077 logic cells a partition at TAPS 4, 7,845 at the top) | `runs/top_floorplan.rst` |
| SRAMs as placed | 26 | 26 | final netlists |
| Outline with SRAMs | at most 7 mm2, 1.6:1 | 6.948 mm2, 1.59:1 | `flow/outline.py` |
| Clock insertion, both levels | at most 5.1 ns | 2.933 ns | `make check-clock` |
| Clock skew, both levels | at most 0.7 ns | 0.99 ns slow (over), 0.63 typical, 0.42 fast | `make check-clock` |
| Chip rules, both levels | all zero | trunk off Metal4 and Metal5: 6,901.81 um partition, 3,386.6 um top (over); reserved tracks, padding, TopMetal2, TM2.bR: 0 | `make compliance` |
| Static IR drop | 2% a rail, 1% a level | VDD 0.064% partition and 0.047% top (0.111% together), VSS 0.101% together, from the workload's activity | `make check-ir`, `runs/ir_workload.rst` |
| Mutants | 85% of all, 70% of control | partition 29 of 30 and 20 of 20; top 27 of 30 and 16 of 20 | sign-off runs |
| Coverage | 90% of lines and branches | lines 98.3% and branches 97.6% in the partition, 99.2% and 98.6% at the top | sign-off runs |

Closed: the specification, interface manual and integration notes; the
reference model; the RTL of both levels (frozen); the self-checking
testbench; the constraints of both modes at both levels; synthesis, scan
swap and stitching with buffered scan ports, floorplan, power grid, chip
rules, placement, clock trees (the top's trunk placed by script), routing,
the timing repair on routed wires, fill and GDS of both levels; the
partition's views; the hand-off views of both levels; equivalence of both
routed netlists with the RTL
(`make equiv`); the project's own checks under `make signoff`; CI through
detailed routing at both levels.

Open, with the reasons in `runs/` and the sign-off misses in
`signoff/pending`:

- Clock skew across both levels is 0.99 ns at the slow corner, over the
  0.7 ns target (typical and fast meet it): the tree builder does not
  balance the top's gated branches against each other once its nets are
  listed (`runs/clock_trunk.rst`). Five clock pins of one gated tree are
  over the 0.3 ns slew limit at the slow corner (worst 0.333 ns).
- Clock-tree nets that feed a clock gate or the first buffers behind one are
  routed as leaves, on Metal2 and Metal3 (6,902 um in a partition, 3,387 um
  at the top), against the chip rule that puts the trunk, root to last
  buffer level, on Metal4 and Metal5 only. It is the one compliance figure
  that is not zero (`runs/compliance.rst`); reserved tracks, padding,
  TopMetal2 and TM2.bR are zero at both levels.
- The top's global route leaves about 1,000 tracks of overflow in the
  corridor over the grant map, and detailed routing was started with it
  (it converged to 0 violations).
- The top's utilization is 27%, well under the 62% target, because its
  band is set by the grant map and the corridor over it.
- The partition's views that the top is built and signed off with
  (`flow/views.tcl`) are written from an extraction that the timer never
  reads, so they hold no wires of the partition. At the slow corner their
  longest clock-to-output is 1.42 ns, against 2.70 ns in the hand-off views,
  which read the parasitics back (`make handoff`). The top's sign-off
  figures by views are therefore optimistic at the partition pins. Flat
  timing, which reads the parasitics of both levels, still passes (setup
  +0.391 ns, hold +0.100 ns), and the views should be rewritten the same way
  when the layout is next rebuilt.
- Mutants that no test reaches remain at the top: bit 18 of the reference
  count's synchronizer (2^18 reference cycles) and the missing reset of the
  realigner's window flag.

The sign-off command passes both levels whole, so the block is signed off
by it. The project's own checks above still fail, and with them
`make signoff`.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests; the sign-off command's lock, design,
bench, coverage and mutant checks at both levels; the layout flow of both
levels to GDS; the floorplan check; the sign-off command's early run on both
placed databases; its constraint, macro, supply, routing, slack and
electrical checks on both routed levels; and the equivalence proofs of both
routed netlists. It ends with a line of the form `ci: N passed, N failed`.

Hand-off to chip integration: `make handoff` writes GDS, LEF, Liberty at
three corners, netlists, SPEF and SDC by mode for both levels into
`build/handoff/`, from the routed databases that `make flow` leaves;
`make check-views` checks them against the routed layouts; `make compliance`
writes the chip-rule figures of both levels to `runs/compliance.rst`; and
`make pin-order` writes the partition's pin order to
`runs/partition_pins.csv`. The views are described in the integration notes.

Other targets: `make flow` (both levels to GDS and the partition's views),
`make signoff` (the flow, the sign-off command whole on each level and the
project's own checks), `make check-selftest` (each own check on a bad
input), `make equiv`, `make pictures`, `make early`, `make check-floorplan`,
`make taps-sweep` and `make cases` (the testbench's expected results from
the model). `build/` should be a link to a folder outside the checkout;
every stage is redone only when the content of its inputs changes.

Needed tools: the sign-off command `signoff`, which is the project's
sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts,
KLayout, Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | the top-level testbench, which also tests the partitions where they stand |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `tests/` | the model's tests, the testbench's expected results and the own checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, macro and pin placement, power grid, chip rules, clock trunk, repair on routed wires, views |
| `tools/` | the make include and scripts that name particular tools |
| `signoff/` | sign-off configurations, the locked limits and the pending misses |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks |
| `runs/` | the run table, records of the runs that decided something, pictures, recorded sign-off figures |
| `doc/` | specification, interface, design review, integration notes |
