.. ============================================================================
.. release_1_1.rst  Release 1.1 layout changes and runs
.. ============================================================================

=====================================
Release 1.1
=====================================

1 Padded egress net
===================

Closure step 6 (``closure.rst``) moved the top's port buffers onto their
pins, and the egress port budget then failed by 25.9 ps at
``u_slice2/out_tkeep[16]``. The layout of that step was built again from the
same scripts. The net from ``output1270`` to ``out2_tkeep[16]`` had a
``BUFx2`` hold buffer (``hold6796``), added by the routing stage's repair::

    50.3  453.8 v u_slice2/output698/Y (BUFx2_ASAP7_75t_R)
    47.5  501.3 v output1270/Y (BUFx2_ASAP7_75t_R)
    36.2  537.5 v hold6796/Y (BUFx2_ASAP7_75t_R)
           151.2   slack (MET)

The routing stage was run again up to its repair, and the path was read in
that session, at SS, with the constraints read behind the estimated wires.
Its hold slack was +87.2 ps, so the repair saw no violation there, against a
margin of 10 ps. The reference flop, the slice view, the corner and the
derates were not the cause. The router's hold repair also pads ends that
already meet the margin, and in that session it added 816 hold buffers for 52
failing ends, 12 of them on egress outputs. With the option that limits
padding to the ends under the margin, the same session added 58 and none on a
port. Every hold repair of the top now runs so (``repair_timing_to_margin``,
``tools/layout_hooks.tcl``). The top's three repairs added 509 hold buffers,
against 2,781 in release 1.0.

The next table gives the path in ps before and after, both by flat timing
(``make check-port-budgets``).

=============================== ======================= ========================
Figure                          Step 6 of closure       Release 1.1 flow
=============================== ======================= ========================
Hold buffer on the net          ``hold6796`` (36.2 ps)  none
Hold slack in the routing stage +87.2 (SS)              not padded
Flat hold slack, SS             +151.2                  +123.3
Flat hold slack, FF             +66.9                   +47.9
Egress use of ``out_tkeep[16]`` 675.9 (budget 650)      624.8
=============================== ======================= ========================

2 West-edge inputs
==================

With the port buffers at their pins the residual of the top's views fell from
16.8 to 11 ps, but 126 inputs stayed over the 5 ps limit. Their paths showed
that the buffers had not stayed at the pins. Timing-driven placement and the
setup repair take out a port buffer that they find slow and buffer the port
net again near the logic, so ``time_base[6]`` reached a ``BUFx2`` through a
19.7 fF pin wire with a 129 ps edge::

    19.7   90.4   24.1  846.1 ^ time_base[6] (in)
          129.0   33.1  879.2 ^ rebuffer4711/A (BUFx2_ASAP7_75t_R)

The view lumps that wire into the pin, where the constraints' driving cell
sees it whole. Every port buffer and its port net are now kept as they are
from the moment the buffers are inserted (``keep_port_buffers``,
``flow/lib/query.tcl``), at both levels, and the top's buffers are moved onto
their pins after timing-driven placement. The slice showed the same fault at
four ``in_data`` inputs, whose buffers had become inverter pairs 66 um inside.
Output buffers are moved onto their pins as well but left to repair, since
the outputs agreed with the layout without it (section 4).

The attempts are listed in the next table, with the largest residual of the
west-edge groups in ps.

======= ======================================================= =========== ==========
Attempt Change                                                  Setup SS    Hold FF
======= ======================================================= =========== ==========
--      Release 1.0                                             -16.8       7.0
1       Top port buffers moved onto their pins (closure step 6) -11.4       4.8
2       Port buffers and nets kept, hold padded under margin    0.2         -0.3
3       As 2, input buffers alone kept, as RVT (release 1.1)    1.1         -1.8
======= ======================================================= =========== ==========

Attempt 2 is the layout of the first run of section 4, and attempt 3 that of
release 1.1. The residual of every port group, before and after, is given in
``doc/integration.rst``, section 7.

3 Read-back of both levels and modes
====================================

``make check-handoff`` now reads back the views of both levels in modes
``func`` and ``shift``, with the scan, reset and test ports, and ``make
handoff`` writes shift views of both levels. Two disagreements were found
beyond the west edge.

The top's shift view was 4 to 20 ps pessimistic at the ingress inputs in both
setup and hold, while the layout timed them alike in both modes. A view
written with ``scan_en`` at 0 agreed with the functional one, and one with
``test_mode`` at 0 did not, so holding ``scan_en`` at 1 makes the model take
other checks at the scan flops' D pins. The shift view is now written with
``scan_en`` free, and the chip's shift mode holds it.

The top's reset ports are bounded by ``set_max_delay -ignore_clock_latency``.
The timing model writes their check arc at the clock pin, with the clock
latency of the registers behind them taken off the path, and the bound cannot
put it back in a wrapper, so the views gave the reset bound more slack than
the layout: 267.3 ps at ``core_rst_n`` and 109.3 ps at ``ring_rst_n`` (SS,
layouts of commit 9b6f46f). The port-to-port path from ``core_rst_n`` to
``in_tready`` agreed. The hand-off now moves each row of a reset input's
check arc by the latency credit that the layout gives with that row's clock
transition (``flow/sab_top/handoff.tcl``). A first version moved every row
by the credit at an ideal clock edge and left ``core_rst_n`` 6.7 ps off,
since the wrapper's clock pin has the driving cell's transition; per row,
the resets agree within 0.8 ps in both modes (``doc/integration.rst``,
section 7), on a build of the same layouts outside the closing checkout.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, at
both levels, and have no timed path in view or layout. The report gives the
layout's slack with the case analysis lifted.

4 First run and idle power
==========================

``make signoff`` on a clean checkout of commit 663576d, with both fixes
above, gave SIGNOFF PASS at both levels (slice setup +33.2 ps at SS and hold
+10.1 ps at FF, top +89.2 ps and +6.4 ps) and passed every check of the
project's own but one::

    FAIL: idle power 8.8% at TT, 15.6% at SS of full-load cell power, over 15%

Idle power at SS rose from 5.25 to 6.03 mW, almost all of it in leakage. The
router inserts its port buffers as ``BUFx3_ASAP7_75t_SL``, and repair used to
swap most of them to RVT or LVT. Kept as inserted, they stayed SLVT, and the
slice's SLVT cells rose from 4,479 to 6,514. Input buffers are now inserted as
``BUFx4_ASAP7_75t_R``, the constraints' driving cell, and kept. With all port
buffers RVT the egress outputs missed their budget by 10.3 ps, so output
buffers, whose views had agreed with the layout in release 1.0, are left to
repair as before. On that layout idle power is 13.7% at SS and port budgets
keep 15.1 ps. The records of the run of 663576d were not kept, and its
figures are not in ``runs/signoff.csv``.

5 Closing runs
==============

The first closing run was made on a clean checkout of commit 9b6f46f:
``make signoff SIGNOFF_JOBS=8``, which rebuilt both levels to GDS, ran the
sign-off command on the slice and then the top with ``--record``, and ran
every check of the project's own. A build of the same commit outside that
checkout gave identical DEFs for both levels, and the hand-off views were
built and read back there; the reset inputs were then found off the layout
and put right (section 3). The verdicts and figures of the run are listed in
the next table.

=========================== ==================== ====================
Item                        sab_slice            sab_top
=========================== ==================== ====================
Verdict                     SIGNOFF PASS         SIGNOFF PASS
Setup slack, SS             +18.4 ps             +40.7 ps
Hold slack, FF              +8.8 ps              +6.1 ps
Static IR drop              0.31%                1.23%
Mutants, all and control    27 of 30, 17 of 20   29 of 30, 20 of 20
Run time                    27 minutes           61 minutes
=========================== ==================== ====================

The last lines of the two runs read::

    PASS  drc          3 of 3 items passed, 1564 s
    PASS  mutants      2 of 2 items passed, 1664 s
    SIGNOFF PASS sab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2342 s
    PASS  drc          3 of 3 items passed, 3352 s
    SIGNOFF PASS sab_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks of the run gave the following results, and ``make
signoff`` ended with ``signoff: 13 passed, 0 failed`` after 96 minutes.

=================== ==========================================================
Check               Result
=================== ==========================================================
Flat timing         func and shift, setup +19.1 ps (SS), hold +24.7 ps (SS)
                    and +8.1 ps (FF), every instance
Port budgets        every group in func and shift, least margin 15.1 ps
                    (``out_tkeep``)
Insertion           374.5 ps (SS), level means within 11.8 ps (SS) and
                    9.7 ps (FF) of the mean of all flops
SLVT share          slice 6.2%, top 7.7%
Idle power          13.7% at SS, 8.7% at TT
Scan shift          8 slice chains, 9 top chains
Four-state reset    270 checks
Floorplan           slice outline, macros, pins, scan; slice row and channels
=================== ==========================================================

The reset arcs changed only the hand-off script, its test and documents,
so the release commit is b7ed5cc, and its closing run was made in the same
way on a clean checkout of it, with CI running beside it for its first
18 minutes. Both levels came out with DEFs identical to those of the run of
9b6f46f, the same final-stage figures, and the same sign-off verdicts and
figures: SIGNOFF PASS at both levels with ``--record``, whose
``runs/signoff.csv`` is unchanged. Every check of the project's own gave the
figures of the table above, and ``make signoff`` ended with ``signoff: 13
passed, 0 failed`` after 86 minutes. The last lines of the two sign-off runs
read::

    PASS  drc          3 of 3 items passed, 1158 s
    PASS  mutants      2 of 2 items passed, 1259 s
    SIGNOFF PASS sab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2331 s
    PASS  drc          3 of 3 items passed, 3212 s
    SIGNOFF PASS sab_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

6 Release runs and hand-off
===========================

In the checkout of the closing run of b7ed5cc, with nothing rebuilt, the
sign-off command was run with ``--release`` at both levels, top first, with
10 jobs. The release bars allow nothing open, and each run compares its
figures with the record in ``runs/signoff.csv``. The verdicts are listed in
the next table.

========== ============= ============ ================
Level      Verdict       Run time     Figures compared
========== ============= ============ ================
sab_top    SIGNOFF PASS  39 minutes   17 of 17
sab_slice  SIGNOFF PASS  19 minutes   16 of 16
========== ============= ============ ================

The last lines of the two runs read::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sab_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports mark the run as a release. A release run of 9b6f46f had been
started before the reset arcs were moved and was stopped unfinished; it gave
no verdict.

``make handoff`` then built the views of both levels and modes from the
signed-off databases in the same checkout, and ``make check-handoff`` read
them back::

    PASS: hand-off views agree with the layout within 5.0 ps at every port

Every port of both levels and modes agrees within 2.8 ps (``scan_out[0]`` of
the top in shift at SS), the reset inputs within 0.8 ps. ``make
test-handoff`` rejected all six wrong views. The views and the read-back
report are byte for byte those of the build outside the checkout that
section 3 quotes.

7 Not checked
=============

The TT corner was not read back. Power and drop rest on the SRAMs'
typical-only views and are estimates. The minimum port budgets of mode
``shift`` were not measured.
