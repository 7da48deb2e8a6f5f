Extraction and estimates on sign-off's RC model
===============================================

Sign-off kept reading the layouts slower than the flow: in the build of
35371c6 the partition's worst setup path was 0.33 ns and its worst hold
path 0.09 ns worse at sign-off than in the flow's last extraction, and the
trial ``rail_stacks`` (0f998d4) failed sign-off's setup at the top by
0.145 ns where the flow read +0.095 ns. Margins on the repairs (0.2 ns of
hold at the tree and at global routing, 0.08 and 0.15 ns on routed wires,
20% on slew and capacitance) stood in for the gap, and the listed cell
count came mostly from them.

Cause
-----

The sign-off command's parasitics of the ``rail_stacks`` top
(``parasitics/slow_1p08V_125C.tcl`` in its run folder) set each cut layer's
resistance to the technology LEF's figure before extracting: 22 ohm on the
contacts, 20 ohm on Via1 to Via4, 4 and 2.2 ohm on the top vias. Its three
SPEF files differ only in ``*C_UNIT``: 1.12 pF at the slow corner, 1 at the
typical and 0.88 at the fast one; its timing help gives IHP's corners as
about 11% from nominal, and its ``corners`` check notes "IHP_rcx_patterns.rules
is nominal only: max and min RC are its capacitance times 1.12 and 0.88".

The flow sources the platform's RC script in every session. That script
sets every via to 2.0E-3 in the timer's units, and a session that read the
technology LEF showed Via1 at 20.0 ohm before it and 0.002 ohm after it in
the database. The flow's extractions (the repair on routed wires, the
partition's timing views, the own checks) therefore took the vias at 0.002
ohm, and read one capacitance for every corner. The own IR check read the
grid's vias at the same figure. The estimates at the tree and global
routing took the vias at 2 ohm, a tenth of the LEF's.

Fix
---

- ``flow/parasitics.tcl`` sets each cut layer's resistance from the
  technology LEF (read from the file, comments skipped), extracts once with
  the platform's rules and writes a SPEF for each corner role with the
  capacitance unit scaled by 1.12, 1.0 and 0.88. The repair on routed wires
  reads the slow and fast files by corner, the partition's views read their
  corner's file, and the own checks and the hand-off get a file a corner.
- ``scripts/ir_drop.tcl`` gives the grid's vias the LEF's resistance after
  the platform's RC script.
- ``flow/rc_model.tcl``, sourced before the tree and before global routing,
  sets the estimates' vias to the LEF's figures and scales each corner's
  layer capacitance the same way. With the estimates on that model, the
  hold margin of the repairs at the tree and at global routing went back
  from 0.2 to 0.1 ns (``HOLD_SLACK_MARGIN``).

Before and after
----------------

Flow: the last figures of the repair on routed wires (``eco.log``, mission
mode, slow corner setup and fast corner hold). Sign-off: ``signoff run
signoff/desync_*.toml --only slack,electrical,clocks`` on each build, all
three groups passing in every row. Cells as placed exclude fill, decap and
antenna cells, counted in each
level's final DEF.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition setup / hold, flow (ns)
     - Partition setup / hold, sign-off (ns)
     - Top setup / hold, flow (ns)
     - Top setup / hold, sign-off (ns)
     - Hold buffers, partition / top
     - Cells, partition / top
   * - 35371c6 (before)
     - +0.441 / +0.144
     - +0.114 / +0.054
     - +0.158 / +0.193
     - +0.072 / +0.058
     - 4,779 / 2,628
     - 33,132 / 15,219
   * - 8b8763a, extraction on sign-off's model, rail stacks on one strap
       pair in two
     - +0.448 / +0.143
     - +0.440 / +0.139
     - +0.008 / +0.181
     - +0.136 / +0.152
     - 4,885 / 3,642
     - 33,233 / 16,804
   * - 63b849c, estimates on the same model, hold margin 0.1 ns
     - +0.378 / +0.116
     - +0.366 / +0.076
     - +0.198 / +0.167
     - +0.204 / +0.166
     - 1,468 / 3,554
     - 29,950 / 16,394
   * - ff93f49, with the clock closure of ``runs/clock_closure.rst``, whole
       sign-off
     - +0.359 / +0.116
     - +0.350 / +0.081
     - +0.454 / +0.166
     - +0.562 / +0.166
     - 1,500 / 2,791
     - 29,990 / 17,188

The partition's flow and sign-off figures now agree within 12 ps on setup
and 40 ps on hold. The top's flow figure in 8b8763a was 0.13 ns below
sign-off's on setup; that run's top repair had stopped short of its 0.5 ns
setup margin. The figures of 8b8763a and 63b849c were built at 7 threads
and are trials; those of ff93f49 come from the whole sign-off runs of
``signoff.rst``.

On the same model the flat clock figures of the own checks changed: skew
0.843 ns and six clock pins over the slew limit at the slow corner on the
build of 3a18450, closed again in a6ad7e1 (``runs/clock_closure.rst``). The
own IR check, which had read the grid's vias at 0.002 ohm, reads 0.106% and
0.117% in the partition and 0.118% and 0.134% at the top on 3a18450, against
0.064%, 0.062%, 0.120% and 0.129% in 35371c6.

Not done
--------

- The flow's placement stages still use the platform's estimates; only the
  tree and routing stages take ``flow/rc_model.tcl``.
- The wire estimates before global routing (``set_wire_rc``) are not
  scaled by corner.
