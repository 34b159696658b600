.. ============================================================================
.. interface.rst  Ports, registers and behaviour seen at the ports
.. ============================================================================

=====================================
Stream alignment buffer: interface
=====================================

1 Function at the ports
=======================

The stream alignment buffer (``sab_top``) takes packets of up to 128 flows from
one 256-bit AXI4-Stream ingress, gives every packet a 48-bit presentation time
in 27 MHz units and releases it on the egress stream of its slice when the time
base reaches that time. Four slices (``u_slice0`` to ``u_slice3``) each serve
``FLOWS`` flows (12). All ports are synchronous to ``core_clk`` except the
register ring, which is synchronous to ``ring_clk``. This document states
everything that is visible at the ports and registers, and is the reference
for the testbench and the reference model.

2 Top-level ports
=================

The top-level ports are listed in the table below, grouped by the die edge on
which they are placed.

======================== ===== ====== ==========================================
Port                     Dir   Width  Function
======================== ===== ====== ==========================================
``core_clk``             in    1      Core clock, 1.0 GHz (south, mid-edge)
``core_rst_n``           in    1      Core reset, active low, asynchronous (south)
``in_tdata``             in    256    Ingress data (west)
``in_tkeep``             in    32     Ingress byte enables (west)
``in_tlast``             in    1      Last word of a packet (west)
``in_tvalid``            in    1      Ingress word valid (west)
``in_tready``            out   1      Ingress word accepted (west)
``in_tuser``             in    41     {marker, start, timestamp[31:0], flow[6:0]} (west)
``time_base``            in    48     Studio time in 27 MHz units (west)
``outN_tdata``           out   256    Egress data of slice N, N = 0 to 3 (south)
``outN_tkeep``           out   32     Egress byte enables (south)
``outN_tlast``           out   1      Last word of a packet (south)
``outN_tvalid``          out   1      Egress word valid (south)
``outN_tready``          in    1      Egress word accepted (south)
``outN_tuser``           out   11     {tag[1:0], marker, start, flow[6:0]} (south)
``ring_clk``             in    1      Register ring clock, 100 MHz (east)
``ring_rst_n``           in    1      Ring reset, active low, asynchronous (east)
``ring_in_data``         in    8      Ring byte in (east)
``ring_in_frame``        in    1      Ring frame marker in (east)
``ring_out_data``        out   8      Ring byte out (east)
``ring_out_frame``       out   1      Ring frame marker out (east)
``scan_en``              in    1      Scan shift enable (east)
``test_mode``            in    1      Test mode: clock gates open, resets bypassed (east)
``scan_in``              in    9      Scan chain inputs (east)
``scan_out``             out   9      Scan chain outputs (east)
======================== ===== ====== ==========================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` carries chain data only while ``scan_en`` is high.

3 Ingress
=========

3.1 Transfers and packets
-------------------------

A word is transferred in every ``core_clk`` cycle in which ``in_tvalid`` and
``in_tready`` are both high. The ingress follows the AXI4-Stream rules. A
packet is the run of transferred words from a word with ``start`` set up to
and including the next word with ``in_tlast``. ``in_tuser`` is read only on
the first word of a packet. Its fields are given in the next table.

=============== ======= ===================================================
Field           Bits    Meaning
=============== ======= ===================================================
flow            [6:0]   Flow number, 0 to 127
timestamp       [38:7]  RTP timestamp of the packet (90 kHz or 48 kHz)
start           [39]    First word of a packet
marker          [40]    RTP marker bit of the packet
=============== ======= ===================================================

``in_tkeep`` must have all 32 bits set on every word but the last, and its set
bits must be contiguous from bit 0 on the last word. The byte length of a
packet is 32 times its words less one, plus the set bits of the last word's
``in_tkeep``. A packet with a gap in ``in_tkeep`` is stored with the length so
computed, and the egress will regenerate a contiguous ``tkeep``.

While no packet is open, a word without ``start`` is discarded and counted in
``DISCARD_WORDS``. A word with ``start`` opens a packet. Inside an open packet
``start`` is ignored. ``in_tlast`` closes the packet.

3.2 Ingress ready
-----------------

``in_tready`` is high except in the following cases.

* While ``core_rst_n`` is low. ``in_tready`` falls in the cycle in which the
  reset is asserted, by a path that does not wait for a clock edge.
* Until the core reset has been released through its synchronizer (two
  ``core_clk`` cycles after ``core_rst_n`` rises).
* For the one cycle after a one-word packet (``start`` and ``in_tlast`` on the
  same word), so that two packet starts are always at least two cycles apart.
* For one cycle after a register ring access to a flow-table SRAM has waited
  one cycle for a free slot (section 10.3).

The minimum packet is therefore two words, and a one-word packet is accepted
at the cost of one cycle.

3.3 Flow mapping and drops at the top
-------------------------------------

Every flow has a 64-bit mapping word in the mapping SRAM and a mapped bit in
flops. A packet of a flow whose mapped bit is clear is dropped at the top and
counted in that flow's state word (``UNMAPPED_DROPS``). Every other packet is
sent whole to the slice given by its mapping word, with the slice's local flow
number, and its result follows on the slice's result interface.

4 Presentation time
===================

4.1 Extended time base
----------------------

The 48-bit ``time_base`` wraps every 2^48 ticks (120.7 days). RTP timestamps
count from the PTP epoch modulo 2^32, and 2^48 is not a whole number of RTP
wraps, so the top extends the time base by the 16-bit register ``TB_EPOCH``.
``TB_EPOCH`` is written by software and is incremented by one whenever the
sampled ``time_base`` wraps, that is when bit 47 of the sample falls from 1 to
0 between two consecutive cycles. The first sample after a core reset is
compared with none. The sample that shows the wrap already uses the new count.
A write of ``TB_EPOCH`` replaces the count, and a wrap seen in the cycle of the
write is not added. The write takes effect at a single ``core_clk`` edge,
within the window that section 4.4 gives for a ``MAX_OFFSET`` write. The
extended time is

    T = TB_EPOCH * 2^48 + tb

where ``tb`` is the ``time_base`` value at the pins in the cycle in which the
packet's first word is transferred, and ``TB_EPOCH`` is the value in effect in
that cycle.

4.2 Unwrapping and scaling
--------------------------

The presentation time is computed from the timestamp ``ts`` of the packet's
first word, the extended time ``T`` and the flow's mapping word (section 8.2).
No unwrap state is kept, so the first packet of a flow is right. For a 90 kHz
flow (``rate`` = 0), in 27 MHz units:

    W = 300 * 2^32

    P = T mod W

    d = (300 * ts - P) mod W, then d = d - W if d >= W / 2

For a 48 kHz flow (``rate`` = 1), in half units of 27 MHz:

    W2 = 1125 * 2^32

    P2 = (2 * T) mod W2

    d2 = (1125 * ts - P2) mod W2, then d2 = d2 - W2 if d2 >= W2 / 2

    d = floor(d2 / 2)

In both cases the media time of the packet is ``tb + d`` and its presentation
time is

    PT = (tb + d + delay) mod 2^48

where ``delay`` is the flow's presentation delay. The slice keeps the low 40
bits of ``PT``.

4.3 Offset filter and frame tag
-------------------------------

The offset of a packet is ``off = d + delay``, a signed value, saturated to
the signed 32-bit range. Each flow keeps a filtered offset ``F`` (signed 32
bits, in its state word), a filter-valid bit and a previous-marker bit (both in
flops, cleared by core reset and by every write of the flow's mapping word).

A packet is the first packet of a frame when the flow is a 48 kHz flow, or
when the flow's previous-marker bit is set. The previous-marker bit takes the
packet's ``marker`` at every packet of the flow that is not discarded. After a
mapping write the first packet of a 90 kHz flow is therefore never a frame
start. Only first packets of a frame change the filter:

* With the filter-valid bit clear, ``F`` is loaded with ``off`` and the bit is
  set.
* With the bit set, ``F = F + ((off - F) >>> shift)``, where ``>>>`` is an
  arithmetic shift and ``off - F`` is taken in 33 bits.

The frame tag is decided at each frame start from ``F`` after that update:

============== =========================================================
Tag            Condition
============== =========================================================
``TAG_DROP``   ``F > delay + window``
``TAG_REPEAT`` ``F < delay - window``
``TAG_NONE``   otherwise, and on every packet that is not a frame start
============== =========================================================

The comparison is done in signed arithmetic wide enough for all operands.

4.4 Discard of far-future and far-past packets
-----------------------------------------------

A packet of a mapped flow is given the tag ``TAG_DISCARD`` when its ``off``
(section 4.3, after saturation) lies outside the range kept by the signed
register ``MAX_OFFSET``:

* far future: ``off > MAX_OFFSET``;
* far past: ``off < -MAX_OFFSET``.

Both comparisons are exact and done in signed arithmetic wide enough for all
operands (``-MAX_OFFSET`` of ``0x8000_0000`` is ``+2^31``). A packet with
``off = MAX_OFFSET`` or ``off = -MAX_OFFSET`` is kept, one with
``off = MAX_OFFSET + 1`` or ``off = -MAX_OFFSET - 1`` is discarded. For each
value of ``MAX_OFFSET`` the kept offsets are:

=================================== ===========================================
``MAX_OFFSET``                      Kept offsets
=================================== ===========================================
``0x7FFF_FFFF`` (reset value)       ``-(2^31 - 1) <= off <= 2^31 - 1``: every
                                    offset except ``-2^31``, to which every
                                    lower offset saturates
``M``, 0 < ``M`` < ``0x7FFF_FFFF``  ``-M <= off <= M``
0                                   ``off = 0`` alone
negative, ``0x8000_0000`` included  none: every packet of a mapped flow is
                                    discarded
=================================== ===========================================

A discarded packet, far in the future or in the past, changes neither the
filter nor the filter-valid bit nor the previous-marker bit of its flow, also
when it would have been a frame start. The flow's next packet is given the
frame start, filter update and tag that it would have had without the
discarded packet. The slice drops the discarded packet and counts it in the
flow's ``DROPS`` register. Once ``MAX_OFFSET`` is set to bound the flows'
offsets, one packet with a wrong timestamp, or from a sender whose clock
stepped back, can neither block its flow nor move its filter. Until its result
arrives, the discarded packet holds region space as section 5.2 describes.

A write of ``MAX_OFFSET`` takes effect at a single ``core_clk`` edge. That
edge comes after the ``ring_clk`` edge that samples the last byte of the
request on ``ring_in_data``, and before the ``ring_clk`` edge that launches
the first byte of the response on ``ring_out_data`` (section 6.1). A packet
whose first word is transferred at least 16 ``core_clk`` cycles before the
first of these ``ring_clk`` edges is judged with the old value, and a packet
whose first word is transferred after the second with the new value. A packet
in between is judged with either value, and each packet with one of them
alone.

The far-past rule applies from release 1.2. Releases 1.0 and 1.1 discard
far-future packets alone, and keep a packet with ``off < -MAX_OFFSET``. At the
reset value, release 1.2 therefore discards the packets whose offset is
``-2^31``, which earlier releases kept.

5 Slice storage and release
===========================

5.1 Packet buffer and regions
-----------------------------

Each slice holds 1,024 words of 256 bits. Each flow owns a circular region of
the buffer, given by its ``REGION`` register (base and size in words). At
reset the regions are an equal split: flow ``f`` has base ``f * R`` and size
``R``, where ``R = floor(1024 / FLOWS)`` rounded down to a multiple of 4 (84 at
12 flows). The regions must not overlap, and a region is changed only while
its flow holds no packet and receives none. The largest packet that a flow can
hold is the smaller of 2,047 bytes and its region size times 32 bytes. At 12
flows with the reset split, that is 2,047 bytes.

5.2 Drops in the slice
----------------------

Every packet that reaches a slice consumes exactly one result, in arrival
order. A packet is dropped, and the flow's ``DROPS`` register incremented, when

* its byte length is over 2,047,
* its words do not fit into the free part of its flow's region,
* its flow's descriptor ring already holds ``RING_DEPTH`` descriptors
  (21 at 12 flows, ``floor(256 / FLOWS)``) when the packet is complete, or
* its result carries ``TAG_DISCARD``.

The descriptors of a flow are counted from push to pick, head included, so a
flow holds at most ``RING_DEPTH`` stored packets.

A result whose ``meta_flow`` differs from the flow of the packet that it is
paired with increments ``PAIR_ERRORS``, and the packet is dropped without a
``DROPS`` count. A packet dropped for its length or for want of space holds
no words. The words of any other dropped packet are returned once no later
packet of its flow is open or waiting for its result, or, if a later packet of
the flow is kept, when that packet's first word is read.

5.3 Release
-----------

Each flow's stored packets leave in arrival order. The oldest stored packet of
a flow is its head. A head is due when

    (time_base[39:0] - PT[39:0]) mod 2^40 < 2^39

that is, when the time base has reached or passed its presentation time within
half the 40-bit range. Among the due heads of a slice one is chosen per cycle
by round robin. A flow can be chosen again only after its next head has been
loaded, so the same flow is released at most about once in four cycles, and
different flows once per cycle. A chosen packet is sent whole, word after word,
on the slice's egress before the next chosen packet starts. Each word returns
to its flow's region as it is read. With ``outN_tready`` high, packets of
different due flows leave with no idle cycle between them, but for the
one-cycle read waits of section 10.1.

5.4 Egress
----------

``outN_*`` is an AXI4-Stream master. Once ``outN_tvalid`` is high it stays high
and all other ``outN_*`` outputs hold until ``outN_tready`` is high, and the
slice never waits for ``outN_tready`` before raising ``outN_tvalid``. The egress
fields are given in the next table.

=============== ======= ===================================================
Field           Bits    Meaning
=============== ======= ===================================================
``tdata``       256     The stored words, unchanged
``tkeep``       32      All ones, but the low ``length mod 32`` bits on the
                        last word (all ones where that is 0)
``tlast``       1       Last word of the packet
``tuser`` flow  [6:0]   The flow's ``FLOW_ID`` register, on every word
``tuser`` start [7]     First word of the packet
``tuser`` mark  [8]     The packet's RTP marker, on every word
``tuser`` tag   [10:9]  The packet's tag (0 NONE, 1 DROP, 2 REPEAT),
                        every word
=============== ======= ===================================================

With ``outN_tready`` held high each slice can send one word per cycle.

5.5 Latency
-----------

The release latency is counted from the cycle in which ``time_base`` at the
pins first makes a head due (section 5.3) to the cycle in which its first word
is valid at ``outN_tdata``, with the slice's egress idle and ready. It is at
most 9 cycles, and 8 by design.

6 Register ring
===============

6.1 Frames
----------

The ring carries frames of seven bytes, one byte per ``ring_clk`` cycle,
with ``ring_in_frame`` high on each of the seven bytes. Frames may follow each
other with no idle cycle. Bytes are sent most significant first, as shown in
the next table.

====== ==========================================================
Byte   Content
====== ==========================================================
0      Command: bit 7 done, bit 6 write, bits 5:0 hop count
1      Address [15:8]
2      Address [7:0]
3 to 6 Data [31:24], [23:16], [15:8], [7:0]
====== ==========================================================

A frame with done set, or with a hop count other than 0, passes the node with
a delay of two ``ring_clk`` cycles, the hop count of a frame without done
being decremented by one. A frame with done clear and hop count 0 is for this
node. The node takes it off the ring, performs the access and sends a response
frame in its place: byte 0 with done set and the write bit and hop count as
received, the address as received, and the read data (a write returns the
written data). A response is sent no earlier than the last byte of the request
and no later than 64 ``ring_clk`` cycles after it, but later while the core is
in reset, and then no later than 64 ``ring_clk`` cycles after the core reset
ends (section 9.3). Between frames ``ring_out_frame`` is low and
``ring_out_data`` is 0.

6.2 Frames while the node is busy
---------------------------------

From the first byte of a frame for this node to the last byte of its response,
the node is busy. Every frame that starts while the node is busy is discarded
whole, whatever its address, and counted in ``RING_ERRORS``. A frame for this
node shorter than seven bytes is discarded and counted too. A shorter frame for
another node passes as section 6.1 describes and is counted. The ring master
is expected to wait for each response before it sends the next frame.

7 Slice ports
=============

The slice ports are listed in the table below. All slice pins are on the
south edge of the slice. Every input is registered at the slice boundary
except ``clock_enable``, ``out_tready`` and the scan ports, and every output
comes from a register.

==================== ===== ===== ==================================================
Port                 Dir   Width Function
==================== ===== ===== ==================================================
``core_clk``         in    1     Core clock
``core_rst_n``       in    1     Synchronous core reset, active low
``clock_enable``     in    1     Enable of the entry clock gate
``idle``             out   1     The slice holds nothing and has nothing pending
``in_valid``         in    1     Ingress word valid
``in_data``          in    256   Ingress word
``in_keep``          in    32    Byte enables
``in_last``          in    1     Last word of the packet
``in_start``         in    1     First word of the packet
``in_flow``          in    5     Local flow of the packet, on the first word
``in_marker``        in    1     RTP marker, on the first word
``meta_valid``       in    1     Result valid
``meta_time``        in    40    Presentation time, low 40 bits
``meta_tag``         in    2     Frame tag
``meta_flow``        in    5     Local flow of the result
``time_base``        in    40    Time base, low 40 bits
``out_t*``           ...   ...   Egress, as the top's ``outN_t*``
``reg_valid``        in    1     Register access, one-cycle pulse
``reg_write``        in    1     Access is a write
``reg_addr``         in    12    Register address (word)
``reg_wdata``        in    32    Write data
``reg_ready``        out   1     Access done, one-cycle pulse
``reg_rdata``        out   32    Read data, valid with ``reg_ready``
``scan_en``          in    1     Scan shift enable
``test_mode``        in    1     Test mode
``scan_in``          in    8     Scan chain inputs
``scan_out``         out   8     Scan chain outputs
==================== ===== ===== ==================================================

The top sends every packet to a slice as consecutive words with ``in_valid``
high, ``in_start`` on the first and ``in_last`` on the last. Words of one
packet may be separated by cycles without ``in_valid``. Results arrive in the
order of the packets' first words, at most one per cycle, no earlier than the
cycle after the packet's first word and no later than 24 cycles after it.

A register access is a one-cycle ``reg_valid`` pulse. The slice answers each
with one ``reg_ready`` pulse within 8 cycles, and the top starts no second
access to a slice before the answer. ``reg_rdata`` is 0 for a write.

``idle`` is high when the slice holds no packet, no result, no descriptor, no
word in its egress path and no register access. It falls no later than the
third cycle after a word, result or register access has arrived at the slice
pins.

8 Registers
===========

Registers are 32 bits wide and are reached by their 16-bit word address over
the ring. Bits that the tables do not name read 0 and are ignored on write.
Counters (type RC) saturate at their largest value, are cleared by any write
and are not changed by a read. Addresses that the tables do not name, and the
flow registers of flows at or above ``FLOWS``, read 0 and ignore writes.

8.1 Top registers
-----------------

The top's registers are listed in the next table.

=============== ========== ==== ===================== ==================================
Name            Address    Type Reset                 Content
=============== ========== ==== ===================== ==================================
ID              0x0000     RO   0x5AB0_0000 + FLOWS   Identification and flows per slice
TB_EPOCH        0x0002     RW   0                     [15:0] time-base extension (4.1)
MAX_OFFSET      0x0003     RW   0x7FFF_FFFF           Signed discard limit (4.4)
DISCARD_WORDS   0x0004     RC   0                     Words discarded outside packets
RING_ERRORS     0x0006     RC   0                     Ring frames discarded (6.2)
MAP_LOW(f)      0x0800+2f  RW   none                  Mapping word f, bits [31:0]
MAP_HIGH(f)     0x0801+2f  RW   none                  Mapping word f, bits [63:32]
STATE_LOW(f)    0x0A00+2f  RW   none                  State word f, bits [31:0]
STATE_HIGH(f)   0x0A01+2f  RW   none                  State word f, bits [63:32]
SLICE(n, a)     0x4000+    --   --                    Slice n register a: 0x4000 +
                0x1000n+a                             0x1000 n + a, a below 0x1000
=============== ========== ==== ===================== ==================================

``DISCARD_WORDS`` and ``RING_ERRORS`` are 32 bits wide. The flow-table SRAMs
are not reset. A write of a LOW address is held in a 64-bit write register and
writes nothing. A write of a HIGH address writes the
whole word, with the held low half, into the SRAM. One holding register
serves both SRAMs. A read of either address reads the SRAM and returns that
half. Mapping bits [63:52] and state bits [63:48] read as written by the ring,
and traffic writes state bits [63:48] as 0. A write of ``MAP_HIGH(f)`` also sets the
flow's mapped bit from the word's ``valid`` field and clears its filter-valid
and previous-marker bits.

8.2 Mapping and state words
---------------------------

The fields of the 64-bit mapping word are given in the next table.

=============== ========= ============================================
Field           Bits      Meaning
=============== ========= ============================================
valid           [0]       The flow is mapped
rate            [1]       0: 90 kHz, 1: 48 kHz
slice           [3:2]     Slice that holds the flow
local           [8:4]     Local flow in that slice, below FLOWS
shift           [11:9]    Filter shift, 0 to 7
delay           [35:12]   Presentation delay in 27 MHz units
window          [51:36]   Half width of the offset window, 27 MHz units
=============== ========= ============================================

The fields of the 64-bit state word are given in the next table.

=============== ========= ============================================
Field           Bits      Meaning
=============== ========= ============================================
filter          [31:0]    Filtered offset ``F``, signed
unmapped drops  [47:32]   Packets dropped at the top, saturating
=============== ========= ============================================

8.3 Slice registers
-------------------

Each slice has the registers listed in the next table, at the word address
``a`` within the slice.

=============== ========== ==== ===================== ==================================
Name            Address    Type Reset                 Content
=============== ========== ==== ===================== ==================================
SLICE_ID        0x000      RO   0x5AB1_0000 + FLOWS   Identification
PAIR_ERRORS     0x001      RC   0                     Results paired with another flow
REGION(f)       0x100+4f   RW   equal split (5.1)     [9:0] base, [26:16] size in words
DROPS(f)        0x101+4f   RC   0                     [15:0] packets dropped in the slice
FLOW_ID(f)      0x102+4f   RW   f                     [6:0] flow number sent in tuser
RELEASED(f)     0x103+4f   RC   0                     [15:0] packets released
=============== ========== ==== ===================== ==================================

``PAIR_ERRORS`` is 32 bits wide, and the other counters 16. ``RELEASED``
counts a packet when its first word is read. A write of ``REGION(f)`` moves
the pointers of flow ``f`` to the new base. ``idle`` is 0 while the slice is in
reset.

9 Clocks, resets and clock enable
=================================

9.1 Clocks
----------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. The time base is synchronous to ``core_clk``. Ring accesses cross to
``core_clk`` by a four-phase request and acknowledge handshake through
two-flop synchronizers, with the request payload held stable while the
request is high.

9.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs. Assertion and
release of each pass through a two-flop synchronizer in its own clock domain
before they reach any flop, so every flop of a domain enters and leaves reset
on the same edge. Only ``in_tready`` sees ``core_rst_n`` directly. The minimum
reset lengths, with the clock running, are given in the next table.

============== =============================== =================================================================================
Reset          Minimum length                  Clears
============== =============================== =================================================================================
``core_rst_n`` 16 ``core_clk`` cycles          Everything in ``core_clk`` but the flow-table SRAMs and the 64-bit write register
``ring_rst_n`` 8 ``ring_clk`` cycles           Everything in ``ring_clk``
============== =============================== =================================================================================

A core reset alone discards every stored packet, descriptor and result,
returns the regions, ``FLOW_ID`` registers, ``MAX_OFFSET``, ``TB_EPOCH`` and
the ``core_clk`` counters to their reset values, clears every flow's mapped,
filter-valid and previous-marker bits and ends any egress packet in progress
(``outN_tvalid`` falls). The flow-table SRAMs and the 64-bit write register
keep their contents, and the flows must be mapped again. A packet in the top's
pipeline when the core reset asserts may or may not write its state word back.
After the release the ingress discards words until the next word with
``start``, and counts them.

A packet whose last word has no ``in_tkeep`` bit set is sent as
``ceil(length / 32)`` words, at least one.

A ring reset alone discards the frame in progress and any access that has not
yet crossed to ``core_clk``, and clears ``RING_ERRORS``. An access that had
already been taken by the core side completes there without a response. The
core's traffic is not disturbed. The ring carries no frame while
``ring_rst_n`` is low and for two ``ring_clk`` cycles after it rises.

9.3 Ring access during a core reset
-----------------------------------

A ring access to a core register that reaches the node while the core is in
reset is held, and is performed after the core reset ends. An access that a
core reset cuts off is performed again after the reset. The response follows
then. ``RING_ERRORS`` is a ring-domain register and is answered during a core
reset. After a core reset the core side takes no request for 31 ``core_clk``
cycles, so that a response which the ring side is still sampling is not
overwritten. A ring reset that removes a request while the core performs it
lets the access complete without a response.

9.4 Slice clock enable and idle
-------------------------------

Each slice has a clock gate at its clock entry, enabled by ``clock_enable``.
The top raises ``clock_enable`` at least one cycle before a word, result or
register access reaches the slice pins. It holds it high while the slice's
``idle`` is low, while anything for the slice is in flight in the top, while a
register response from the slice is due, while the core reset is asserted and
for four cycles after its release. In test mode every clock gate is open.

10 Where requests meet
======================

10.1 Packet buffer banks
------------------------

The buffer has four banks, bank ``address[1:0]``. In each cycle a bank takes
one access. Each bank has a one-word write hold. A read and a write to one bank
in one cycle: the read is done and the write waits in the hold. A held write
is done in the next cycle in which its bank has neither a read nor a new
write. A new write that meets a full hold: the held write is done, the new one
takes the hold, and a read of that bank in the same cycle waits one cycle. A
read of an address whose write is in the hold returns the held data. No word
is ever lost, and the egress rate falls only by those one-cycle waits.

10.2 Descriptor push and head refill
------------------------------------

The descriptor SRAM has one port. A push of a completed packet's descriptor
and the read of a flow's next head in one cycle: the push is done and the read
waits one cycle. A push to a flow whose ring is empty and whose head is not
valid loads the head directly. Every descriptor leaves exactly once and in
order.

10.3 Flow-table SRAMs
---------------------

Each flow-table SRAM has one port. A packet's first word reads both SRAMs. The
state word is written back through a one-entry buffer, which writes in the
next cycle without a read. A ring access waits for a cycle with no read and no
write-back. If it has waited a cycle, ``in_tready`` is low for one cycle to give
it a slot. A packet whose flow has an update still in flight (in the pipeline
or the buffer) takes the newest value, so consecutive packets of one flow are
processed as if one after the other. A mapping write affects packets whose
first word is transferred in or after the cycle in which the write is done. Packets in flight
at the write finish with the old mapping but leave the filter-valid and
previous-marker bits as the write set them. Traffic writes a state word back
at each frame start and at each unmapped drop, so a ring write of a flow's
state word while a packet of that flow is in flight can be overwritten by it,
and the order is free.

10.4 Register access and traffic
--------------------------------

Register accesses and traffic may meet at any time. A read returns the value
before or after a same-cycle update by traffic, and the order is free. A write
of a counter in the cycle of an increment clears it, and the increment is
lost. Writing ``REGION`` while its flow holds or receives packets leaves the
flow's contents undefined.
