Functional fixes after RTL freeze
=================================

Three weaknesses of the frozen RTL were taken up after freeze. Each was
first shown by a failing test in the reference model, then in the
testbench, and the interface manual and the model were brought in line
before the RTL.

Cut bursts
----------

A burst whose next ``xgem_sob`` arrives before its ``xgem_eob`` restarted
the realigner at the new header, but the parser dropped a CES packet that
was still open without telling the partition, so the partition saw a
packet with no end. The parser now closes such a packet as a truncated
one in the cycle of the new burst's first header: ``LEN_ERR`` counts it,
and the partition receives an abort once a TDM word has left. Because the
new header can fail its own length check in that cycle, the parser's
``LEN_ERR`` event is two bits wide. The tributary number now reaches
``ing_trib`` with the packet's control word instead of with its header,
so that the abort carries the old tributary to the distributor.

Idle frames
-----------

Idle frames (Port-ID 0xFFFF) were looked up like any other frame and
counted in ``UNKNOWN_PORT``. They are now skipped by their PLI without a
count, and a flow-table row holding 0xFFFF never hits. The interface manual
had not defined idle frames, so the definition was added there with the
fix. The frozen testbench sent a frame with Port-ID 0xFFFF among its
unknown ports and failed on the fixed RTL::

   BENCH ERROR 1 at cycle 6595: UNKNOWN_PORT reads 00000005, expected 00000006

Read latency
------------

No hang was found in a partition or flow-table read, so the RTL is
unchanged for it. Each partition answers a read exactly 3 cycles after its
``cfg_valid``, ``core_regs`` and the partitions share the core reset (the
partition one register stage later), and ``core_ready`` keeps reads away
from a partition that is in reset or clearing. The specification (Register
access) derives the bound of 7 ``aclk`` cycles from the address handshake
to ``axil_rvalid`` in every reset state, and the testbench asserts it on
every such read.

Cell counts
-----------

Synthesis at TAPS 4 with 4 threads, logic cells as ``make`` prints them.
The partition's RTL did not change, so ``make`` found its synthesis inputs
unchanged and kept its netlist. The top's figure before is that of the
frozen RTL's netlist in the build folder. The 7,845 of the top floorplan
record came from an earlier synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells before
     - Logic cells after
     - Registers before
     - Registers after
   * - ``desync_part``
     - 21,077
     - 21,077
     - unchanged
     - unchanged
   * - ``desync_top``
     - 7,856
     - 7,862
     - 3,171
     - 3,180

The nine new top registers are the held tributary number (8) and the
second bit of the ``LEN_ERR`` event. The top's worst slack by ideal clocks
and fan-out wires, before any repair, went from -2.285 to -1.984 ns in
synthesis. Timing of the changed top has not been checked on a layout.

What was run
------------

- ``python3 -m pytest -q tests/model``: 10 of 61 failed before the model
  change, 61 passed after it. ``make cases`` left the testbench's expected
  results unchanged, since none of them depends on the parser.
- ``signoff run signoff/desync_top.toml --only lock,design,bench`` on the
  fixed RTL with the frozen testbench: bench 16 of 17 items, the errors run
  failing as above.
- The same with the testbench that adds cut bursts and idle frames to the
  errors run, reads through a core reset and the read-latency assertion
  (testbench commit ``c922171``): design 14 of 14, bench 17 of 17 (the runs
  took 77 s). The earlier testbench commit ``3d822c5`` also passed, 17 of
  17.
- ``signoff run signoff/desync_part.toml --only lock,design,bench`` with
  both testbench commits: design 14 of 14, bench 4 of 4.
- ``make THREADS=4 build/desync_part/synth/desync_part.v`` and the top's
  synthesis with the partition's views held.

The layouts, coverage and mutants were not run again. The cell counts
above are from synthesis, not from a placed design.
