.. ============================================================================
.. spec.rst  Specification of the stream alignment buffer
.. ============================================================================

=========================================
Stream alignment buffer: specification
=========================================

1 Design
========

The stream alignment buffer (``sab_top``) aligns SMPTE ST 2110 video and
audio flows, received from two 100GbE ports, to the studio's PTP-derived
media clock ahead of the switching matrix. It takes one 256-bit AXI4-Stream
ingress at one word per cycle (256 Gb/s at 1.0 GHz), gives every packet a
48-bit presentation time in 27 MHz units, holds it, and releases it on one of
four egress streams when the studio time base reaches that time.

The block is built in ASAP7 for a 1.0 GHz core clock as two hardened levels.
The slice partition ``sab_slice`` is placed four times (``u_slice0`` to
``u_slice3``) and serves ``FLOWS`` flows each. The top level adds the ingress,
the flow table, the timestamp pipeline, the steering, the time-base
distribution and the register ring. ``FLOWS`` is set in ``sab_pkg`` and is 12
(8 to 24 accepted), so the block carries 48 flows. It was chosen from the first
synthesis to bring the slice nearest its planned 24,000 cells, as recorded in
the run record of that synthesis. The top's flow table has 128 entries, so it covers four
slices of up to 24 flows.

Everything seen at the ports and registers is specified in the interface
document (*Stream alignment buffer: interface*). This document gives the
implementation: pipeline, memories, clocking, floorplan, budgets, power and
scan, with the derivation of the main sizes and margins.

2 Data flow and pipeline
========================

2.1 Top
-------

Ingress words are registered at the west edge. The first word of a packet
reads the flow's mapping and state words from the two flow-table SRAMs. While
the read is under way the words wait in a second register, and are then
steered to the owning slice and registered again below that slice, from where
they enter the slice's input register. Packets of unmapped flows go nowhere.

The timestamp pipeline runs beside the words. It takes the time-base sample
of the packet's first word, extends it by ``TB_EPOCH`` and unwraps the RTP
timestamp against it as the interface document's section 4.2 states. The
residues ``(T >> 32) mod 300`` and ``(T >> 31) mod 1125`` are computed by a
pipelined adder tree from the time-base sample of the packet's first word, and
the unwrap uses that same sample as its reference, so the result is exact
whatever the time base does. The products ``300 * ts`` and ``1125 * ts`` are
sums of shifted copies. The offset filter and the frame tag follow, and the
state word is written back through a one-entry buffer. The per-packet result
(presentation time low 40 bits, tag, local flow) goes to the slice on the
``meta_`` interface, because the timestamp pipeline is longer than a short
packet.

2.2 Slice
---------

Each slice does one write and one read of its packet buffer per cycle.

1. The write side appends the packet's words to its flow's circular region.
   The bank is the word address bits [1:0], so a packet's words rotate through
   the four banks.
2. Completed packets and results are paired in arrival order. A kept packet
   pushes a 64-bit descriptor to its flow's ring in the descriptor SRAM:
   presentation time [39:0], start address (10 bits), byte length (11 bits),
   marker and tag (2 bits).
3. The flow context, in flops, holds the region registers, pointers, counts,
   and the head descriptor with its valid bit.
4. The release scheduler takes two cycles. The first compares the 40-bit time
   base with every valid head (modular difference, sign bit) and registers an
   eligible vector. The second picks one eligible flow by round robin and
   registers the pick. The pick clears the flow's head-valid bit at the same
   edge, and the flow stays out of the compare until its next head, or an empty
   ring, has been loaded. The second stage also masks the flow picked in the
   previous cycle, because the eligible vector that it reads was computed
   before that pick.
5. Picks wait in a two-entry release queue, bypassed when empty. The read
   engine issues one word address per cycle. The 4:1 bank mux feeds one
   read-data register, which feeds the egress buffer and the egress output
   register. The read engine issues only against free places in that path, so
   it never waits for ``out_tready`` to offer a word, and the places free up
   at each egress handshake.
6. The output register holds its word while ``out_tvalid`` is high and the
   live ``out_tready`` is low, so ``out_tready`` drives its hold enable through
   a buffer tree of about 300 loads.

2.3 Release latency
-------------------

The release latency from the time base at the block pin to the first egress
word at the pin is eight cycles, one under the nine allowed. The registers on
the way are listed in the next table, by the clock edge at which each is
loaded.

==== ================================================
Edge Register
==== ================================================
1    Time base at the west edge
2    Time base below each slice
3    Slice time-base input register
4    Eligible vector
5    Pick
6    SRAM address at the macro (macro clock)
7    Read data after the bank mux
8    Egress output register, at the slice pin
==== ================================================

3 Memories
==========

All SRAMs are single-port ASAP7 fakeram macros behind wrappers. The macros
used are listed in the next table.

================================== ================= ============ ========= === =====
Use                                Macro             Size (um)    Per slice Top Total
================================== ================= ============ ========= === =====
Packet buffer, 4 banks x 2 halves  fakeram_256x128   16.72 x 84.0 8         0   32
Descriptor queue                   fakeram_256x64    16.72 x 42.0 1         0   4
Mapping and state words            fakeram7_128x64   16.72 x 21.6 0         2   2
================================== ================= ============ ========= === =====

The macros' Liberty views are typical only, so every timing figure that rests
on them is an estimate and carries a 10% derate. The kit's models of the two
larger macros OR a write into the old word, and it ships only an empty model
of the small one, so the project keeps its own models (``sram/``) with the
kit's pin names. A read returns the old word one cycle after the access.

The clock-to-output of the 256x128 macro is 218 ps in its view, 240 ps with
the derate. The bank read path (macro, about 60 um of wire across the bank
group, the 4:1 mux) therefore ends in a register on the spine, and the
descriptor and flow-table SRAMs likewise feed a register directly.

4 Clocks, resets and modes
==========================

4.1 Clocks and modes
--------------------

The block has two clocks and two modes, listed in the next table.

============ ============ ================================ ======
Clock        Port         func                             shift
============ ============ ================================ ======
``core_clk`` ``core_clk`` 1.0 ns                           10 ns
``ring_clk`` ``ring_clk`` 10 ns, asynchronous to core_clk  10 ns
============ ============ ================================ ======

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode ``shift``
holds both at 1. The uncertainty is 30 ps for setup and 8 ps for hold in both
modes. The slice has ``core_clk`` only.

4.2 Resets
----------

Both resets are asynchronous at the pins and pass through a two-flop
synchronizer in their own domain, assertion as well as release. A reset that
reached the data inputs of synchronous-reset flops directly could reset the
payload of a ring request and miss the request flop in the same edge, and the
core would then see a request for address 0. All flops other than the
synchronizers therefore have a synchronous reset, which the ASAP7 scan flops,
having no reset pin, need anyway. Only ``in_tready`` is gated by the raw
``core_rst_n``, so that no word is accepted in the cycle the reset arrives.

The top passes the synchronized core reset to each slice through a register
below the slice, and the slice registers it again at its boundary. The slice
entry clock gates are held open during the reset and for four cycles after it.
The core reset therefore reaches every slice flop within four cycles of the
pin: two synchronizer stages and the two boundary registers. The minimum
length of 16 cycles leaves twelve cycles for the reset to act. The ring reset
clears the ring node within two ``ring_clk`` cycles, and its minimum of eight
cycles also covers the core side seeing the request fall, which takes three
``core_clk`` cycles.

4.3 Register ring crossing
--------------------------

Ring requests cross to ``core_clk`` by a four-phase request and acknowledge
handshake through two-flop synchronizers, with the address, data and write
bit held stable in ring-domain flops while the request is high. The read data
returns in core-domain flops held stable while the acknowledge is high. The
crossing is qualified by the synchronized request or acknowledge. The time
base is synchronous to ``core_clk`` and needs no crossing.

4.4 Clock gating and idle
-------------------------

Each slice has an integrated clock gate at its clock entry. The top raises the
slice's ``clock_enable`` before a packet, result or register access reaches
the slice, and drops it only when the slice reports ``idle``, nothing is in
flight toward it, no register response is due and the core reset is not
active or just released. Wide data registers have clock gates of their own.
``test_mode`` opens every gate.

The entry gate is clocked about 250 ps before the slice registers, because it
sits at the root of the slice tree. Its enable therefore has about 250 ps less
time than a register input, and is timed against the gate's own clock pin.

5 Floorplan
===========

5.1 Slice
---------

The slice outline is a rectangle 1.6 times as tall as wide, at 54% starting
utilization of cells and macros over the core. The floorplan derives it from
the synthesized netlist: 3,875 um2 of cells and 11,938 um2 of macros need
29,284 um2 at 54%. Rounded to the 1.35 um width step that keeps both sides
on the row and site grid, that gives 135.0 x 216.0 um at 54.2%. The two macro tiers stand
0.96 um apart, because abutted tiers break M4 spacing, so the buffer band is
168.96 um deep. The
eight packet-buffer macros sit in the north 168 um as two groups of four. The
low halves of banks 0 to 3 are in the west group and the high halves in the
east group, because the 4:1 mux joins the same half of every bank. In each
group two tiers of two macros face a vertical spine, the west macro mirrored
(MY) and the east one unrotated (R0), so that the pins of both face the spine.
The spine holds that half's write holds, bank mux and read-data register, so
no macro pin is more than about 90 um from its register. The south band of
about 45 um holds the input and output registers at the pins, the flow
contexts, the scheduler, the descriptor macro and the egress. All slice pins
are on the south edge, facing the top strip.

5.2 Top
-------

The four slices sit in a row along the north edge, slice 0 at the west, all in
one orientation, with plain channels of 10 um between them (12 um allowed).
Top logic and its two SRAMs fill a strip of about 50 um along the south. The
ingress logic, the flow table and the timestamp pipeline sit under slice 0 by
the west pins. Under each slice sit its steering, time-base, reset and
register-bus registers and its clock-enable register, so the four slices see
identical short wires. The ring node sits at the east end, by the ring pins.
The strip height comes from the horizontal bus to slice 3: its 467 signals,
given a quarter of the M4 and M6 tracks, need 51.2 um, more than the 380 west
pins (20.8 um) or the strip's cells (19.7 um). The floorplan rounds it to
51.84 um on the row grid. With 10.152 um channels the die is 570.456 x
267.840 um. Routing is blocked on M2 to M4 and M6 over the slices, so every
slice pin is reached on M5 from the strip.

5.3 Routing layers
------------------

Signals use M1 to M6 in the slice and M1 to M7 at the top. M8 and M9 carry
power only.

6 Timing budgets
================

6.1 Edge budgets
----------------

The top's edge budgets are listed in the next table. Every input is driven by
a BUFx4 of the neighbouring block and every output drives one input pin of it
with a short stub, taken as 4 fF.

================================ ======= ============= ===========================================
Ports                            Dir     Delay outside Reason
================================ ======= ============= ===========================================
``in_t*``, ``time_base``         in      450 ps        Registers of the parser and PTP unit nearby
``in_tready``                    out     450 ps        The parser samples it with the same margin
``outN_t*`` (not ``tready``)     out     550 ps        Repeated wire to the distant switching matrix
``outN_tready``                  in      550 ps        The same distance in the other direction
``ring_*``                       in/out  3.5 ns        Neighbouring ring node at 100 MHz
``core_rst_n``, ``ring_rst_n``   in      --            Asynchronous, bounded to one core period
``scan_in``, ``scan_en``,        in      35% of period Test controller at the die edge
``test_mode``
``scan_out``                     out     25% of period Launched by a lockup latch on the falling edge
================================ ======= ============= ===========================================

The ``outN_tready`` budget follows the egress outputs, since the ready comes
back over the same distance. The slice ports are driven by a BUFx4 of the top
and load one register input of the top, taken as 3 fF.

6.2 Slice port budgets
----------------------

The slice port budgets are one set for all four instances, counted from the
mean clock arrival at the slice registers, and are listed in the next table.

=================================================================== ====== =========
Slice ports                                                         Dir    Outside
=================================================================== ====== =========
``in_*``                                                            in     450 ps
``meta_*``, ``time_base``, ``reg_valid``, ``reg_write``             in     350 ps
``reg_addr``, ``reg_wdata``, ``core_rst_n``                         in     350 ps
``clock_enable`` (at the entry gate)                                in     350 ps
``out_tready``                                                      in     650 ps
``out_t*`` other than ``out_tready``                                out    650 ps
``idle``, ``reg_ready``, ``reg_rdata``                              out    480 ps
=================================================================== ====== =========

The egress budget is the 550 ps output delay plus about 100 ps for the top's
wire and port buffer. The inputs from the top strip first got 350 ps: a
register below the slice launches at the mean arrival, and about 50 um of wire
and a buffer fit within it. Flat timing showed the ingress words to the far
slices and the status outputs using more, and they were rebudgeted once to
the values above. The first set, the measurement and the change are kept in
the budget record (*Stream alignment buffer: slice port budgets*).

In mode ``shift`` these budgets stand as they are, and the scan ports follow
the 10 ns period. ``scan_in`` gets 60% of the period, because every chain
segment ends on a lockup latch that launches on the falling edge, and
``scan_out`` gets 27%, the top's 25% plus its port buffer. In ``func`` the
scan ports carry nothing and keep 35% and 25%.

6.3 Clock insertion
-------------------

Clock insertion must not exceed 595 ps at any flop, counted at SS with the 5%
late derate and the clock port's driving cell. With the derate and the spread
of the latest flop, that leaves about 540 ps of nominal insertion. The top
tree reaches each slice clock pin at about 280 ps, and the slice reaches its
latest flop within 260 ps of its pin, entry gate included. The top's own
flops are balanced to the slice registers at about 540 ps, not to the slice
pins. Otherwise the egress paths, which launch from slice flops, would fail
the 550 ps output delay counted from the top's own mean arrival, and every
top-to-slice input would need hold padding.

7 Power
=======

7.1 Macros and grid
-------------------

The macros dissipate 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per
128x64 at full load (estimates). That is 34.5 mW per slice and 141 mW in all.
The slice grid uses the M1 and M2 rails and M5 and M6 straps, with M5 straps
over the macros joined to their M4 rails. Its M6 straps are its supply pins.
The top adds M8 and M9 straps over the whole die, 2 um wide at a 10.8 um
pitch, joined to the slice pins by via stacks through M7. The 3% static drop
is shared as 1.2% in the slice and 1.8% at the top, since the drops of the two
levels add.

The top's drop analysis is fed at a bump array on M9 of 16 um square pads,
each rail on a 43.2 um grid, 78 pads per rail. The pad centres are listed in
the next table, for i from 0 to 12 and j from 0 to 5.

====== ===================== =====================
Rail   x (um)                y (um)
====== ===================== =====================
VDD    14.4 + 43.2 i         32.4 + 43.2 j
VSS    32.4 + 43.2 i         10.8 + 43.2 j
====== ===================== =====================

The VSS rows are offset so that one runs through the top strip. Each pad
stands between two M9 straps of its rail.

7.2 Idle power
--------------

Cell power with all flows empty and clocks running must be at most 15% of
full load. The slice entry gates stop every slice register and the slice
clock trees while a slice is idle, so the idle power is that of the top's own
flops and tree, which are about a tenth of the cells.

8 Scan
======

Full scan uses the flops' scan versions, swapped after the floorplan and
stitched by location after global placement. Each slice has eight chains of
about 600 flops, with a lockup latch at each chain's scan output. Top chain k
(k = 0 to 7) runs through the top's own core-clock segment k and then chain k
of slices 0 to 3. Chain 8 holds the ring-clock flops. ``test_mode`` opens
every clock gate and bypasses the reset synchronizers. No chain ends on a
synchronizer's first stage.

9 Sign-off
==========

Each level is signed off by the sign-off command with its limits and
configuration in ``signoff/``. The levels are ``sab_slice`` and ``sab_top``,
the modes ``func`` and ``shift``, and the clocks ``core_clk`` and
``ring_clk``. The targets that the command does not measure are checked by the
project's own scripts in ``scripts/``: flat timing across both levels, clock
insertion at every flop, SLVT share, idle power, channel width, outline and
utilization, the scan shift simulation and the four-state reset check.

10 The 64-flow derivative
=========================

The front-end chip aligns 64 flows, so a derivative of the block sets
``FLOWS`` to 16 and changes nothing else: four slices, the 38 macros, the
units and pipeline, the ports, clocks, modes, edge budgets, floorplan and scan
schemes, and the function of release 1.2 with its far-past discard. Its levels
are ``sab_slice_f16`` and ``sab_top_f16``. ``sab_pkg`` is locked, so the
derivative is built from a copy of the RTL, model and testbench with the
release 1.2 patches (``eco/``) and ``variants/f16/flows.patch``, which sets
``FLOWS``; ``make ... VARIANT=f16`` builds it in ``build/f16``. The 48-flow
design stays as released and builds from the same sources and scripts.

The figures that ``FLOWS`` sets are given in the next table.

================================= ===================== =====================
Item                              48 flows              64 flows
================================= ===================== =====================
Flows per slice, in all           12, 48                16, 64
Region per flow (equal split)     84 words, 2,688 bytes 64 words, 2,048 bytes
Descriptor ring per flow          21 entries            16 entries
``ID`` (top)                      0x5AB0_000C           0x5AB0_0010
``SLICE_ID``                      0x5AB1_000C           0x5AB1_0010
Slice cells at first synthesis    24,964                28,566
Top cells at first synthesis      16,976                16,924
Slice outline                     135.00 x 216.00 um    137.70 x 220.32 um
Top die                           570.456 x 267.840 um  580.932 x 272.160 um
Scan chain length, slice          922 to 923 flops      1,026 to 1,027 flops
================================= ===================== =====================

A 64-word region holds exactly one packet of the largest size (2,047 bytes
in 64 words), so a flow whose region already holds a packet drops the next
large one and counts it in ``DROPS``. The slice's ports do not depend on
``FLOWS`` (``meta_flow`` is five bits wide), so the slice port budgets stand
as they are. Each flow's word in the flow table names its slice and local
flow, so flow IDs 0 to 63 reach local flows 0 to 15 of each slice by
configuration. The scheduler compares 16 heads; its pick tree keeps its depth
and the compare-and-pick keeps its two cycles.

The plan counted 24,000 cells for a 16-flow slice, and the first synthesis
gave 28,566 (19% more). The count is recorded as it is, and neither padded
nor cut. The slice outline follows from the same rule as in section 5.1 (54%
of cells and macros, 1.6 times as tall as wide, width on its 1.35 um step).
The top places the four slices 10.044 um apart, which puts slice 3 about
10 um further east than in the 48-flow die, and the south strip stays
51.84 um deep.

The derivative's hand-off carries its own cell and file names
(``sab_top_f16``, ``sab_slice_f16``), so that its views cannot be mixed with
the 48-flow views. Its layout, sign-off and the attempts behind its settings
are recorded in ``runs/derivative_2_0.rst``.


11 The 1.1 GHz speed grade
==========================

The speed grade is the 64-flow derivative with its core clock at 1.1 GHz
(0.909 ns), built to drop into the chip in place of release 2.0. Its levels
are ``sab_slice_f16_g11`` and ``sab_top_f16_g11``. The four slices, the 38
macros, the 64 flows, the pins, pin order, outlines and bump pattern are those
of the derivative, and every other figure of this specification keeps its
absolute value: uncertainty, corners and derates, the edge budgets of section
6.1, ring and scan shift at 100 MHz, insertion, threshold share, idle power,
static drop, layers, a release latency of at most nine cycles and one ingress
word per cycle. The macro powers at full load scale with the clock (section
7.1), to 4.4, 2.75 and 1.65 mW. ``make ... VARIANT=f16g11`` builds it in
``build/f16g11`` from the derivative's copy of the sources and its own patches
(``variants/f16g11/``), with the period and the changed slice port budgets in
``constraints/speed_g11.sdc``.

The figures that the period moves are given in the next table.

=============================================== ================== ===================
Item                                            64 flows, 1.0 GHz  64 flows, 1.1 GHz
=============================================== ================== ===================
``core_clk`` in ``func`` / ``shift``            1.0 ns / 10 ns     0.909 ns / 10 ns
Register to register at SS, after uncertainty   970 ps             879 ps
South edge, reference edge to pin               420 ps             329 ps
``outN_tready``, pin to its registers           420 ps             329 ps
West edge, pin to first register                520 ps             429 ps
Release latency                                 8 cycles (8.0 ns)  9 cycles (8.2 ns)
Macro power at full load (three sizes)          4.0, 2.5, 1.5 mW   4.4, 2.75, 1.65 mW
=============================================== ================== ===================

11.1 South edge
---------------

At 1.1 GHz no slice register can drive a south pin within 329 ps, because an
egress word crosses about 52 um of the strip. The top therefore adds a
register slice per egress stream under its slice (``sab_south_buffer``). It is
a two-entry buffer. An entry is written only when a word arrives from the
slice, and the slice's ``out_tready`` is a registered flag that is high while
an entry is free. The pin's ``outN_t*`` come from a 2:1 mux of the entries,
selected by a registered read pointer kept as 16 copies that each select 19
bits. The live ``outN_tready`` moves only these copies, the full bits, the
valid flag and the free flag, about 20 registers, and never the 300 data bits.
``outN_tvalid`` is high while an entry is full, whatever the ready, and a word
leaves at an edge where valid and ready are both high. Throughput stays one
word per cycle with ready held high.

The entries are clock-gated by a registered busy flag, which is set from the
slice port's clock enable and the slice's valid. The slice can raise its valid
only at an edge where its own clock ran, so the flag is high at every edge
that writes an entry. An assertion of the RTL checks this in every
simulation. The pointer copies, the flags and the valid register are not
gated. The register slices join the top's scan segments.

The register slice adds edge 9 to the table of section 2.3, at the south pin,
and the release latency becomes nine cycles, the limit. No other stage may be
added between the time base at the pin and the egress pin. The live ready path
into the slice's 300-load hold tree, the worst slice path of the derivative,
now starts at the top's free flag under the slice.

11.2 West edge
--------------

The 288 ingress word registers (``word_data``, ``word_keep``) load on
``in_tvalid`` alone, which gates their clock when no word comes. The framing
stays in ``word_valid`` and ``word_first``, and the steering stage reads the
word registers only when ``word_valid`` is high. ``in_tready`` keeps its reset
gating and its one-cycle drop after a one-word packet. The ingress is not on
the release path, so the latency does not change.

11.3 Register to register
-------------------------

The longest paths were found at a trial placement of the derivative's
netlists at 0.909 ns, grouped by unit, and shortened inside their units
without a new stage on the release path: the flow context, the write side, the
read engine, the scheduler's compare and the register block of the slice, and
the register bus and flow table of the top. The compare and pick stays two
cycles. The changes and their paths are recorded in ``runs/speed_2_1.rst``.

11.4 Outline and power
----------------------

The slice outline follows from the rule of section 5.1. Between 4,285 and
4,605 um2 of cells the rule gives 102 width steps, release 2.0's 137.70 x
220.32 um. Above 4,605 um2 it gives 103 steps, which would move every slice
pin and the die, so the speed grade keeps its synthesized slice cell area in
that band. ``make check-dropin`` compares the outline and every pin of both
levels with release 2.0's.

Dynamic power rises by about a tenth with the clock. Retiming, the floorplan
and LVT cells come before SLVT cells, and the leakage recovery of release 1.3
runs again with its guard bands (+15 ps setup, +5 ps hold, 10 ps inside every
port budget). Idle power is held at 12.0% of full load at SS and TT where the
clock allows, and never above 15%.

The slice port budgets of the speed grade are derived in the budget record
(*Stream alignment buffer: slice port budgets*, section 9). The views of the
speed grade carry their own cell and file names (``sab_top_f16_g11``,
``sab_slice_f16_g11``).
