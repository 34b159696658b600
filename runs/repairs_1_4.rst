.. ============================================================================
.. repairs_1_4.rst  Releases 1.4, 2.2, 2.1, 2.3 and 2.4: repairs of all three products
.. ============================================================================

=======================================================================
Releases 1.4, 2.2, 2.1, 2.3 and 2.4: repairs of all three products
=======================================================================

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

10 Guard bands after the repairs
================================

The repaired layouts read less margin than the figures stated before the
repairs: the derivative's slice setup at sign-off (+11.3 ps, release 2.0
+14.8 ps) and in flat timing (+11.7 ps), the speed grade's top setup and
hold at sign-off (+8.2 and +4.1 ps, before the repairs +14.1 and +4.5 ps)
and its flat timing (+9.0 ps setup, +4.3 ps hold at FF), and the 48-flow
design's least port budget margin (9.6 ps, release 1.3 13.7 ps). Each
product was laid out once more from the same synthesis, with the changes
below, every repair kept.

10.1 Checks
-----------

Three checks now fail under the release's guard bands (+15 ps setup at SS,
+5 ps hold at FF, 10 ps inside every port budget):

- ``make check-flat-timing`` fails where the worst setup slack at SS or the
  worst hold slack at any corner lies under its band (``FLAT_BANDS``,
  ``scripts/checks.mk``);
- ``make check-port-budgets`` fails where a group keeps less than 10 ps
  inside its budget on the maximum side (``BUDGET_GUARD``,
  ``scripts/budgets.mk``); the minimum side is held to its budget alone;
- each product's sign-off configuration bounds ``setup_slack_ns`` at 0.015
  and ``hold_slack_ns`` at 0.005 (``[[goal]]``).

``make test-flat-timing test-port-budgets`` reject a setup band and a hold
band wider than a small design's slack, a missing band, and a budget that a
group keeps by 5.2 ps, and pass that design without bands or guard.

On the release layouts, rebuilt in a clean checkout of 255ba22 with these
checks copied in, they failed as follows.

====================== ============================================================
Product                Verdict on the release layouts
====================== ============================================================
48-flow (1.4)          ``FAIL: port budgets: out_tkeep keeps 9.6 ps inside its
                       budget at u_slice3/out_tkeep[16] under the 10 ps guard band``;
                       flat timing passed (+16.6 / +7.8 ps)
64-flow (2.2)          ``FAIL: flat timing func: setup at SS keeps 11.7 ps at
                       u_slice0/u_context.write_pointer[11]...``; sign-off goals of
                       ``sab_slice_f16`` (``--only slack,goals``): setup 0.011311
                       fails its 0.015
1.1 GHz (2.3)          ``FAIL: flat timing func: setup at SS keeps 9.0 ps at
                       u_slice2/u_scheduler.picked_size[1]... hold at FF keeps 4.3
                       ps at out3_tvalid``; sign-off goals of ``sab_top_f16_g11``:
                       setup 0.008165 and hold 0.004053 fail
====================== ============================================================

10.2 Causes
-----------

Each cause was read in the paths of sign-off's timing folders (run with
``--only slack``), of flat timing (``make trace-pin``) and of the delay
calculation of single arcs.

- Derivative, slice at sign-off. Every endpoint under +16 ps (35 of them)
  is an egress data register behind ``out_tready``: the pin's input buffer,
  an RVT ``BUFx4``, took 47.1 ps of the 350 ps that the slice keeps after
  the input's 650 ps budget. The next worst path kept +24.6 ps
  (``in_flow_q[2]`` to ``u_write.open_next[4]``). Section 5.1 named the write
  side's commit as the slice's worst path at sign-off; that was flat timing's
  worst path (below), not sign-off's.
- Derivative, flat timing. ``u_slice0``'s write-pointer paths read 4.4 ps
  below the other slices'. Flat timing (the router's timer) counts the inputs
  of one gate that carry one signal as switching together where their edges
  meet: on ``u_slice0``'s path the AO32 ``_37313_`` (A2 and A3 on one net)
  took 6.7 ps more and the AO332 ``_37321_`` 5.8 ps more, and in the other
  slices that path did not take it. Sign-off's timer has no such term.
- Speed grade, top setup. The worst path runs from ``u_steer.out_data[88]``
  to ``u_port3.slice_in_data[88]`` through seven ``BUFx2`` on wires of about
  12 fF each. The router's extraction read 11.11 fF on one of those nets,
  OpenROAD's extraction (sign-off's engine, with the kit's via resistances)
  11.96 fF; on the whole layout the two differ by up to 8% in capacitance,
  either way. The path read +25.3 ps in flat timing, +20.0 ps in sign-off's
  timer on the router's SPEF, +8.4 ps in the router's timer on OpenROAD's
  SPEF and +8.2 ps at sign-off. The top's recovery, timing on the router's
  extraction alone, had moved all seven buffers and their driver to LVT or
  RVT; before the recovery the path kept +200.7 ps on OpenROAD's SPEF.
- Speed grade, top hold. ``time_base[7]`` to ``u_timestamp.time_west[7]``
  read +9.0 ps at FF on the router's extraction and +4.3 ps on OpenROAD's,
  whose capture clock comes 4.4 ps later. It is the route's and ECO's, not
  the recovery's: the start of the recovery read the same +4.3 ps.
- Speed grade, flat hold. ``out3_tvalid`` at FF counts from the register
  nearest the mean of all registers, ``u_slice1/u_context.head[311]``
  (243.5 ps), and the top's session from its own flops' mean (228.7 ps); the
  session read +19.0 ps where flat timing read +4.3 ps.
- Speed grade, flat setup. ``u_slice2``'s paths to
  ``u_scheduler.picked_size`` meet the OA332 ``_34839_``, whose inputs A1, B1
  and C1 carry three buffered copies of one signal; in ``u_slice2`` alone they
  switch together and take 12.9 ps more, 7 ps under the other slices.
- 48-flow, port budgets. The top's side of ``out_tkeep`` of ``u_slice3``
  used 640.4 ps of its 650 ps. The clock-tree step of the recovery moves the
  slice's registers about 5 ps later against the top's (section 4). At
  sign-off the slice of 35c41fd kept +120.4 ps on ``out_tkeep``, +134.9 on
  ``out_tuser``, +145.3 on ``out_tlast``, +80.6 on ``out_tvalid`` and +42.2
  on ``out_tdata`` (``--only slack``).

10.3 Changes
------------

============ =============================================================== ===========================================
Product      Change                                                          Setting
============ =============================================================== ===========================================
64-flow      The slice's recovery gives ``out_tready``'s input buffer the    ``SLICE_FAST_INPUTS``
             SLVT class of its cell before its rounds
64-flow      The slice's recovery keeps setup 21 ps (was 16) in its timing   ``SLICE_POWER_BANDS``
1.1 GHz      The top's recovery holds its bands on OpenROAD's extraction of  ``TOP_SIGNOFF_EXTRACTION``
             its start as well as on the router's (two more corners)         (``flow/recovery/extract.tcl``)
1.1 GHz      The top's ECO pads the west inputs by 6 ps and the egress       ``TOP_ECO_EDGE_HOLD``
             outputs by 16 ps of minimum port delay
1.1 GHz      The slice's recovery keeps 24 ps (was 16) and leaves the data   ``SLICE_POWER_BANDS``,
             fanin of ``u_scheduler.picked_size`` in its class (490 cells)   ``SLICE_KEEP_ENDPOINTS``
48-flow      The egress outputs give the top's side 660 ps (was 650)         ``constraints/budgets_f12.sdc``
48-flow      The slice's recovery keeps 21 ps (was 16)                       ``SLICE_POWER_BANDS``
============ =============================================================== ===========================================

Two forms were tried on the speed grade's top and not taken: the recovery
timed on OpenROAD's extraction alone left flat timing (the router's
extraction) at -43.2 ps at ``u_port3.slice_in_keep[22]``, where that
extraction reads 18.56 fF against 17.15 fF on one of six nets; and the ECO
timed on OpenROAD's extraction of the routed top added 1,859 hold buffers
and left hold at +4.6 ps on that extraction. The speed grade's slice band of
24 ps alone brought ``u_slice2`` from +9.0 to +11.8 ps; with the fanin of
``picked_size`` kept, +23.8 ps. The 48-flow design's first layout with the
new budget read flat setup +12.4 ps at ``u_slice1/u_context.stored[59]``
(the other slices +16.1 ps) with the band of 16 ps, and +18.5 ps with 21 ps.

10.4 Budget change
------------------

The 48-flow design's egress outputs (``out_tdata``, ``out_tkeep``,
``out_tlast``, ``out_tvalid``, ``out_tuser``) give the top's side 660 ps of
the period in place of 650 ps; every other budget of every product is
unchanged (``doc/budgets.rst``, section 11).

10.5 Worst flat slack of each instance
--------------------------------------

Worst flat slack in ps of the endpoints in each slice and in the top's own
logic, mode ``func``, before (the release layouts) and after (the new
layouts). Setup at SS, hold at FF.

========== =========== ========= ========== ========= ========== ========= ========== =========
Product    Check       Layouts   u_slice0   u_slice1  u_slice2   u_slice3  top        worst
========== =========== ========= ========== ========= ========== ========= ========== =========
48-flow    setup SS    1.4       +16.6      +16.6     +16.6      +16.6     +20.0      +16.6
48-flow    setup SS    new       +19.2      +18.5     +19.2      +19.2     +20.0      +18.5
48-flow    hold FF     1.4       +10.1      +10.1     +10.1      +10.1     +7.8       +7.8
48-flow    hold FF     new       +9.2       +9.2      +9.2       +9.2      +8.0       +8.0
64-flow    setup SS    2.2       +11.7      +16.1     +16.1      +16.1     +20.0      +11.7
64-flow    setup SS    new       +15.8      +19.9     +19.9      +19.9     +20.0      +15.8
64-flow    hold FF     2.2       +10.9      +10.9     +10.9      +10.9     +8.0       +8.0
64-flow    hold FF     new       +10.9      +10.9     +10.9      +10.9     +8.0       +8.0
1.1 GHz    setup SS    2.3       +16.0      +16.0     +9.0       +16.0     +18.4      +9.0
1.1 GHz    setup SS    new       +24.1      +24.1     +23.8      +24.1     +18.4      +18.4
1.1 GHz    hold FF     2.3       +8.6       +8.6      +8.6       +8.6      +4.3       +4.3
1.1 GHz    hold FF     new       +9.2       +9.2      +9.2       +9.2      +8.0       +8.0
========== =========== ========= ========== ========= ========== ========= ========== =========

The 48-flow design's flat hold at FF fell from +10.1 to +9.2 ps in the
slices and rose from +7.8 to +8.0 ps in the top; both stay over the band.

10.6 Figures of the new layouts
-------------------------------

The derivative's figures come from its closing run, ``make
signoff-slice-lp signoff-top-lp VARIANT=f16 SIGNOFF_JOBS=12`` (whole
sign-off runs with ``--record``, one at a time) with the project's checks
beside it (``check-flat-timing check-port-budgets check-insertion
check-slvt check-idle-power check-scan-slice check-scan-top check-fourstate
check-fourstate-layout test-fourstate-layout check-slice check-top
check-dropin power-breakdown``, then ``handoff check-handoff test-handoff
check-handoff-names test-handoff-names readme-picture``), on a clean
checkout of 6a6aa57. Later commits add options that the derivative leaves
off, the speed grade's and the 48-flow design's settings, and records. The
bench runs outside sign-off (``bench-fourstate`` and the like) were not run
again: the RTL, model and bench are those of release 2.2.

The speed grade's figures come from its closing run on a clean checkout of
146a350: the project's checks as above, the hand-off read-back, and the
whole sign-off runs of both levels with ``--record`` (section 10.7). The 48-flow design's come from a clean
checkout of 6a6aa57 (slice and every project check) and from the working
build at 6b0152d's settings (the top's ECO with its west padding, then
``check-flat-timing check-port-budgets check-idle-power check-insertion
check-slvt check-dropin check-scan-top check-top check-fourstate-layout``
and ``--only slack,goals`` of the top). Slacks are in ps.

============================== =============== =============== ===============
Figure                         48-flow         64-flow         1.1 GHz
============================== =============== =============== ===============
Slice sign-off (setup / hold)  +19.1 / +9.0    +21.8 / +8.8    +30.1 / +8.8
                               (slack only)    PASS            PASS
Top sign-off (setup / hold)    +21.0 / +5.3    +19.6 / +5.7    +22.2 / +5.2
                               (slack only)    PASS            PASS
Flat setup (SS)                +18.5           +15.8           +18.4
Flat hold (SS / FF)            +23.5 / +8.0    +25.9 / +8.0    +15.5 / +8.0
Port budgets, least margin     12.8            12.1            17.5
Port budgets, minimum side     9.5             6.7             9.3
Clock insertion (SS)           382.2           388.7           380.7
SLVT share (slice / top)       3.7% / 1.4%     3.9% / 4.0%     2.1% / 3.4%
Idle power (SS / TT)           10.77% / 8.04%  11.74% / 7.80%  11.53% / 8.51%
Full-load cell power (SS)      35.319 mW       40.432 mW       50.836 mW
Mutants, slice / top           not run         28/30, 29/30    26/30, 29/30
Static IR drop, top            not run         1.22%           1.35%
Hand-off read-back             not run         within 2.6 ps   within 1.1 ps
Scan, four-state, floorplan,   PASS            PASS            PASS
drop-in
============================== =============== =============== ===============

The derivative's whole runs read::

    SIGNOFF PASS sab_slice_f16: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sab_top_f16: 30 passed; not applicable: antenna, rebuilt, faults, record

with the goals of both bands passing (slice setup 0.021792 and hold
0.008805, top 0.019626 and 0.005698), mutants 28 of 30 and 18 of 20 at the
slice and 29 of 30 and 20 of 20 at the top, and static drop 0.27% and
1.22%. The hand-off views read back within 2.6 ps at every port of both
levels and modes, the resets within 0.8 ps; ``make test-handoff`` rejected
its six wrong views and the name checks passed and rejected their two.

10.7 Release runs and runs not made
-----------------------------------

In the derivative's closing checkout of 6a6aa57, with nothing rebuilt and
the locked copy beside it, ``signoff run --release`` passed at both levels
with the closing run's figures (record 16 of 16 and 17 of 17), so release
2.4 is cut::

    SIGNOFF PASS sab_slice_f16: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sab_top_f16: 31 passed; not applicable: antenna, rebuilt, faults

On the clean checkout of 146a350 the speed grade's slice then passed its
whole run with ``--record`` (``SIGNOFF PASS sab_slice_f16_g11: 29 passed``,
+30.1 / +8.8 ps, mutants 26 of 30 and 17 of 20, static drop 0.29%), and so
did its top (``SIGNOFF PASS sab_top_f16_g11: 30 passed``, +22.2 / +5.2 ps,
both goals passing, mutants 29 of 30 and 19 of 20, static drop 1.35%). Its
hand-off views read back within 1.1 ps, the resets within 0.7 ps, with the
six wrong views and both wrong names rejected.

Not made: the speed grade's release runs, so release 2.5 is not cut; the
48-flow design's
whole runs, hand-off read-back and release runs. Releases 2.3 and 1.4 stay
the released speed grade and 48-flow design. CI (``.ci/run``, ``CI_CORES=4``) passed 20 of 20
on a clean checkout of 146a350 in 100 minutes, and ``make
signoff-early-slice`` passed there again at 163c65d, after the 48-flow
design's configuration change.
