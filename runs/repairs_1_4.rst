.. ============================================================================
.. repairs_1_4.rst  Releases 1.4, 2.2, 2.1 and 2.3: repairs of all three products
.. ============================================================================

=================================================================
Releases 1.4, 2.2, 2.1 and 2.3: repairs of all three products
=================================================================

1 What was repaired
===================

Three faults of the RTL and one check weaker than the specification were
repaired in all three products: the 48-flow design (release 1.4, levels
``sab_slice_f12`` and ``sab_top_f12``), the 64-flow derivative (release 2.2,
``sab_slice_f16`` and ``sab_top_f16``) and its 1.1 GHz speed grade (release
2.1, ``sab_slice_f16_g11`` and ``sab_top_f16_g11``). The RTL faults lie in
source that all three share. ``rtl/`` and ``tb/`` stay locked, so the
repairs are patches of each product's copy, applied after every other patch
(``repairs/``). The speed grade has its own RTL repair
(``repairs/rtl_g11.patch``), because its patches retime the flow table and
the write side.

The faults, their causes and the repairs are listed in the next table.

=== ================================= ================================== ==================================
#   Fault (interface section)         Cause                              Repair
=== ================================= ================================== ==================================
1   A ring access to the state SRAM   The slot request (``ring_block``)  A request in the cycle of a
    waits while one-word packets      is raised once. In the cycle in    one-word packet is held by
    keep coming, and its response     which a one-word packet opens it   ``ring_held`` and lowers ready
    comes after the traffic stops     shares that packet's blocked       one cycle later through
    (10.3, 6.1)                       cycle, so no transfer is removed   ``ring_gap`` in ``sab_ingress``
                                      and the state SRAM gets no free
                                      cycle
2   Mapping bits [63:52] and state    The read path of                   The read path returns the whole
    bits [63:48] read as 0 (8.1)      ``sab_flow_table`` masks them      word of either SRAM
3   After a packet whose last word    ``sab_write_side`` writes and      A last word without a kept byte
    has no kept byte, its flow holds  counts every word, while the read  after the first is neither
    one word less than its region     side sends and frees               written nor counted and needs no
    until its next packet leaves      ceil(length / 32)                  space; the packet's stop pointer
    (5.1, 9.2)                                                           is the word before it
4   Flat timing and the hand-off top  ``constraints/sab_top.sdc``        ``constraints/sab_flat.sdc``
    constraints derate the slices'    derates only the top's SRAMs       gives the slices' SRAMs 10%
    SRAMs by 5% instead of 10%                                           where the slices are read as
    (specification 3)                                                    netlists; flat timing reads it
                                                                         after the top's constraints, and
                                                                         the hand-off top set carries it
=== ================================= ================================== ==================================

The slot of fault 1 makes a gap in the packet starts. A cycle that ``ready``
lowers for a ring slot is no longer the blocked cycle of a one-word packet,
so the starts around it lie at least three cycles apart. The state SRAM's
reads follow the starts at a fixed distance, and its one-entry write-back
buffer drains in the first cycle without a read. With reads three cycles
apart, a cycle with no read and an empty buffer follows within six cycles,
and the waiting access takes it. The first form of the repair put the held
request into the input of ``block``. Synthesis then left the 288 west word
registers without their clock gate (139 gates for 4,044 bits against 148 for
4,332), which raised the derivative's idle power at SS to 13.1%. The held
request now has registers of its own and leaves the gate in place.

Bits [63:48] that traffic writes back stay 0, as interface 8.1 asks.

2 Tests
=======

Each fault has a test in the project's bench, chained to an existing run
with ``+then``, so the bench keeps 12 runs (``repairs/bench.patch``). The
reference model counts a packet's region words as ceil(length / 32), at
least one, and reads both tables' words whole (``repairs/model.patch``).

============ =================== ==============================================
Part         Run                 Case
============ =================== ==============================================
ring_slots   ``ring_reset``      One-word packets of unmapped flows 100 to 119
                                 with ``in_tvalid`` high in every cycle, of two
                                 mapped 48 kHz flows, and a one- and two-word
                                 mix. Under each, 12 state reads, 3 mapping
                                 reads and a state write pair start 0 to 2
                                 cycles apart in the stream. Each response must
                                 come within 64 ``ring_clk`` cycles of the
                                 request's last byte, with the model's data
table_bits   ``unwrap``          The high words of both tables written with
                                 their upper bits set and read back whole, then
                                 traffic that writes the state back, after
                                 which bits [63:48] read 0
empty_last   ``ready``           On one flow of each slice, a packet of n words
                                 (n = 2 to 5) whose last word has no kept byte,
                                 due at once, then 40, R - 60 and 20 words with
                                 nothing due (R the reset region). DROPS must
                                 read 0, and the three leave in order once due
============ =================== ==============================================

``make test-repairs-source`` runs the three parts on a copy with the
repaired model and bench and the RTL as it was, and each must fail at the
check that names its fault. On every product's copy it gave::

    caught  +test=ring_reset +then=ring_slots: BENCH FAIL cycle 36784: ring slots: STATE_HIGH(126) read at 0x0afd answered 78 ring cycles after its request, limit 64
    caught  +test=unwrap +then=table_bits: BENCH FAIL cycle 17634: MAP_HIGH(88) at 0x08b1 reads 0x000789a1, expected 0x185789a1
    caught  +test=ready +then=empty_last: BENCH FAIL cycle 28234: DROPS of flow 4 at 0x4111 reads 0x00000001, expected 0x00000000

(48-flow copy; the speed grade's ring part named ``STATE_HIGH(100)``). The
``registers`` run fails on that copy too, since it writes ``STATE_HIGH(50)``
= 0xFFFF0042 and the repaired model expects it back. With the RTL repairs
every run passes in the four-state simulator on all three copies and on the
derivative's 12-flow copy. Applied with one file of the repair left out
(with the first form of the ingress repair), only the part of that file
failed: the write side's ``empty_last``, the
flow table's ``table_bits`` and ``registers``, the ingress's ``ring_slots``.
The check that traffic clears bits [63:48] cannot fail on the old RTL, which
masks them anyway. A copy whose write-back set them, made for the purpose
and not kept, failed ``table_bits``.

3 Layout
========

Fault 3 lies in the slice, so every slice layout changes, and faults 1 and 2
lie in two units of the top. Each product was therefore built again from
synthesis of its repaired copy, with the flow and recovery settings of its
release, and not by an ECO. The 48-flow design had been built as release 1.1
with the ECO of release 1.2 and the recovery of release 1.3 on top. It now
builds like the 64-flow products from its own patched copy
(``VARIANT=f12``, make's default), with the derivative's recovery settings
but for its clock trees (section 4), and its configurations are ``sab_slice_f12`` and ``sab_top_f12`` under the
48-flow limits. The ECO stage and the configurations of releases 1.1 to 1.3
stay in the tree and run with ``VARIANT`` empty, as at commit 1d21292; no
product at this commit uses them.

Every product keeps the pins, pin order and outlines of the release it
replaces. The 48-flow design and the derivative now place every signal pin
from their releases' final layouts, as the speed grade does:
``scripts/dropin_f12.json`` was written by ``scripts/check_dropin.py
reference`` in a checkout of 1d21292 after ``make abstract-slice lp-top``,
and ``scripts/dropin_f16.json`` is release 2.0's. ``make check-dropin``
compares the final outline and every pin of both levels with them.

The layouts are deterministic. A rebuild of release 2.0 at 2991aad on this
machine gave idle power of 11.97% at SS and 7.92% at TT, the figures of its
closing run, and the derivative's slice routed to the same DEF with 4 and
with 8 threads.

4 Closure
=========

Four changes were made while the layouts were judged, each for a cause read
in the reports.

- Clock gating of the west word registers (section 1). With the first form
  of the ring slot repair, the derivative's idle power read 12.73% and then
  13.10% at SS against its 12.0% limit. The power breakdown showed the
  top's idle clock and flop power 0.47 mW above release 2.0's, and the
  synthesized netlists showed the 288 west word registers without their
  gate. The second form keeps the gate.
- Minimum port budgets. On the 48-flow design's first layouts
  ``make check-port-budgets`` failed at FF: ``out_tready`` of ``u_slice3``
  used 5.7 ps and ``reg_rdata`` of ``u_slice2`` 1.7 ps under the 0 ps
  minimum, and on the derivative's ``out_tdata`` of ``u_slice1`` used 0.7 ps
  under it, while the slice held its hold down to a floor of -24.4 ps or
  less on each. The status and egress outputs and ``out_tready`` now take a
  minimum budget of -20 ps in every product (``doc/budgets.rst``, section
  10). The speed grade keeps 0 ps on its ``out_tready``, which the top's
  register slice drives from a register: with -20 ps its slice padded that
  input and its egress margin fell from 21.9 to 10.4 ps on ``out_tvalid``.
- Hand-off read-back. On the speed grade the read-back of the top's egress
  outputs missed its 5 ps tolerance by reading 11.6 ps (TT) and 8.1 ps (FF)
  of hold off the layout. The port reference of those outputs is a register
  slice entry behind a clock gate. In the layout the pessimism credit that
  it shares with the other entries made a read pointer's path the worst at
  the port, while the view's arc stands for the earliest arrival, which an
  entry under the same gate gives (40.3 ps of hold without the credit,
  against 69.6 ps with it). The read-back now times the layout without the
  credit, and those ports read within 0.2 ps.
- Idle power of the 48-flow design. Its first closing layouts (f639575),
  built with the derivative's recovery settings, read 12.31% at SS against
  the 12.0% target. The breakdown gave 0.64 mW at SS to the leakage of the
  four slices' clock trees, which stay SLVT and idle behind the slices'
  entry gates, and 0.15 mW to the top's. Four forms of the tree step of
  release 1.3 were tried on those layouts, in a copy of that checkout with
  the settings given on make's command line, each followed by the project's
  checks, as the next table gives. The egress margin is counted from each
  slice's mean clock arrival, against the output reference of the top,
  which lies at the mean of all registers, so it follows the slice's
  registers against the top's. The 48-flow design now takes the second form
  (``variants/f12/variant.mk``), which leaves the egress margin 0.4 ps under
  the 10 ps guard band of release 1.3; the top's sign-off no longer freezes
  its tree's classes.

  ====================================== ======= ============= ============ =======
  Trees moved one class slower           Idle SS Egress margin Flat hold FF Budgets
  ====================================== ======= ============= ============ =======
  none (f639575)                         12.31%  10.3 ps       +8.0 ps      pass
  slice, buffers driving registers       11.24%  9.0 ps        +8.0 ps      pass
  both levels, buffers driving registers 10.98%  9.6 ps        +7.8 ps      pass
  slice, and the top's two lowest levels 10.73%  9.9 ps        +6.4 ps      pass
  slice, and the top's whole tree        --      --            --           fail
  ====================================== ======= ============= ============ =======

  With the top's whole tree moved, ``reg_rdata`` of ``u_slice1`` used 17.5
  ps under its minimum budget at SS and the recovery's hold at FF ended at
  +4.9 ps. The two-level form gains 0.3 ps of margin for 1.4 ps of flat
  hold, and its recovery left the top's hold at +6.4 ps, under its +8 ps
  band.
- CI. All three CI lanes read the 48-flow design's copy, and two of them
  stamped it at once, so one lane's draft stamp was moved away under the
  other. CI now makes the copy before the lanes start, and every stamp
  writes a draft of its own.

5 Closing runs
==============

Each product's closing run is ``make signoff`` with its ``VARIANT`` on a
clean checkout (``SIGNOFF_JOBS=10``, the layouts built with 5 threads, which
give the same DEFs as the default 8). The derivative's and the speed grade's
ran at f639575, their whole sign-off runs one at a time on the lock; the
speed grade's top was signed off after the others, on the same checkout and
layouts (``make signoff-top-lp VARIANT=f16g11``), and its remaining checks
and hand-off followed there. The 48-flow design's closing run is that of
35c41fd, which changes only its recovery settings and its top's frozen
items: its build folder started as a copy of its f639575 run's, so the
stages whose inputs' content changed were redone, the recovery of both
levels and all that follows, and the earlier stages were kept. Later
commits change documents and records only.

5.1 Sign-off
------------

The sign-off figures of each level are given in the next table. Slack is in
ps, setup at SS and hold at FF, and the mutant figures are caught over drawn
for all modules and for control logic.

================== ======== ====== ====== ========== ========== ======= =======
Level              Verdict  Setup  Hold   Mutants    Mutants    IR drop Cells
                                          (all)      (control)
================== ======== ====== ====== ========== ========== ======= =======
``sab_slice_f12``   PASS     +17.3  +9.7   28 of 30   17 of 20   0.28%   24,921
``sab_top_f12``     PASS     +25.1  +5.8   29 of 30   20 of 20   1.22%   17,068
``sab_slice_f16``   PASS     +11.3  +10.3  28 of 30   18 of 20   0.27%   28,902
``sab_top_f16``     PASS     +19.6  +5.7   29 of 30   20 of 20   1.22%   16,983
``sab_slice_g11``   PASS     +22.4  +8.1   26 of 30   17 of 20   0.29%   29,507
``sab_top_g11``     PASS     +8.2   +4.8   29 of 30   19 of 20   1.35%   26,052
================== ======== ====== ====== ========== ========== ======= =======

Every whole run wrote its figures with ``--record``. The derivative's slice
reads +11.3 ps of setup, under the +15 ps band (release 2.0: +14.8 ps); its
worst paths run from the ingress inputs through the write side's commit,
where the repair of fault 3 adds the empty-word select. Flat timing reads
that slice at +11.7 ps. The speed grade's top passes with setup +8.2 ps and
hold +4.8 ps, both under the bands: its worst setup path runs from the
steering unit to slice 3's port register
(``u_steer.out_data[88]`` to ``u_port3.slice_in_data[88]``), and its worst
hold path from ``time_base[7]`` to the west capture register
``u_timestamp.time_west[7]``, whose minimum input budget is 0 ps.

5.2 The project's checks
------------------------

The project's checks on the closing layouts are given in the next table.
Slack and margins are in ps.

============================== =============== =============== ===============
Check                          48-flow         64-flow         1.1 GHz
============================== =============== =============== ===============
Flat setup (SS)                +16.6           +11.7           +9.0
Flat hold (SS / FF)            +22.4 / +7.8    +25.9 / +8.0    +13.1 / +5.0
Port budgets, least margin     9.6             12.1            32.8
Port budgets, minimum side     12.1            6.7             9.3
Clock insertion (SS)           413.2           388.7           380.7
SLVT share (slice / top)       3.7% / 1.7%     4.1% / 4.0%     2.1% / 9.7%
Idle power (SS / TT)           10.98% / 8.30%  11.79% / 7.80%  12.01% / 8.54%
Drop-in (outline, every pin)   PASS            PASS            PASS
Scan, four-state, floorplan    PASS            PASS            PASS
============================== =============== =============== ===============

The 48-flow and 64-flow figures come from the closing runs' own steps. The
speed grade's flat timing, port budgets, drop-in and idle power were read
with ``make check-flat-timing check-port-budgets check-dropin
check-idle-power VARIANT=f16g11`` on its closing layouts ahead of its top's
sign-off, and its other checks and the bench runs outside sign-off
(``make check-slvt check-scan-slice check-scan-top check-fourstate
check-fourstate-layout test-fourstate-layout check-insertion check-slice
check-top bench-fourstate bench-fourstate-12 test-far-past-mutant
test-far-past-source test-latency-stage test-bench-assertion
power-breakdown bench-compiled-12``) after it, on the same layouts; every
one passed. Idle power misses the 12.0% target on the speed grade by 0.01
points (12.01% at SS); the specification's limit is 15%, and section 11.4
of the specification holds the speed grade to 12.0% where the clock allows.
The 48-flow design meets it with the clock trees of both levels in its
recovery (section 4), whose egress margin of 9.6 ps misses the 10 ps guard
band of release 1.3 by 0.4 ps, while the budget itself holds.

5.3 Flat timing with the derate
-------------------------------

With ``constraints/sab_flat.sdc`` emptied, flat timing of the 48-flow
design's layouts of f639575 read the same worst figures as with it (+16.1,
+29.9 and +8.0 ps).
Its worst setup path ends at a slice SRAM's address pin, which the macro's
cell derate does not touch, and none of the 30 worst setup paths starts at
an SRAM's read. That case was not repeated on the layouts of 35c41fd. The
flat figures of section 5.2 carry the 10% derate on all 36 slice SRAMs.

6 Hand-off
==========

``make handoff``, ``make check-handoff``, ``make test-handoff``, ``make
check-handoff-names`` and ``make test-handoff-names`` ran in each product's
closing checkout after its whole run. Every port of both levels and modes
agrees with the layout at SS, TT and FF within 2.2 ps on the 48-flow design
(35c41fd), 2.6 ps on the derivative and 1.1 ps on the speed grade (both
f639575), the reset inputs within 0.8 ps. On every product ``make
test-handoff`` rejected its six wrong views, and the name checks passed and
rejected their wrong views. The derivative's tests ran on its closing
layouts after its whole run had ended, beside its read-back once more, which
gave the same figures. The hand-off top constraints
end with ``constraints/sab_flat.sdc``.

7 Open and not run
==================

- Idle power missed the 12.0% target on the speed grade by 0.01 points
  (12.01% at SS, 8.54% at TT) at release 2.1. The tree step of section 4
  was tried on its closing layouts, in a copy of that checkout with the
  settings on make's command line, and not taken: with the slice's tree
  alone idle power read 11.20% at SS, but flat hold at FF missed by 1.4 ps
  at ``out3_tdata[95]``; with the trees of both levels it read 10.88%, with
  flat hold +2.5 ps at FF and flat setup +7.9 ps. Release 2.3 meets the
  target with the south buffers' registers in the top's recovery
  (section 9).
- Bands under target: the derivative's slice sign-off setup +11.3 ps and
  flat setup +11.7 ps; the speed grade's top sign-off setup +8.2 ps and
  hold +4.8 ps, flat setup +9.0 ps (``u_slice2``) and flat hold +5.0 ps at
  FF, against +15 and +5 ps; the 48-flow design's egress port margin 9.6 ps
  against the 10 ps guard band.
- Mutant survivors within the bars are named in the sign-off reports; none
  lies in a line that the repair patches change (read from the closing
  runs' notes against the patches' hunks).

8 Release runs
==============

In each product's closing checkout (35c41fd for the 48-flow design,
f639575 for the derivative and the speed grade), with nothing rebuilt, the
sign-off command was run with ``--release`` on every level, slice before
top, one whole run at a time, each with 12 jobs and an output folder of its
own (``build/<product>/signoff/release-<level>``), so that the recorded
runs, which the top's configurations read, stayed in place. The release
bars allow nothing open, and each run compares its figures with the record
in ``runs/signoff.csv``. The verdicts are given in the next table. Slack is
in ps, setup at SS and hold at FF, and the mutant figures are caught over
drawn for all modules and for control logic.

===================== ======== ====== ====== ======== ========= ======== ========
Level                 Verdict  Setup  Hold   Mutants  Mutants   Record   Run time
                                             (all)    (control)
===================== ======== ====== ====== ======== ========= ======== ========
``sab_slice_f12``     PASS     +17.3  +9.7   28 of 30 17 of 20  16 of 16 37 min
``sab_top_f12``       PASS     +25.1  +5.8   29 of 30 20 of 20  17 of 17 36 min
``sab_slice_f16``     PASS     +11.3  +10.3  28 of 30 18 of 20  16 of 16 44 min
``sab_top_f16``       PASS     +19.6  +5.7   29 of 30 20 of 20  17 of 17 31 min
``sab_slice_f16_g11`` PASS     +22.4  +8.1   26 of 30 17 of 20  16 of 16 30 min
``sab_top_f16_g11``   PASS     +8.2   +4.8   29 of 30 19 of 20  17 of 17 30 min
===================== ======== ====== ====== ======== ========= ======== ========

Each run's slacks and mutant figures equal those of its closing run
(section 5.1), and every report marks the run as a release. The last lines
of the runs read::

    SIGNOFF PASS sab_slice_f12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sab_top_f12: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sab_slice_f16: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sab_top_f16: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sab_slice_f16_g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sab_top_f16_g11: 31 passed; not applicable: antenna, rebuilt, faults

Releases 1.4 (35c41fd) and 2.2 (f639575) are cut. Release 2.1 (f639575) is
cut with its idle power 0.01 points over the project's 12.0% target, within
the specification's 15%, and with the bands of section 7 under target; both
stay open in ``signoff/pending``. The release runs read only the layouts
and reports of the closing runs; the bench outside sign-off, the project's
checks and the hand-off were not run again for them.

9 Release 2.3: the speed grade's port registers in its recovery
===============================================================

The speed grade's idle power read 12.01% at SS against the 12.0% target on
its closing layouts of release 2.1. Its build was made again at f639575 on
a clean checkout with 5 threads (``make lp-slice abstract-slice
abstract-slice-lp lp-top VARIANT=f16g11``, then ``make check-idle-power
check-flat-timing power-breakdown``), and gave that figure again. The
power breakdown of those layouts gave 0.65 mW of leakage at SS to the top's
cells, 0.41 mW of it to its flops and 0.39 mW to SLVT flops, nearly all of them
the 2,459 SLVT registers of the four south buffers (``u_south0`` to
``u_south3``), which the top's recovery kept in their class as ends of the
edge port cones (``TOP_KEEP_EDGE_PORTS``). The top's flops with 120 ps or
more of setup slack at SS leaked 0.35 mW. The slice port budgets kept
32.8 ps of least margin, against 10 ps of guard.

Three forms were tried on those layouts, the slice unchanged, each
followed by the checks named above and ``make check-port-budgets``, as the
next table gives. Slacks and margins are in ps.

============================================ ======= ====== ======= ======
Registers of the kept cones that may change  Idle    Flat   Flat    Budget
class                                        SS      setup  hold FF margin
============================================ ======= ====== ======= ======
none (release 2.1)                           12.01%  +9.0   +5.0    32.8
those at the slice pins only                 12.01%  +9.0   +5.0    32.8
every one                                    11.46%  +7.7   +8.0    17.5
every one but those that edge inputs reach   11.50%  +9.0   +4.3    17.5
============================================ ======= ====== ======= ======

- At the slice pins alone nothing changed: no SLVT register lies there.
- With every register free, ``u_south0.out_tvalid`` went from LVT to RVT.
  It captures ``out0_tready``, whose input delay flat timing counts from a
  slice register about 50 ps later than the top's session does, and its
  setup in flat timing fell to +7.7 ps while the router read 20 ps or more.
- The third form keeps the registers that the edge inputs reach. Flat hold
  at FF then reads +4.3 ps at ``out3_tvalid``, whose launching register
  (LVT) kept its class: the output's reference is now
  ``u_slice1/u_context.head[311]``, whose clock path shares less of the tree
  with the launching register's than the earlier reference
  ``u_slice2/in_data_q[21]`` did, so the pessimism credit of the paths
  from ``u_south3`` fell from 7.6 to 3.0 ps. The reference is the register
  nearest the mean clock arrival of all registers, and the moved registers
  load the top's tree otherwise; how far the mean moved was not measured.
- A fourth form, which also kept every register on the clock nets of those
  registers, read the same figures and was not taken.

The speed grade takes the third form (``TOP_PORT_REGISTERS`` in
``variants/f16g11/variant.mk``, ``flow/recovery/power.tcl``); the other
products keep theirs. Its recovery moved 3,707 cells from SLVT to RVT, 456
from SLVT to LVT and 1,769 from LVT to RVT, and ended at setup +20.0 ps at
SS and hold +6.5 ps at FF in the router (release 2.1: +20.0 and +6.7 ps).
The top's leakage at SS fell from 0.65 to 0.28 mW, its flops' from 0.41 to
0.04 mW.

9.1 Closing run
---------------

``make signoff VARIANT=f16g11`` on a clean checkout of f581875 (5 threads,
``SIGNOFF_JOBS=10``) built both levels from synthesis and passed all 25
steps. The slice's layout is that of release 2.1; the lock check was not
applicable in this run, since the checkout had no locked copy beside it,
and passed in the release runs (section 9.2). The figures are given in the
next table.

============================== =============== ===============
Figure                         Release 2.1     Release 2.3
============================== =============== ===============
``sab_slice_f16_g11``          PASS +22.4/+8.1 PASS +22.4/+8.1
``sab_top_f16_g11``            PASS +8.2/+4.8  PASS +8.2/+4.1
Mutants, slice / top           26/30, 29/30    26/30, 29/30
Flat setup (SS)                +9.0            +9.0
Flat hold (SS / FF)            +13.1 / +5.0    +15.5 / +4.3
Port budgets, least margin     32.8            17.5
Port budgets, minimum side     9.3             9.3
Clock insertion (SS)           380.7           380.7
SLVT share (slice / top)       2.1% / 9.7%     2.1% / 3.4%
Idle power (SS / TT)           12.01% / 8.54%  11.50% / 8.51%
Full-load cell power (SS)      52.046 mW       50.746 mW
Static IR drop, top            1.35%           1.35%
============================== =============== ===============

Sign-off slacks are setup at SS and hold at FF, in ps. The top's worst
hold path is still ``time_base[7]`` to ``u_timestamp.time_west[7]``, whose
capturing register kept its class; the input's reference is
``u_flow_table.buffer_state[37]``. The cause of its 0.7 ps was not traced
further. ``make handoff check-handoff test-handoff check-handoff-names
test-handoff-names VARIANT=f16g11`` ran on the closing layouts: every port
of both levels and modes agrees with the layout within 1.1 ps at SS, TT
and FF, the reset inputs within 0.4 ps, the six wrong views and both wrong
names were rejected. ``make readme-picture VARIANT=f16g11`` wrote the same
pictures as release 2.1's.

9.2 Release runs
----------------

In the closing checkout of f581875, with nothing rebuilt and the locked
copy beside it, the sign-off command was run with ``--release`` on both
levels, slice before top, each with 12 jobs and an output folder of its
own (``build/f16g11/signoff/release-<level>``).

===================== ======== ====== ====== ======== ========= ======== ========
Level                 Verdict  Setup  Hold   Mutants  Mutants   Record   Run time
                                             (all)    (control)
===================== ======== ====== ====== ======== ========= ======== ========
``sab_slice_f16_g11`` PASS     +22.4  +8.1   26 of 30 17 of 20  16 of 16 38 min
``sab_top_f16_g11``   PASS     +8.2   +4.1   29 of 30 19 of 20  17 of 17 37 min
===================== ======== ====== ====== ======== ========= ======== ========

Each run's slacks and mutant figures equal those of the closing run, and
the lock check passed in both. The last lines read::

    SIGNOFF PASS sab_slice_f16_g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sab_top_f16_g11: 31 passed; not applicable: antenna, rebuilt, faults

Release 2.3 is cut, with the speed grade's top under its setup and hold
bands (``signoff/pending``). The bench outside sign-off, the project's
checks and the hand-off ran in the closing run and after it on the same
layouts (section 9.1), and were not run again for the release runs.
