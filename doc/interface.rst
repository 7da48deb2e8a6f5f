CES desynchronizer interface
============================

This manual gives everything that is seen at the ports of ``desync_top``
and ``desync_part`` and in the register map. It is complete enough to
verify the block from. The architecture, pipeline and floorplan are in the
specification.

All multi-byte fields are big-endian: byte 0 of a 64-bit word is bits
63:56. All buses are active high and all resets active low. A transfer on
a valid/ready interface takes place in a cycle in which both are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 130 MHz in ``func``, 25 MHz in ``shift``.
   * - ``aclk``
     - in
     - AXI4-Lite clock, ``clk`` divided by 2 in the chip's clock unit
       (65 MHz). Each rising edge of ``aclk`` follows a rising edge of
       ``clk`` by the offset that the integration notes permit. 25 MHz in
       ``shift``.
   * - ``ref_clk``
     - in
     - Timing reference, 19.44 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset. Asserted asynchronously, released through a
       synchronizer in ``clk``.
   * - ``aresetn``
     - in
     - AXI4-Lite reset, in ``aclk``.
   * - ``ref_rst_n``
     - in
     - Timing reference reset, in ``ref_clk``.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What must be cleared within it
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Two synchronizer stages, two distribution stages to the
       partitions, the egress merge's ready path (three registers) and the
       core side of an AXI4-Lite transfer.
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - Two synchronizer stages, the AXI4-Lite channel registers and the
       request side of a transfer into ``clk``. The core side finishes or
       drops a transfer within 12 ``clk`` cycles.
   * - ``ref_rst_n``
     - 4 ``ref_clk`` cycles
     - Two synchronizer stages in ``ref_clk`` and the reference counter.

A pulse shorter than its minimum is not supported. The three resets may be
asserted and released in any order and at any time.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n``
   Clears the parser, the grant tracker's entry counts (every map entry
   becomes invalid), the distributor, the egress merge, the status
   counters and every partition: queues become empty, the partition
   registers return to their reset values, and the loop state and tap
   rows are cleared. ``xgem_ready``, ``bmap_ready`` and ``egr_valid`` are
   low while ``rst_n`` is asserted. After release, the top writes all 256
   flow-table rows as invalid and each partition clears its 64 state and
   tap rows. ``xgem_ready`` and ``bmap_ready`` rise only when both are
   done (``STATUS.core_ready``). Software must then reload the flow table.
   An AXI4-Lite access to a core-side resource while the core is in reset
   or initializing completes with SLVERR and has no effect. The AXI4-Lite
   channels and the reference counter are not disturbed, and
   ``STATUS.ref_valid`` and the synchronized reference count are kept.
``aresetn``
   Clears the AXI4-Lite slave. While asserted, no channel accepts a
   transfer (``axil_awready``, ``axil_wready``, ``axil_arready`` low) and
   ``axil_bvalid`` and ``axil_rvalid`` are low. An access whose handshakes
   (for a write, both AW and W) completed before ``aresetn`` was asserted
   may or may not take effect, and its response is dropped. One whose
   handshakes had not completed has no effect, and a flow-table access
   then takes no ``xgem_ready`` cycle. The core keeps running.
``ref_rst_n``
   Restarts the reference counter at 0. The ``clk`` side learns of the
   reset through a two-stage synchronizer before any disturbed count can
   pass the three-stage Gray-code synchronizer, holds the last count, and
   marks timestamps invalid (``STATUS.ref_valid`` low) until 16 ``clk``
   cycles after the counter has been seen running again. Bursts that start
   while timestamps are invalid carry ``in_ts_valid`` = 0, and a map whose
   first entry arrives then is stored with an invalid frame base. When
   ``STATUS.ref_valid`` rises again, the top writes ``REF_RESTART`` to
   every partition, and each tributary waits, playing AIS, until it has
   taken its latency reference anew from its next packets (see Loop).
   ``ref_rst_n`` acts only while ``ref_clk`` runs. Until ``ref_clk`` has
   run through a ``ref_rst_n`` of its minimum length, and whenever
   ``ref_clk`` is stopped, ``STATUS.ref_valid`` and the timestamps are
   undefined, because the block does not detect a stopped ``ref_clk``.

XGEM ingress
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``xgem_data[63:0]``
     - in
     - Upstream burst data, 8 bytes a word.
   * - ``xgem_valid``
     - in
     - Word present.
   * - ``xgem_ready``
     - out
     - Registered. High in every cycle after initialization, except the
       single cycle that each flow-table access by AXI4-Lite takes.
   * - ``xgem_sob``
     - in
     - First word of a burst.
   * - ``xgem_eob``
     - in
     - Last word of a burst (may coincide with ``xgem_sob``).
   * - ``xgem_alloc[7:0]``
     - in
     - With ``xgem_sob``: index of the burst's allocation in its
       bandwidth map, as the MAC granted it.
   * - ``xgem_frame``
     - in
     - With ``xgem_sob``: parity of the downstream frame number whose
       map granted the burst.

A burst is a sequence of XGEM frames, each 4-byte aligned, the first at
byte 0 of the ``xgem_sob`` word. A frame is an 8-byte header followed by
PLI bytes of payload, padded to a multiple of 4 bytes. A header can
therefore start at byte 0 or byte 4 of a word, and straddle two words.
Frames fill the burst. Bytes after the last whole frame in the ``xgem_eob``
word are ignored. Words with ``xgem_valid`` outside a burst (before an
``xgem_sob``, after an ``xgem_eob``, or the rest of a burst that ``rst_n``
cut) are ignored and counted nowhere.

XGEM header (64 bits, first byte in 63:56):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:50
     - PLI, payload length in bytes
   * - 49:48
     - Key index (not used)
   * - 47:32
     - XGEM Port-ID
   * - 31:14
     - Options (not used)
   * - 13
     - LF, last fragment
   * - 12:0
     - HEC

HEC check: bits 12:1 must equal the remainder of the 51 bits 63:13,
multiplied by x^12, divided by g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1
(bit 63 is the highest power), and the 64 header bits must have even
parity. A header that fails either check is counted in ``HEC_ERR``, and the
rest of the burst is discarded, because its PLI cannot be trusted.

Idle frames: a frame whose Port-ID is 0xFFFF is an idle frame, the value
that XGEM reserves for the idle frames that fill a grant. It is skipped by
its PLI and counted nowhere. It is not looked up, so a flow-table row that
holds Port-ID 0xFFFF never hits.

Flow-table lookup: the row at index Port-ID[7:0] hits when its ``valid``
bit is set and its ``port_id`` equals the header's Port-ID. Any other frame
that misses, whatever its Port-ID, is skipped by its PLI and counted in
``UNKNOWN_PORT``. A frame that
hits is a CES packet for the row's tributary, and is checked further:
LF must be 1 and PLI must be 16 + 8n with n from 1 to 8. A frame that fails
is skipped and counted in ``LEN_ERR``.

CES packet payload:

.. list-table::
   :header-rows: 1

   * - Payload bytes
     - Field
   * - 0 to 3
     - Control word: bits 15:0 sequence number, the rest not used
   * - 4 to 7
     - RTP version, flags, payload type and sequence number (not used)
   * - 8 to 11
     - RTP timestamp, in units of 1/77.76 MHz (a quarter of a
       ``ref_clk`` period)
   * - 12 to 15
     - SSRC (not used)
   * - 16 to PLI-1
     - TDM payload, n 64-bit words

TDM word k of the packet is payload bytes 16+8k to 23+8k, in that order
from bit 63 down, whatever the header's position in the words.

A frame that runs past ``xgem_eob`` is truncated. If it is a CES packet
whose TDM payload had started, the partition receives an abort and
discards the packet; in every case it is counted in ``LEN_ERR``. The TDM
payload has started when at least one of its TDM words is complete in a
word ahead of the ``xgem_eob`` word, because the truncation is seen only in
that word. A packet cut off earlier has delivered nothing and needs no
abort.
A header with fewer than 8 bytes left in the burst is ignored.

A burst also ends when the next ``xgem_sob`` arrives before its
``xgem_eob``. A CES packet still open then is closed as an aborted packet,
with the counting and queue clean-up of a truncated one: it is counted in
``LEN_ERR``, and the partition receives an abort if at least one of its TDM
words was delivered. Because no word of the cut burst carried ``xgem_eob``,
every TDM word complete in its words is delivered ahead of the abort. The
abort reaches the partition before any word of the new burst, which is
parsed from its ``xgem_sob`` word as usual, so its first frame can add its
own count in the same cycle.

Bandwidth map
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bmap_data[63:0]``
     - in
     - One allocation entry.
   * - ``bmap_valid``
     - in
     - Entry present.
   * - ``bmap_ready``
     - out
     - Registered. Low during reset and initialization and while the
       tracker's four-entry input queue is full.
   * - ``bmap_sof``
     - in
     - First entry of a frame's map.

Allocation entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - Frame parity of the downstream frame that carries this map
   * - 62
     - Not used
   * - 61:48
     - Alloc-ID
   * - 47:32
     - Not used
   * - 31:16
     - Grant size, in 4-byte words
   * - 15:0
     - Start time, in 4-byte upstream words from the start of the ranged
       frame (one word is a quarter of a ``ref_clk`` period)

Entries are numbered from 0 at ``bmap_sof`` and stored in the grant SRAM at
row {frame parity, index}, where the parity is taken from the ``bmap_sof``
entry and bit 63 of later entries is ignored. When an entry with ``bmap_sof`` is stored, the
tracker sets the frame's entry count to 1 and its frame base to the
synchronized reference count plus ``MAP_DELAY``. Each entry stores
timestamp = (frame base x 4 + start time) mod 2^32. An entry beyond the
256th of its map, or before the first ``bmap_sof`` after reset, is dropped
and counted in ``BMAP_DROP``.

At ``xgem_sob`` the tracker reads row {``xgem_frame``, ``xgem_alloc``}. The
burst's arrival timestamp is the row's timestamp, valid when
``xgem_alloc`` is below that frame's entry count, the frame base was
taken with ``STATUS.ref_valid`` set, and ``STATUS.ref_valid`` is set at
the lookup. A burst without a valid timestamp is counted in ``MAP_MISS``; its packets are delivered with
``in_ts_valid`` = 0.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``egr_data[31:0]``
     - out
     - One 32-bit word of a tributary's TDM stream, registered.
   * - ``egr_trib[7:0]``
     - out
     - Tributary number: partition in bits 7:6, local number in 5:0.
   * - ``egr_valid``
     - out
     - Registered. Once high, it stays high, and ``egr_data`` and
       ``egr_trib`` hold, until the word is taken (``rst_n`` apart).
   * - ``egr_ready``
     - in
     - Mapper ready. May be held low for any time; no word is lost or
       repeated.

The merge serves the four partitions round-robin. Words of one tributary
leave in order. A word that the pacer must play from an empty queue, or
for a packet lost in the network, is 0xFFFFFFFF.

AXI4-Lite
---------

All five channels, 16-bit address, 32-bit data, in ``aclk``:
``axil_awaddr[15:0]``, ``axil_awprot[2:0]``, ``axil_awvalid``,
``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_araddr[15:0]``, ``axil_arprot[2:0]``, ``axil_arvalid``,
``axil_arready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid``,
``axil_rready``.

One access is handled at a time, and reads and writes are served in the
order their address phases complete (a read wins a tie). ``axil_awprot``,
``axil_arprot`` and ``axil_wstrb`` are ignored: every write writes all 32
bits. Address bits 1:0 are ignored. A response is OKAY unless stated.

A read of a partition register or a flow-table row raises ``axil_rvalid``
at most 7 ``aclk`` cycles after the cycle of its address handshake
(``axil_arvalid`` and ``axil_arready`` high), one more when ``rst_n`` is
asserted during a flow-table read, and one more when the read meets the
top's own ``REF_RESTART`` writes (at most 9). It answers OKAY, or SLVERR
when the core is in reset or initializing. The bound holds in every reset
state except ``aresetn``, which drops the response. No read waits for a
timeout, because the core answers every access it takes within a fixed
number of cycles, as the specification derives (Register access).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x44534E43
     - Block identifier. Served in ``aclk``, also during a core reset.
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``core_ready``: the core is out of reset and initialized.
       Bit 1 ``ref_valid``: timestamps are valid. Served in ``aclk``.
   * - 0x0008
     - ``MAP_DELAY``
     - RW
     - 0x00000980
     - Reference ticks from a map's first entry to the start of its
       ranged frame.
   * - 0x0010
     - ``HEC_ERR``
     - RO
     - 0
     - Headers that failed the HEC check.
   * - 0x0014
     - ``UNKNOWN_PORT``
     - RO
     - 0
     - Frames other than idle frames that missed the flow table.
   * - 0x0018
     - ``LEN_ERR``
     - RO
     - 0
     - CES frames with a bad length or fragment bit, truncated, or cut
       off by the next ``xgem_sob``.
   * - 0x001C
     - ``MAP_MISS``
     - RO
     - 0
     - Bursts without a valid timestamp.
   * - 0x0020
     - ``BMAP_DROP``
     - RO
     - 0
     - Map entries dropped.
   * - 0x0400 + 4i
     - ``FLOW[i]``, i = 0 to 255
     - RW
     - invalid
     - Flow-table row i: bit 31 ``valid``, bits 23:8 ``port_id``, bits
       7:0 ``trib``. Other bits are written and read back as zero.
   * - 0x1000 + 0x400p + 4a
     - partition p, register a
     - as below
     -
     - p = 0 to 3, a = 0 to 255.

Counters are 32 bits, wrap, and are cleared only by ``rst_n``. Every
register except ``ID`` and ``STATUS`` lies in ``clk``, so an access to it
is a transfer into the core, which answers SLVERR with no effect while
``STATUS.core_ready`` is low. An unused address in 0x1000 to 0x1FFF
answers as a partition register (SLVERR while ``STATUS.core_ready`` is
low). Every other unused address answers OKAY with zero at any time.

Partition registers
~~~~~~~~~~~~~~~~~~~

Bits outside a register's field are ignored on write and read as zero.

.. list-table::
   :header-rows: 1

   * - a
     - Name
     - Access
     - Reset
     - Description
   * - 0x01
     - ``FILL_TARGET``
     - RW
     - 16
     - Bits 5:0: target queue fill in 32-bit words.
   * - 0x02
     - ``FILL_SHIFT``
     - RW
     - 4
     - Bits 2:0: weight of the fill error, as a left shift.
   * - 0x04
     - ``KP``
     - RW
     - 11
     - Bits 3:0: proportional gain, as a left shift of y.
   * - 0x05
     - ``KI``
     - RW
     - 5
     - Bits 4:0: integral gain, as a right shift of the integrator.
   * - 0x06
     - ``NOM_E1``
     - RW
     - 0x1021C6C
     - Bits 27:0: nominal NCO increment of an E1 tributary.
   * - 0x07
     - ``NOM_T1``
     - RW
     - 0x0C2976D
     - Bits 27:0: nominal NCO increment of a T1 tributary.
   * - 0x08
     - ``TYPE_LO``
     - RW
     - 0
     - Bit t: tributary t is T1 (t = 0 to 31).
   * - 0x09
     - ``TYPE_HI``
     - RW
     - 0
     - Bit t: tributary 32 + t is T1.
   * - 0x0A
     - ``REF_RESTART``
     - WO
     - none
     - Any write is a reference event for all 64 tributaries of the
       partition, so that every tributary takes its latency reference
       again (see Loop). The top writes it to every partition when
       ``STATUS.ref_valid`` rises. Reads zero.
   * - 0x10 + i
     - ``COEF[i]``
     - RW
     - 0x1000
     - Bits 15:0: prefilter coefficient i, signed, Q15 (i = 0 to
       TAPS - 1; higher i read zero).
   * - 0x20
     - ``SNAP_SEL``
     - RW
     - 0
     - Write: bits 5:0 select a tributary and arm the snapshot. Read:
       bits 5:0 the selection, bit 31 ``done``.
   * - 0x21, 0x22
     - ``SNAP_S0_A`` low, high
     - RO
     - 0
     - S0 row written back at the first captured visit.
   * - 0x23, 0x24
     - ``SNAP_S1_A`` low, high
     - RO
     - 0
     - S1 row written back at the first captured visit.
   * - 0x25
     - ``SNAP_CYCLE_A``
     - RO
     - 0
     - Core cycle counter at that write.
   * - 0x26
     - ``SNAP_ROUND_A``
     - RO
     - 0
     - Visit number of that visit: visits of the tributary since the
       clear, 0 at its first visit after the clear.
   * - 0x27 to 0x2C
     - ``SNAP_*_B``
     - RO
     - 0
     - The same for the second captured visit.
   * - 0x30
     - ``OVERFLOW``
     - RO
     - 0
     - Packets dropped because the queue could not hold them.
   * - 0x31
     - ``UNDERFLOW``
     - RO
     - 0
     - Words played from an empty queue.
   * - 0x32
     - ``SEQ_GAP``
     - RO
     - 0
     - Packets found missing by their sequence number.
   * - 0x33
     - ``ABORTED``
     - RO
     - 0
     - Packets aborted by a truncated or cut-off frame.

Other addresses read zero and ignore writes. Reset values are those after
``rst_n``.

Partition ports
---------------

Every partition input is registered at the boundary, and every output comes
from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``rst_n`` is the top's synchronized reset, taken synchronously.
   * - ``in_valid``
     - in
     - A word of the partition's ingress stream.
   * - ``in_sop``, ``in_eop``
     - in
     - First and last TDM word of a packet.
   * - ``in_err``
     - in
     - With ``in_eop``: the packet is aborted. Such a cycle carries no
       data.
   * - ``in_trib[5:0]``
     - in
     - Local tributary number.
   * - ``in_len[3:0]``
     - in
     - With ``in_sop``: TDM words in the packet, 1 to 8.
   * - ``in_seq[15:0]``
     - in
     - With ``in_sop``: control-word sequence number.
   * - ``in_rtp_ts[31:0]``
     - in
     - With ``in_sop``: RTP timestamp.
   * - ``in_arr_ts[31:0]``, ``in_ts_valid``
     - in
     - With ``in_sop``: the burst's arrival timestamp and its validity.
   * - ``in_data[63:0]``
     - in
     - TDM word.
   * - ``out_valid``, ``out_data[31:0]``, ``out_trib[5:0]``
     - out
     - Egress word, local tributary number.
   * - ``out_ready``
     - in
     - From the merge, registered there.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - Register access from the top, one cycle each.
   * - ``mon_valid``, ``mon_rdata[31:0]``
     - out
     - Read data, exactly 3 cycles after a read's ``cfg_valid`` at the
       port.
   * - ``mon_ready``
     - out
     - The partition's state clear after reset is done.
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - Scan. ``scan_out`` is tied low until the chains are stitched.

The top's scan ports are ``scan_en``, ``test_mode``, ``scan_in[114:0]`` and
``scan_out[114:0]``: bits 24p to 24p+23 are partition p's chains, bits 96
to 111 the top's ``clk`` chains, 112 and 113 its ``aclk`` chains and 114
its ``ref_clk`` chain. In ``shift`` every clock port carries the tester
clock, and ``test_mode`` holds every reset synchronizer's output at its
port's value so that the tester controls the resets.

Partition behaviour
-------------------

Queues
~~~~~~

Each tributary has a 16-word queue of 64-bit words, with a write pointer,
a read pointer (both 5 bits with wrap) and a half-word bit that says
whether the low half of the word at the read pointer is next. The fill in
32-bit words is 2 x (write - read) - half.

At ``in_sop`` the partition compares ``in_seq`` with the tributary's
expected number. For the tributary's first packet after reset the gap is
0. Otherwise gap = (``in_seq`` - expected) mod 256 from the low 8 bits. A
gap of 1 to 7 means as many packets were lost: that many times ``in_len``
slots are marked as filler ahead of the packet, and ``SEQ_GAP`` counts the
gap. A gap of 8 or more is taken as a restart and inserts nothing. The
packet, with its filler, is accepted if it fits in the free slots, judged
at ``in_sop`` against the free slots in that cycle. Otherwise it is
dropped and counted in ``OVERFLOW``. ``SEQ_GAP`` and ``OVERFLOW`` are
counted when the packet ends, and not for a packet that is aborted, which
counts only in ``ABORTED``. The expected number becomes ``in_seq`` + 1 in
every case but an abort, a dropped packet included.

The packet's words are written from the write pointer on, word k of the
queue in payload bank k mod 2. At ``in_eop`` without ``in_err`` the write
pointer is advanced past the packet and its filler, and the phase detector
takes the packet's timestamps. An abort (``in_eop`` with ``in_err``)
leaves the write pointer, the expected number, the filler marks and
whether the tributary has had a packet as they were before the packet, and
counts ``ABORTED``. The packet after an aborted first packet is so still
the tributary's first (gap 0).

Loop
~~~~

The sequencer visits local tributary t in every second cycle, t = 0 to 63
in turn, so each tributary is visited every 128 cycles (fv = 1,015,625
visits a second). A tributary waits after the clear and plays AIS. While it
waits its queue is still read at the NCO's rate, and the proportional term
pulls the queue's phase onto the arrivals. Once the tributary has its
latency reference and its phase error is within 1/8 word, it runs and
plays its queue. When its queue runs empty without a packet, or its
reference is taken anew, it waits again with its integrator held.
Arithmetic is two's complement, ``>>>`` is an arithmetic right shift and
sat\ :sub:`w` saturation to w bits signed.

Commit. Each tributary has a transit register {len_m1[2:0], tr[10:0]}, a
sample flag and an event flag, all cleared by reset. At each committed
packet (``in_eop`` without ``in_err``, the packet accepted) the phase
detector updates them:

- len_m1 = ``in_len`` - 1, always;
- with a valid timestamp, tr = T[15:5] with T = (arr_ts - rtp_ts) mod
  2^32, a transit step of 32 timestamp units (411.5 ns), and the sample
  flag is set;
- when the packet's sequence check found a restart (gap of 8 or more),
  the event flag is set.

A packet dropped because it does not fit (counted in ``OVERFLOW``) sets the
event flag and writes nothing else. A write to ``REF_RESTART`` sets the
event flag of every tributary of the partition. An aborted packet writes
nothing. A flag stays set until the tributary's next visit takes it, so
several events, or several samples, between two visits act as one.

Visit. At each visit the loop reads the fill f, the queue's write pointer
wp, the transit register, the two flags and the tributary's state, and
computes the following. Primed names are written back, and run and y are
those read from S0.

1. Packets: new = (wp - wp_last) mod 32, fresh = (new != 0); age' = 0 if
   fresh, else min(age + 1, 1023); wp_last' = wp.
2. Reference events and samples: event is the event flag and sample the
   sample flag, as read, and the visit clears both. An event or a commit
   in the cycle of the visit's read is taken by this visit or the next.
3. Longest packet: lm' = 0 at an event, else lm; when fresh, lm' =
   max(lm', len_m1). L = lm' + 1 slots.
4. Deviation: d_raw = tr - ref, taken mod 2^11 and read as signed; stuck =
   ref_ok and not run and f = 0 and not fresh and y > 16 and age' <
   interval, with interval = 32 L visits for E1 and 40 L for T1; rail =
   (ref_ok and abs(d_raw) >= 512) or stuck; d = d_raw if ref_ok and neither
   event nor rail, else 0.
5. Reference: on an event or at a rail, ref_ok and count become 0. Then, if
   sample and not ref_ok: with count 0, ref = tr, sum = 0, count = 1;
   otherwise sum = sum + (tr - ref mod 2^11, signed), and at count 255 ref
   = (ref + (sum >>> 8)) mod 2^11, ref_ok = 1, count = 0, sum = 0, else
   count + 1. The reference is so the mean transit over 256 visits that
   find a sample, each the transit of the latest packet with a valid
   timestamp committed since the visit before.
6. Sample and prefilter: x = (f - ``FILL_TARGET``) << ``FILL_SHIFT`` in
   release 2.0. In release 2.1, x = sat16((f - o - ``FILL_TARGET``) <<
   ``FILL_SHIFT``), where o is the credit read from S1 at this visit plus
   the tributary's releases that wait in the pacer's request queue to take
   a word, and its pop in flight. x enters the tap row; y_fill = sat32((sum
   over j of ``COEF[j]`` x tap j) >>> 15).
7. Phase error: y' = y_fill + (((d x Kd + age' x Ka - (2 x lm' + 1) x
   4096) << ``FILL_SHIFT``) >>> 14), with Kd = 216 and Ka = 516 for E1 and
   163 and 389 for T1 (words a transit step and a visit at the nominal
   rate, Q13). The last term sets the fill's set point half the longest
   packet less half a word above ``FILL_TARGET``.
8. Mode, with run as read from S0: a running tributary waits from this
   visit on at an event, at a rail, or when f = 0 and not fresh. A waiting
   one runs from this visit on when ref_ok' = 1, f != 0 and -1 <= y' <= 1.
9. PI filter: I' = sat32(I + y') when running, I' = I when waiting; P = y'
   << ``KP`` when f != 0, else 0. In release 2.1 also I' = I and P = 0
   while age' = 1023.
10. NCO: F = min(max(nominal + (I' >>> ``KI``) + P, 0), 2^28 - 1), the sum
    exact, with nominal ``NOM_T1`` or ``NOM_E1`` by type. The phase is
    advanced by F mod 2^28 and its carry adds one credit (saturating at
    255).
11. Pacer: if the credit is then above 0 and the pacer can take a request,
    one credit is spent and one 32-bit word is released. A running
    tributary plays its queue's word. A waiting one plays AIS (0xFFFFFFFF)
    and discards its queue's word if the queue was not empty at the visit
    (a packet committed since then keeps its words), and counts no
    ``UNDERFLOW``.

.. list-table:: Loop state of a tributary
   :header-rows: 1

   * - Row
     - Bits
     - Field
   * - T0
     - 31:0, 36:32, 46:37, 49:47, 52:50
     - taps 0 and 1, wp_last, age, unused (zero), lm
   * - T1
     - 15:0, 26:16, 45:27, 53:46, 54
     - tap 2, ref, sum, count, ref_ok
   * - S0
     - 63, 62:32, 31:0
     - run, y' (31 bits), I'
   * - S1
     - 63:56, 55:28, 27:0
     - credit, F, phase

The T rows are written back 3 cycles after the visit's read and S0 and S1
11 cycles after it. The clear after reset writes zero to every row, so a
tributary starts waiting with a clear integrator and no reference. Unused
bits are written as zero.

The pacer plays released words in order. A queue word is the next half
word, or 0xFFFFFFFF if the queue is empty (counted in ``UNDERFLOW``) or the
slot is marked as filler. While ``out_ready`` holds the output back, the
pacer stops taking requests, and credits build up in S1. In release 2.0 the held
words read as phase error and move F. In release 2.1 they are owed and
leave x unchanged. A hold of up to 15.25 - L words at deviation 0 never
drops a packet. A longer hold can drop the next packet, which restarts the
tributary's reference.

Changing gains. ``KI`` rescales the held integrator at once, so a write
while a tributary runs steps its frequency by (I >>> old) - (I >>> new),
for example 25 ppm at +50 ppm E1 from 5 to 6 at the reset gains. Gains
are changed before traffic starts or while the tributaries wait, or the
step is accepted. ``KP`` acts on the next visit's y only.

Snapshot
~~~~~~~~

A write to ``SNAP_SEL`` clears ``done`` and arms the capture. The S0 and S1
rows that the loop writes back at the selected tributary's next two visits
are captured with the core cycle counter (a free-running 32-bit count from
0 at the end of the partition's reset) and the visit number, and ``done``
is set. The captured values are held until the next write to
``SNAP_SEL``. A write to ``SNAP_SEL`` in the cycle of a write-back of the
selected tributary captures from the following visit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A new ``xgem_sob`` and a CES packet still open
     - The open packet is closed first, as under XGEM ingress (``LEN_ERR``,
       and an abort if TDM words were delivered). The new burst's packets
       follow it.
   * - Flow-table lookup and AXI4-Lite access to the same row
     - The access takes the SRAM in a cycle freed by lowering
       ``xgem_ready`` for one cycle. A header accepted before that cycle
       is looked up in the old row, one accepted after it in the new row.
       A header counts as accepted with the word that completes it.
   * - Ingress write and pacer read of one payload bank
     - The write goes first. The read waits for the next cycle in which
       its bank is not written, which comes within one cycle, because
       writes of one packet alternate banks and packets are separated by
       at least two cycles without a write.
   * - A write to a partition register and the loop reading it
     - The loop reads each setting in the cycle it needs it. A visit that
       reads a setting in or after the cycle the write reaches the
       register uses the new value. Which visit first does is free.
   * - Map entry write and burst lookup in the grant SRAM
     - The lookup goes first. The entry waits in the input queue and is
       written in the next cycle without a lookup.
   * - ``MAP_DELAY`` write and a new map
     - A map whose first entry is stored after the write's response
       (``axil_bvalid``) uses the new value. One whose first entry is
       stored while the write is in flight uses either.
   * - Snapshot request and capture
     - As under Snapshot. A read of the snapshot registers before
       ``done`` returns the previous values or zero.
   * - A transfer and ``rst_n``
     - An ingress, map or egress transfer is never accepted while the
       core is in reset. A core-side register access in progress when
       ``rst_n`` is asserted completes normally (OKAY and its data) if the
       core had answered it before the reset reached ``core_regs``, 2
       ``clk`` cycles after the assertion, and with SLVERR otherwise. For
       an answer in the last of those cycles either outcome is allowed,
       depending on the phase of ``aclk``. Whether a write took effect is
       free, since the reset clears the register.
   * - A transfer and ``aresetn``
     - As under What each reset does alone.
   * - A transfer and ``ref_rst_n``
     - No effect on transfers; timestamps become invalid.
   * - Egress merge arbitration
     - Round-robin over the partitions with a word waiting, starting after
       the last one served. Each merge input holds four words and raises
       its ready only while all four entries are free and no word is on
       its way, so no word is lost with ``egr_ready`` held low.
