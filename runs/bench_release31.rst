Testbench runs of release 3.1
=============================

Release 3.0 showed two faults at the ports of ``desync_top``. The partition
carried reference events and samples as toggles, so two of them between two
visits of a tributary cancelled. The AXI4-Lite slave passed a write or a
flow-table read to the core although ``aresetn`` had cut it off before its
handshakes. Three runs were added to the testbench for them, each chained
onto an existing line of the run list. Each fails on release 3.0's RTL
(testbench of 5af17cf) and passes with the partition's pending flags
(67e0eb1, branch ``loop``) and the slave that passes an access only after
its handshakes (09440ba), both merged as 1ba3690.

Runs
----

``ref_events`` takes the reference of ten fast tributaries, then slows
their NCO to a word every 32 visits and starts each on an 8-slot packet, so
that with its queue full only a reference event can make it wait. The
snapshots must show every one running (S0 bit 63 at both captured visits)
before the events and waiting after them:

- partition 0, locals 0, 16, 32 and 48: two ``REF_RESTART`` writes back to
  back, which reach the partition about 16 cycles apart;
- partition 1, locals 2, 60 and 54: with 10 slots queued, two 8-slot
  packets with consecutive sequence numbers back to back in one burst,
  both dropped (``OVERFLOW`` must count 6 for the three);
- partition 2, the same locals: two single-slot packets in one burst, each
  16 sequence numbers on.

The locals of partition 0 are visited 32 cycles apart, and the bursts of
partitions 1 and 2 go out 200 cycles apart to locals whose visits then
fall at least 40 cycles apart against the bursts. A visit so comes between
the two events for at most one tributary of a group.

``ref_samples`` runs partition 2 with its four E1 tributaries at the reset
gains and coefficients, ``FILL_TARGET`` 0, ``FILL_SHIFT`` 0 and ``NOM_E1``
0x0FFFFFFF, and every other tributary of the partition as T1 at increment
0. Tributaries 133 and 165 take one single-slot packet in each burst, 141
and 149 take two back to back, which commit about 4 cycles apart. Bursts
come every 576 cycles (4.5 visits), so each burst gives one sample and a
tributary has its reference at the visit after its 256th burst. At that
visit its fill term is floor(sum of the taps' fills / 8) = 0 with at most 4
words queued and its phase term is -1, so it runs there and plays data in
round 256. The run allows one round more: every tributary must play data
by round 257, and the single-packet ones not before round 256.

``aresetn_cut`` raises ``axil_awvalid`` and ``axil_wvalid`` (or
``axil_arvalid``) in an idle ``aclk`` cycle, in which the readies are low,
asserts ``aresetn`` at the ``clk`` falling edge after the edge that ends
the cycle, drops the valids with it, and holds the reset 8, 9, 10 or 11
``aclk`` cycles. There are 12 cases of each kind: a ``MAP_DELAY`` write, a
flow-row write, a ``FILL_TARGET`` write (partitions in turn) and a
flow-row read. After the release the register must read its old value and
``xgem_ready`` must not have fallen, and at the end of the run the
``xgem_ready`` gaps must still equal the flow-table accesses.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 3.0
     - 1ba3690
   * - ``ref_events``
     - BENCH FAIL, 10 errors: all ten tributaries keep running
     - BENCH PASS
   * - ``ref_samples``
     - BENCH FAIL, 2 errors: 133 and 165 play data in round 256, 141 and
       149 never
     - BENCH PASS, all four play data in round 256
   * - ``aresetn_cut``
     - BENCH FAIL, 61 errors: 12 of 12 cut accesses of each kind take
       effect, and every flow-row write and read takes an ``xgem_ready``
       cycle
     - BENCH PASS, none takes effect

Lines from release 3.0, in the run list's lines::

   +test=snapshot +then=multi_commit,ref_events
   BENCH ERROR 1 at cycle 287543: tributary 0 after two REF_RESTART writes 16 cycles apart: run bits 1 and 1 at visits 955 and 956, 0 expected
   BENCH ERROR 5 at cycle 289475: tributary 66 after two packets dropped between two visits: run bits 1 and 1 at visits 970 and 971, 0 expected
   BENCH ERROR 8 at cycle 290869: tributary 130 after two sequence restarts between two visits: run bits 1 and 1 at visits 981 and 982, 0 expected

   +test=reset_all +then=ref_samples +verilator+rand+reset+2 +verilator+seed+1
   tributary 133, 1 packets a burst: first data in round 256
   tributary 141, 2 packets a burst: first data in round -1
   BENCH ERROR 1 at cycle 395353: tributary 141 with 2 packets a burst played no data in 257 bursts

   +test=reset_xfer +then=tributaries,aresetn_cut
   BENCH ERROR 1 at cycle 208677: MAP_DELAY write to 0008 cut by aresetn of 8 cycles before its handshake: reads 00005a80, 00000a80 before
   BENCH ERROR 2 at cycle 208773: flow row write to 04a4 cut by aresetn of 8 cycles before its handshake: xgem_ready low in 1 cycles
   BENCH ERROR 4 at cycle 208903: FILL_TARGET write to 1004 cut by aresetn of 8 cycles before its handshake: reads 00000030, 0000001c before
   BENCH ERROR 5 at cycle 208999: flow row read to 04ac cut by aresetn of 8 cycles before its handshake: xgem_ready low in 1 cycles

A variant of ``ref_events`` with one event of each kind, not kept, passed
the run checks on release 3.0: every tributary waited after a single
``REF_RESTART`` write, a single drop or a single restart. The waiting side
of the run is so shown on release 3.0 as well.

Run list
--------

.. list-table::
   :header-rows: 1

   * - Line
     - Before
     - After
   * - ``+test=reset_all +then=ref_samples +verilator+rand+reset+2 +verilator+seed+1``
     - 246,575 cycles, 8.6 s
     - 395,353 cycles, 14.4 s
   * - ``+test=reset_xfer +then=tributaries,aresetn_cut``
     - 208,023 cycles, 6.8 s
     - 214,069 cycles, 7.2 s
   * - ``+test=snapshot +then=multi_commit,ref_events``
     - 164,813 cycles, 5.7 s
     - 291,901 cycles, 10.0 s
   * - all twelve lines
     - 234.6 s
     - 249.3 s

Times are the simulator's CPU seconds of the sign-off command's build, two
runs at a time, release 3.0's list on 171e69c beside the new list on
1ba3690. The other nine lines are unchanged and within 1.5 s of their
times before. ``signoff run signoff/desync_top.toml --only design,bench`` on
1ba3690 ended SIGNOFF PARTIAL with design (14 of 14) and bench (17 of 17)
passing, the runs taking 240 s in all. That is already far above the
sign-off command's 40 s for all runs together, before these three runs
added about 15 s.
