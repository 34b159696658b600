.. ============================================================================
.. eco_1_2.rst  Release 1.2 far-past discard as a functional ECO
.. ============================================================================

=====================================
Release 1.2: far-past discard ECO
=====================================

1 The change
============

Release 1.1 discards a packet only when its offset lies far in the future
(``off > MAX_OFFSET``). A packet far in the past was kept, and at a frame
start it moved the flow's filter by ``(off - F) >>> shift``, so one wrong
timestamp could tag the flow ``TAG_REPEAT`` for many frames. Release 1.2
also discards a packet with ``off < -MAX_OFFSET``, with every effect of a
far-future discard (``doc/interface.rst``, section 4.4).

The comparison sits beside the far-future one in stage 8 of the timestamp
pipeline (``sab_timestamp``), and both set ``result_discard``. The far-past
limit is taken as the sign of ``off + MAX_OFFSET`` in 33 bits, so that
neither a negative ``MAX_OFFSET`` nor ``off = -2^31`` can wrap the sum. No
register, port, slice or latency changes. The stage met timing with the new
term (section 5), so no register was added.

``rtl/`` stays at its release 1.1 content, and ``signoff run --only lock``
fails if a file under it changes. The change stands in ``eco/`` as patches:

================== =========================================================
Patch              Content
================== =========================================================
``rtl.patch``      Far-past term of ``result_discard`` in ``sab_timestamp``
``model.patch``    The same rule in the reference model
``bench.patch``    New bench test ``far_past`` (section 6)
================== =========================================================

``make eco-source`` applies them with ``patch -p1`` to a copy of ``rtl/``,
``model/`` and ``tb/`` under ``build/sab_top_eco/source``, and every step of
the ECO reads that copy. ``designs/sab_top_eco.json`` names it.

2 Review of the change
======================

Before the RTL patch was written, section 4.4 of release 1.1 and stage 8 of
the timestamp pipeline were worked through for the cases of the change: the
two limits, the saturation to ``-2^31``, zero and negative ``MAX_OFFSET``, a
discarded frame start with the filter valid, and a ``MAX_OFFSET`` write in
mid-traffic. The findings that changed the specification or the patch are
listed in the next table.

=== ======================================================== ===========================================
#   Finding                                                  Fix
=== ======================================================== ===========================================
1   ``-MAX_OFFSET`` of ``0x8000_0000`` is ``+2^31``, and     Far-past term taken in 33 bits
    ``off + MAX_OFFSET`` wraps in 32 bits for a negative     (``rtl.patch``), stated in section 4.4
    limit and for ``off = -2^31``
2   At the reset value, an offset saturated to ``-2^31``     Section 4.4 states it, with the table of
    lies below ``-MAX_OFFSET``, so it is discarded, which    kept offsets for every ``MAX_OFFSET``
    earlier releases kept
3   The moment a ``MAX_OFFSET`` write takes effect was       Section 4.4 gives the ``core_clk`` edge
    not stated against the ring's clock edges                between the request's last byte and the
                                                             response's first, and a window of 16
                                                             ``core_clk`` cycles for the packets around
                                                             it
4   A discarded packet still holds region space until        Stated in section 4.4 with a reference to
    its result arrives                                       section 5.2
5   The reset values of ``MAX_OFFSET`` and ``TB_EPOCH``      Section 9.2 gives them
    were given in the register table alone
6   Section 10.3 said a write acts "in the cycle" of the     "in or after the cycle"
    write
7   The new term lengthens stage 8, whose slack was          Slack read before and after the ECO
    +102.4 ps at SS in release 1.1                           (section 5)
=== ======================================================== ===========================================

The write timing of finding 3 was worked out from the ring node and the
register bus. A write takes effect about 33 to 34 ns after the ``ring_clk``
edge that samples the request's last byte, and a packet samples
``MAX_OFFSET`` in the seventh ``core_clk`` cycle after its first word, so a
window of 16 cycles on either side leaves ample room. The review's list of
test cases is the list of section 6.

3 How the ECO is built
======================

The ECO is a make stage after the frozen flow of release 1.1, whose scripts,
constraints and database it leaves as they are (``make eco-top``):

#. ``make synth-eco`` synthesizes the patched copy of the top with the
   release 1.1 script and constraints.
#. ``scripts/eco_cone.py`` reads that netlist and takes the fan-in cone of
   each register that ``eco/registers.txt`` lists, back to register and
   latch outputs, whose names match between the two syntheses. It writes
   the cone as Tcl data, with new names for its gates and nets.
#. ``flow/sab_top/function_eco.tcl`` reads the routed top of release 1.1,
   locks every cell, adds the cone's gates and nets, moves the register's
   pin onto the new cone, and removes every cell that then drives nothing.
   The new cells are placed near their pins and legalized with the rest
   locked, the wires of every touched net are destroyed, and the router
   routes them incrementally.
#. A repair sizes or buffers the new cells alone, on extracted wires, in up
   to three rounds while the setup margin of 20 ps or the hold margin of
   5 ps is missed. Fill, the netlist, DEF, GDS and picture follow.

4 The cone and the bounds
=========================

The bounds of the ``[[goal]]`` entries in ``signoff/sab_top_eco.toml`` were
set from the synthesized cone before the ECO ran:

* ``cells_added`` at most 184: the 167 cells of the cone, and 10% for
  buffers that the repair may add.
* ``cells_removed`` at most 41: the cells that drove only the old
  ``result_discard`` cone, counted in the routed top of release 1.1.
* ``cells_moved`` at most 0: every cell of release 1.1 is locked, and the
  repair may size only the new cells.
* ``nets_rerouted`` at most 570: the 167 cone nets, the 77 register outputs
  that gain loads and the 41 nets of the removed cells, doubled. A trial
  that reinserted the release 1.1 cone gave a sign-off count of 336
  rerouted nets for 172 nets counted in the same way, a ratio of 1.95,
  since the incremental router also reroutes nets beside the touched ones.

The same trial showed that the frozen check counts each removed cell as a
change of ``placement``, so the 41 cells stand under ``except`` with their
reason.

The cone reaches 77 register outputs: the 45 bits of ``offset_7`` and the
32 bits of ``MAX_OFFSET``.

The next table gives the ECO's figures against its bounds. The sign-off
figures come from its frozen and goals checks on the ECO's layout, and the
stage's own count from ``build/sab_top_eco/final/change.txt``.

================== ======= ============== ==============
Figure             Bound   Sign-off       ECO stage
================== ======= ============== ==============
``cells_added``    184     167            167
``cells_removed``  41      41             41
``cells_moved``    0       0              --
``cells_resized``  --      0              --
``nets_rerouted``  570     501            244
================== ======= ============== ==============

The stage counts the nets whose wires it destroyed, and the sign-off command
counts every net whose wires differ from the start, which adds the nets that
the incremental router moved beside them. Their ratio, 2.05, is close to the
1.95 of the trial. The 167 new cells are 50 inverters, 31 ``AO21``, 26
``AO32``, 15 ``OAI22`` and 45 other gates, synthesized as 146 RVT, 17 LVT and
4 SLVT cells. The repair resized 53 of them (section 5), and no start cell,
so ``cells_resized`` of the start stays 0. The 611 fill cells that made room
for the new cells are left out of every count.

5 Slack before and after
========================

The ECO stage times the top on its own extraction before the change and
after each step, at the slow corner for setup and the fast one for hold. The
next table gives the slack of the changed register's input
(``u_timestamp.result_discard$_DFFE_PP_/D``) and the top's worst paths, in
ps (``build/sab_top_eco/before``, ``final`` and ``routed_stage_N.txt``).

============================== ============ =========== =========== ===========
Point                          Release 1.1  ECO routed  Repair 1    Repair 2
============================== ============ =========== =========== ===========
Changed stage, setup SS        +102.4       -226.9      +9.6        +26.6
Changed stage, hold FF         +38.4        +80.1       +70.2       +70.2
Top, worst setup SS            +27.3        --          --          +26.8 (a)
Top, worst hold FF             +8.1         --          --          +8.0
============================== ============ =========== =========== ===========

(a) After fill, where the changed stage reads +26.8 ps and is the worst.

The cone as synthesized is a chain of 20 gates from ``offset_7`` through the
saturation test, whose ``OR2x4`` drives 31 loads, and the 33-bit carry of the
far-past sum. Placed as synthesized, mostly RVT at small drive, it missed by
226.9 ps. The first repair resized 51 of the new cells (11 up, one down, 39
to a faster threshold), and the second swapped two more. The route after
each repair gives back part of the gain, hence the second round. After fill
the changed stage reads +26.8 ps and is now the top's worst setup path by
the stage's own timing. The worst before the ECO, ``u_mod_300.residue_held``
to ``u_mod_300.total[10]`` in the same pipeline (+27.3 ps), reads +29.4 ps
after it, with wires of rerouted nets beside it. The changed stage ends
as::

    82.8  416.2 ^ u_timestamp.offset_7[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    53.4  558.0 ^ eco_cell_12/Y (OR2x4_ASAP7_75t_SL)
    ...
    13.7 1207.6 ^ eco_cell_0/Y (INVx4_ASAP7_75t_SL)
     1.0 1208.6 ^ u_timestamp.result_discard$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

The stage met timing with the term beside the far-future comparison, so no
register was added, and the clock tree and scan chains are those of release
1.1.

In the closing run the ECO stage took 27 s on 8 threads from the cone to
the routed DEF, and the GDS merge and picture 2.7 minutes more.


6 Tests of the change
=====================

The reference model (``model.patch``) judges each packet against both
limits of section 4.4 in 64-bit arithmetic, so that the negation of
``0x8000_0000`` is ``+2^31``. It follows a ``MAX_OFFSET`` write through the
window of section 4.4: a packet whose first word passes inside it, and whose
outcome differs between the old and the new value, may take either, and the
model accepts either where the specification does. The bench compares every
packet that leaves the egress with the model, as in every other run.

The new test ``far_past`` (``bench.patch``) was written from section 4.4 and
runs after ``tags`` in the same simulation (``+test=tags +then=far_past``),
after a core reset, so that the bench keeps its twelve entries. Besides the
comparison with the model, each part checks the outcome that section 4.4
gives at the egress, the ``DROPS`` count of each flow and, where it matters,
the filter read back through the register ring. Its parts are listed in the
next table.

=== =============================== ==========================================================
#   Part                            Checks
=== =============================== ==========================================================
a   Limits                          At ``MAX_OFFSET`` = 1,000, offsets -1,000 and 1,000 kept,
                                    -1,001 and 1,001 discarded, on a 90 kHz and a 48 kHz
                                    flow; at ``0x7FFF_FFFE``, ``-2^31 + 2`` kept and
                                    ``-2^31 + 1`` discarded
b   Discarded frame start           With the filter valid at 0, a marker packet, then a
                                    far-past and a far-future packet: both dropped, the filter
                                    still 0, the next packet a frame start tagged repeat that
                                    moves the filter as it would have without them; the same
                                    on a 48 kHz flow, where every packet is a frame start
c   Reset value                     ``MAX_OFFSET`` reads ``0x7FFF_FFFF`` after a core reset;
                                    ``-2^31 + 1`` kept, ``-2^31`` and an offset that saturates
                                    to it discarded, a far-future offset that saturates to
                                    ``2^31 - 1`` kept
d   Writes in mid-traffic           Packets at -6,000, -6,300 and about -9,000 stream on two
                                    flows while ``MAX_OFFSET`` goes from 100,000 to 6,000 and
                                    back; each write's window is taken from the ring's edges
                                    as section 4.4 states it. Before a window every packet
                                    keeps the old outcome, after it the new one, and inside
                                    it a packet whose outcome changes may take either. The
                                    test fails unless each write has such packets before,
                                    inside and after its window
e   Zero and negative limits        At 0 only offset 0 kept; at ``0xFFFF_FFFF`` and
                                    ``0x8000_0000`` every packet discarded, saturated ones
                                    included; at ``0x7FFF_FFFF`` again offset 0 kept
=== =============================== ==========================================================

In the closing run, the entry ``+test=tags +then=far_past`` ended::

    stream write 0: window cycles 31501 to 31597, changing packets 48 before, 18 inside, 66 after
    stream write 1: window cycles 31941 to 32037, changing packets 66 before, 18 inside, 56 after
    stream: 309 packets, 18 of the changing packets inside the windows kept
    test tags then far_past: 45003 cycles, 604 packets in, 495 kept, 109 dropped, 990 words out
    BENCH PASS

Every run of release 1.1, the sustained workload among them, passed on the
patched RTL with the patched model and bench: the sign-off command's bench
check passed 16 of 16 items, coverage 3 of 3 and gatesim 24 of 24.

The release 1.1 bench and model, unpatched, were also run on the patched RTL
(the bench check with the design's bench files pointed at ``tb/`` and
``model/``): all twelve runs passed, 16 of 16 items. No run of the release
1.1 bench sends a packet below ``-MAX_OFFSET``, and none reaches ``-2^31`` at
the reset value, so that bench could not tell the two releases apart.

The new bench and model were run the other way round too, on the RTL of
release 1.1, which keeps far-past packets. The entry ``+test=tags
+then=far_past`` failed there, at its first far-past packet, the one at
``-2^31`` under the reset value, and the other eleven entries passed::

    FAIL  bench        15 of 16 items passed, 612 s
          fail run/test=tags,then=far_past: BENCH FAIL cycle 13679: egress 0 local flow 5:
          no packet expected, saw serial 256

7 Sign-off
==========

The closing run was ``make signoff`` on a clean checkout of commit d8386e2.
It rebuilt both levels of release 1.1 from synthesis, whose routed DEFs are
identical to those of a checkout of b7ed5cc built in the same session, ran
the ECO, and ran the sign-off command with ``--record`` on ``sab_slice`` and
on ``sab_top_eco``. It ended with ``signoff: 16 passed, 0 failed`` after 72
minutes. The frozen top (``sab_top``) was built as the ECO's start and was
not signed off again. The next table gives the verdicts.

=========================== ==================== ====================
Item                        sab_slice            sab_top_eco
=========================== ==================== ====================
Verdict                     SIGNOFF PASS         SIGNOFF PASS
Setup slack, SS             +18.4 ps             +40.1 ps
Hold slack, FF              +8.8 ps              +6.1 ps
Static IR drop              0.31%                1.23%
Mutants, all and control    27 of 30, 17 of 20   29 of 30, 20 of 20
Frozen items                --                   7 of 7
Goals                       --                   7 of 7
Run time                    18 minutes           45 minutes
=========================== ==================== ====================

The top's worst setup path in sign-off is ``u_timestamp.diff_6[8]`` to
``time_7[39]`` (+40.1 ps, against +40.7 ps for the top of release 1.1),
outside the new cone, and its worst hold slack is unchanged (+6.1 ps at FF). The top's one surviving
mutant is the kind that release 1.1 left, a test enable of a slice's entry
clock gate held at 1, which changes only power. No mutant was drawn in the
changed stage. The last lines of the two runs read::

    PASS  mutants      2 of 2 items passed, 1048 s
    SIGNOFF PASS sab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 2274 s
    PASS  drc          3 of 3 items passed, 2640 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sab_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks read the ECO's top, and gave the results of the
next table.

=================== ==========================================================
Check               Result
=================== ==========================================================
Flat timing         func and shift, setup +19.1 ps (SS), hold +24.7 ps (SS)
                    and +8.0 ps (FF), every instance
Port budgets        every group in func and shift, least margin 15.1 ps
                    (``out_tkeep``)
Insertion           374.5 ps (SS), level means within 11.8 ps (SS) and
                    9.7 ps (FF) of the mean of all flops
SLVT share          slice 6.2%, top 7.7%
Idle power          13.7% at SS, 8.7% at TT
Scan shift          8 slice chains, 9 top chains
Four-state reset    270 checks on the patched RTL and 270 on the final
                    netlists; the netlist check rejects a core reset that
                    is never asserted
Floorplan           slice outline, macros, pins, scan; slice row and channels
=================== ==========================================================

8 Release runs, hand-off and CI
===============================

In the checkout of the closing run of d8386e2, with nothing rebuilt, the
sign-off command was run with ``--release`` on ``sab_top_eco`` and then on
``sab_slice``, with 10 jobs. Each compared its figures with the record that
the closing run had written to ``runs/signoff.csv``. The verdicts are listed
in the next table.

============== ============= ============ ================
Level          Verdict       Run time     Figures compared
============== ============= ============ ================
sab_top_eco    SIGNOFF PASS  39 minutes   17 of 17
sab_slice      SIGNOFF PASS  16 minutes   16 of 16
============== ============= ============ ================

The last lines of the two runs read::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sab_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the same checkout ``make handoff`` wrote the views of the ECO's top, and
``make check-handoff`` read every port of both levels back in both modes::

    PASS: hand-off views agree with the layout within 5.0 ps at every port

The largest residual stays 2.8 ps, the reset inputs within 0.8 ps, and the
top's abstract is identical to that of release 1.1 (``doc/integration.rst``,
section 8). ``make test-handoff`` rejected each of its six wrong views. A
clean checkout of f50349c, whose changes from d8386e2 are documents alone,
ran ``make ci`` with 5 cores beside the slice's release run, and passed
9 of 9 steps in 20 minutes, the ECO's lock, design and bench among them.


9 What failed or went unchecked
===============================

Nothing that was run failed, apart from the runs that were meant to fail
(the new bench on the release 1.1 RTL, and the bad-input tests of the
project's own checks). The following was not checked or is weaker than it
could be:

* Part b of ``far_past`` sends the packet after a discarded frame start only
  once the discarded one has left the top's pipeline. A next packet of the
  same flow close behind it, while the discard is still being decided, is
  met only in the random traffic of the other runs, not by a directed case.
* The mutant check draws its mutants over the whole design, and none of the
  50 fell in stage 8 of the timestamp pipeline, so no mutant tested the new
  term. The new test was seen to fail on the release 1.1 RTL, which lacks
  the term, at its first far-past packet (section 6); being stopped there,
  its later parts were not run against that RTL.
* The frozen top of release 1.1 was rebuilt as the ECO's start and not
  signed off again in the closing run.
* As in release 1.1, the views' TT corner is not read back, the minimum port
  budgets of mode ``shift`` are not measured, and power and drop rest on the
  SRAMs' typical-only views.
