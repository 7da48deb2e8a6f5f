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

![Placed top level](runs/top_place.png)

The specification is `doc/specification.rst`, the ports and registers are
in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`
and the notes for chip integration in `doc/integration.rst`.

## Status

Function figures come from commit `8456757`, layout figures from the runs
that `runs/README.rst` names (commit `ca3a0de`), and the partition's whole
sign-off run from commit `0144b48`. Timing is at the slow corner (1.08 V,
125 C) with 5% derates and 0.25 ns setup uncertainty.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, partition | 130 MHz (7.692 ns) | routed, extracted: setup +0.149 ns, hold -0.035 ns (fast corner, 23 scan hops) | whole sign-off run of `desync_part` |
| Clock, top | 130 MHz | after the clock tree: setup +0.403 ns, hold +0.100 ns; not routed | `runs/top_route.rst` |
| Ingress accepted at one word a cycle | 100% | 100% | bench `+test=workload` |
| Loop interval of every tributary | at most 128 cycles | 128 | bench `+test=workload` |
| Partition size | 26,000 cells (52,000 at most) | 22,566 logic cells at TAPS 5 | `runs/partition_area.rst` |
| Top size | 30,000 cells (60,000 at most) | about 7,700 logic cells | `runs/top_place.rst` |
| Outline with SRAMs | at most 7 mm2 | 7.064 mm2 (over) | `runs/partition_route.rst` |
| Static IR drop, partition | 1% | passed the sign-off run's check | whole sign-off run of `desync_part` |
| DRC and LVS, partition | clean | clean | whole sign-off run of `desync_part` |
| Mutants | 26 of 30, 14 of 20 | partition 24 and 17, top 26 and 16 | `signoff run --only mutants` |

Closed: the specification and interface manual, the reference model, the
RTL of both levels at full size, the self-checking testbench (twelve runs,
coverage 99% of lines), the constraints of both modes at both levels,
synthesis and placement of both levels on the designed floorplan with the
chip rules, the partition through clock tree, routing and GDS, and the
early sign-off of both placed databases.

Open, and listed in `signoff/pending` where sign-off finds them: the
outline is 1% over the 7 mm2 cap; the top's global route overflows, so the
top has no routed database or GDS and no whole sign-off run; the
partition's mutant score (24 of 30), its fast-corner hold on 23 scan hops
and its unbuffered scan ports; the top's scripted clock trunk and flat
skew across both levels; equivalence by the project's own tools has not
been run. The design is not signed off.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench and mutant checks at both levels, the layout flow through placement
at both levels, the floorplan check, and the sign-off command's early run
on both placed databases, and ends with a line of the form
`ci: N passed, N failed`.

Other targets: `make flow` (synthesis, floorplan, placement and the
partition's views), `make route-trial`, `make pictures`, `make early`,
`make check-floorplan`, `make taps-sweep` and `make cases` (the testbench's
expected results from the model). `build/` should be a link to a folder
outside the checkout; every stage is redone only when the content of its
inputs changes.

Needed tools: the sign-off command `signoff`, which is the project's
sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD, KLayout,
Verilator, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and the
steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | the top-level testbench, which also tests the partitions where they stand |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `tests/` | the model's tests and the testbench's expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, macro and pin placement, power grid, chip rules, placement and views |
| `tools/` | the make include and scripts that name particular tools |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks |
| `runs/` | the run table, records of the runs that decided something, pictures |
| `doc/` | specification, interface, design review, integration notes |
