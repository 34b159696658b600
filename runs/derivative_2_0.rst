.. ============================================================================
.. derivative_2_0.rst  Release 2.0, the 64-flow derivative
.. ============================================================================

==========================================
Release 2.0: the 64-flow derivative
==========================================

1 What is built
===============

Release 2.0 builds the derivative that carries the front-end chip's 64
flows: ``FLOWS`` = 16 a slice, and nothing else of the design changed
(specification, section 10). Its levels are ``sab_slice_f16`` and
``sab_top_f16``. ``rtl/``, ``tb/`` and ``model/`` stay locked, so
``make ... VARIANT=f16`` builds from a copy under ``build/f16/source`` with
the patches of release 1.2 (``eco/``) and the derivative's own
(``variants/f16/``): ``flows.patch`` sets ``FLOWS``, and ``bench.patch`` adds
six directed tests to the bench. The same Makefile, scripts and constraints
build both products. ``variants/f16/variant.mk`` holds every setting in
which the derivative differs, and ``build/f16`` holds all it builds. Release
1.3 stays as released.

The derivative's flow is that of release 1.3: synthesis, floorplan, scan
swap and stitch, clock trees, route, the last fixes as a scripted ECO stage,
the leakage recovery (``flow/recovery/``), views and GDS. The top is
synthesized from the patched copy, so no functional ECO follows its route,
and its recovery starts from its final layout.

2 Sizing and outline
====================

The first synthesis of each level is compared with the plan in the next
table.

========= ========== ============ ========= ============== ==============
Level     Plan       Synthesized  Over      Registers      Cell area
========= ========== ============ ========= ============== ==============
Slice     24,000     28,566       +19.0%    8,211          16,100.7 um2
Top       15,000     16,924       +12.8%    5,710          3,324.9 um2
========= ========== ============ ========= ============== ==============

The slice count is recorded as it is, neither padded nor cut. The 48-flow
slice had 24,964 cells at its first synthesis, so four more flows cost 3,602
cells, most of them in the flow context (four more sets of region registers,
pointers and counts) and the wider compare of the scheduler.

The slice outline follows from the synthesized netlist by the rule of the
specification. Standard cells take 4,405.2 um2 and the nine macros
11,938.1 um2, so the core at 54% is 30,265 um2. At 1.6 times as tall as wide
that is 137.5 um wide, which rounds to 102 steps of 1.35 um: 137.70 x
220.32 um (30,338 um2, within the window of 29,500 to 31,200 um2).

The top places the four slices in a row along the north edge, unrotated, at
a pitch of 147.744 um (the slice width plus 10 um, rounded up to the grid on
which slice pins meet the top's tracks), so the channels are 10.044 um. The
south strip is set by the bus to the farthest slice (467 signals need
51.2 um on a quarter of the M4 and M6 tracks), which rounds up to 51.84 um on
the row grid. The die is 580.932 x 272.160 um (158,107 um2, at most 162,500).
Slice 3 lies 10.5 um further east than in the 48-flow die. The flip-chip
bump pattern of the 48-flow top fits this die unchanged (every pad within the
die), so the configuration keeps it.

3 Floorplan
===========

The floorplan scheme is that of the 48-flow design, found by the same
scripts: the eight packet-buffer macros in two groups of four about their
spines at the north of the slice, the descriptor macro below the east group,
the south band with the port registers at the pins, the contexts, the
scheduler and the egress, and every slice pin on the south edge. The pictures
of the recovered levels are ``doc/images/sab_top_f16.png`` and
``doc/images/sab_slice_f16.png``. ``make check-slice`` and
``make check-top`` passed on them: outline ratio 1.6000, 57.2% of the core
at placement, macros flush north and facing their spines, channels of
10.044 um with no cell in them.

4 Layout runs
=============

Each stage's figures are given in the next table, from the router's own
timing at SS (hold at FF from the ECO on), for the build of commit b90e475.
The first build of the derivative (commit 65bcbda) gave the same figures up
to the recovery, whose settings section 6 derives.

========= =========== ======== ======== ======== ======== ======== ========
Level     Stage       Cells    Util.    WNS      TNS      Hold     Area
========= =========== ======== ======== ======== ======== ======== ========
Slice     placement   36,150   57.2%    -20.6    -1,187.4 +28.1    17,346
Slice     clock tree  37,219   57.7%    -0.8     -2.9     +10.2    17,492
Slice     route       37,602   57.8%    +19.1    0.0      +3.0     17,539
Slice     ECO         40,361   58.5%    +20.6    0.0      +9.4     17,759
Slice     recovery    40,361   58.5%    +15.4    0.0      +10.6    17,759
Top       placement   24,818   79.5%    -150.4   -10,722  +38.8    125,651
Top       clock tree  25,675   79.6%    +39.3    0.0      +10.7    125,822
Top       route       25,692   79.7%    +57.0    0.0      +9.7     125,949
Top       ECO         26,166   79.7%    +57.8    0.0      +8.0     125,986
Top       recovery    26,166   79.7%    +5.7     0.0      +8.0     125,986
========= =========== ======== ======== ======== ======== ======== ========

Cells count taps and fill-free physical cells as the router does. Detailed
routing ended with no violation at both levels. The top's placement slack
is read with ideal clocks and the edge budgets counted from a clock that is
not yet built; it is met once the tree is in (+39.3 ps).

4.1 Worst paths
---------------

- Slice, before the recovery: ``out_tready`` to the egress output registers
  (+20.3 ps at SS), the live ready that holds the output register, as in the
  48-flow slice. After the recovery: the same group at +15.4 ps, and
  ``in_keep_q[12]`` to ``u_context.written[144]`` at +15.7 ps.
- Top, before the recovery: the egress ready inputs to the slices
  (``out2_tready`` to ``u_slice2``, +57.0 ps).
- Top, after the recovery, against the recovered slice views: the egress
  outputs of ``u_slice0`` (``out0_tdata[170]``, +5.7 ps). Section 7 traces
  this path against flat timing.
- Hold at FF: the scan inputs of the timestamp pipeline
  (``u_timestamp.offset_7[17]/SI``, +8.0 ps), held at the 8 ps margin of the
  top's hold repair.

No path of either level needed a change of its own: the flow of release 1.3
met timing at both levels at its first run, and the work of this release
went into the recovery's settings (section 6).

5 Power
=======

Cell power by level and group at SS and TT, from ``make power-breakdown``
on the recovered layouts (build of b90e475), is given in the next table, in
mW. "Slice" is the four instances together.

=================== ======== ======== ======== ========
Level, run, group   SS       TT       Leakage  Leakage
                                      SS       TT
=================== ======== ======== ======== ========
Slice load, clock   9.867    11.081   0.681    0.099
Slice load, seq.    14.245   17.771   0.162    0.015
Slice load, comb.   5.366    6.000    0.489    0.064
Slice load, cells   29.478   34.852   1.332    0.178
Slice idle, cells   1.694    0.291    1.634    0.218
Top load, cells     11.101   13.420   0.230    0.030
Top idle, clock     1.809    1.919    0.191    0.028
Top idle, seq.      1.216    1.513    0.022    0.002
Top idle, cells     3.162    3.533    0.274    0.035
=================== ======== ======== ======== ========

Idle power is 4.856 of 40.580 mW at SS (11.97% of full-load cell power) and
3.824 of 48.272 mW at TT (7.92%). The slices' idle power is leakage almost
alone. The top's is mostly its clock tree and flops, which keep their clock
while idle (3.0 of 3.2 mW at SS). Of the slices' leakage at SS, 75% is SLVT
and 51% lies in their clock trees (0.677 mW), which keep their class in this
release (section 6).

6 Recovery
==========

6.1 Settings
------------

The recovery runs the stages of release 1.3 with four settings of the
derivative's own, in ``variants/f16/variant.mk``:

- ``TOP_KEEP_EDGE_PORTS = 1``: the top's cells on paths from its west and
  egress-ready inputs and to its outputs keep their class, beside those on
  paths through the slice pins (6,584 cells kept, against 5,071).
- ``SLICE_CLOCK_TREES = 0``: the slice's clock buffers keep their class.
- ``SLICE_POWER_BANDS = 16 8``: the slice's setup band comes down from 18 to
  16 ps, 1 ps above the 15 ps guard band, because flat timing read the
  recovered slice within 0.1 ps of the router (17.8 against 17.7 ps).
- ``SLICE_POWER_ROUNDS``: two rounds at 20 and 18 ps follow those of release
  1.3.

6.2 Attempts
------------

Each attempt below ran the recovery stages and the project's checks in a
working build of the derivative. The guard bands of release 1.3 are +15 ps
setup and +5 ps hold in flat timing and 10 ps inside every port budget, and
the idle target is 12.0% at SS and TT.

=== ================================== ======== ======= ======== ===== =====
#   Settings                           Flat     Flat    Port     Idle  Idle
                                       setup    hold FF margin   SS    TT
=== ================================== ======== ======= ======== ===== =====
0   Before the recovery                +38.3    +8.0    10.3     14.11 8.18
1   Release 1.3's settings             +4.5     +8.0    4.9      10.99 7.82
2   As 1, no slice tree step, top      +17.8    +8.0    10.3     12.02 7.93
    keeps its edge cones
3   As 2, slice band 16, rounds to 18  +15.7    +8.0    10.3     11.97 7.92
4   As 3, top band 17, rounds to 18    +15.7    +8.0    10.3     11.97 7.92
5   Tree steps at both levels, bands   +16.7    +8.1    8.4      10.70 7.72
    of release 1.3, top keeps its
    edge cones
6   As 3 with a slice band of 17 ps    +16.9    +8.0    10.3     12.00 7.92
=== ================================== ======== ======= ======== ===== =====

- Attempt 1 took the top's flat setup to +4.5 ps on ``in_tuser[39]`` to
  ``u_ingress.word_data``. Its cells had gone from SLVT to LVT and RVT
  (``remap5779``, ``rebuffer4624``, ``rebuffer4626``) on +69.3 ps of flat
  slack. The top's own session times the edge inputs from the flop nearest
  the top flops' mean clock arrival. Flat timing counts from the flop
  nearest the mean of all flops, which the slice registers set, about 50 ps
  later on this die. Where the top read 20 ps of band, flat timing read 4.5.
  The slice's tree step also moved its registers about 6 ps later against
  the top's, which took the egress port margins from 10.3 to 4.9 ps.
- Attempt 2 kept both margins and missed idle by 0.02 points.
- Attempt 3 is the release setting. It meets every band in flat timing and
  the idle target. Its swaps on the slice's egress cones lengthen the slice
  view's output arcs, so the top's own setup against the recovered views
  falls from +15.3 to +5.7 ps (section 7). Flat timing at the same ports
  keeps +41.1 ps.
- Attempt 4 lowered the top's band as well, and gained nothing: no top cell
  on a path with 17 to 20 ps of slack could change.
- Attempt 5 moved both trees, so that every register of the chip comes later
  by about the same 5 to 6 ps. Idle power fell to 10.70%, but the top's
  hold repair took back part of the top's step, its flops moved 4.7 ps
  against the slices' 5.2 ps, and the egress margins fell to 8.4 ps.
- Attempt 6 was run after the closing run, whose slice read +14.8 ps at
  sign-off. Sign-off read +16.1 ps on it (``--only slack``), but idle power
  stood at the 12.0% limit.

6.3 Result
----------

The recovery of the release build changed the cells given in the next table.

================================ ============= =============
Figure (router)                  Slice         Top
================================ ============= =============
Clock buffers moved              0             0
Cells kept for their ports       776           6,584
Setup at SS, start and end       +20.6, +15.4  +5.7, +5.7
Hold at FF, start and end        +9.4, +10.6   +8.0, +8.0
Leakage at SS, start and end     1.667, 1.484  0.545, 0.471
================================ ============= =============

Leakage in this table is the router's figure for one slice and for the top's
own cells, SRAMs included. The top's start already reads the recovered
slice's views, so its setup starts at +5.7 ps and no swap on a path below
its 20 ps band is kept.

7 Egress ports against the slice views and in flat timing
=========================================================

Release 1.3 left a finding open: the top's egress outputs kept 13.3 ps of
setup slack when the top was timed with the slice views, against 20.6 ps in
flat timing. On the derivative the gap is wider (+5.7 against +41.1 ps at
``out0_tdata[170]``). ``make trace-egress`` prints the flat path, and the
recovery's final setup report holds the top's path against the views. The
comparison is given in the next table, in ps at SS.

===================================== =============== ===============
Item                                  Slice views     Flat
===================================== =============== ===============
Arrival at ``out0_tdata[170]``        726.7           726.8
Reference flop of the port delays     ``u_port2``     ``u_slice0``
                                      register        register
Its clock arrival (capture, early)    306.3           320.0
Clock reconvergence credit            6.1             27.9
Required time                         732.4           767.9
Slack                                 +5.7            +41.1
===================================== =============== ===============

The arrivals agree within 0.1 ps, so the view's arc from the slice clock pin
to ``out_tdata[170]`` (519.4 ps) carries the slice's clock tree, register
and output path as flat timing sees them, with the same 5% derates. The
35.5 ps of difference lies in the required time and has two parts:

- The reference flop. The output delays count from the register nearest the
  mean clock arrival. Against the views that mean covers the top's flops and
  the slices' clock pins only, and the flop picked in the top's strip is
  13.7 ps earlier than the slice register that flat timing picks.
- Clock reconvergence. Flat timing's reference flop lies in ``u_slice0``,
  as does the launching register, so the pessimism removed covers their
  common clock path down through the slice's entry gate and first tree
  levels (27.9 ps). Against the views the common path ends at the top's
  clock root (6.1 ps), since the view's arc starts at the slice clock pin.

The flat figure's 27.9 ps credit exists only because the constraints take a
register of the same slice as the reference. A receiver on the chip shares
no clock path inside the block, so an integrator should read the figure
against the views. Sign-off reads the top against the views as well, and
gives +26.1 ps of worst setup, with its own port drivers and loads; the
router's +5.7 ps is the least of the three readings. ``doc/integration.rst``,
section 10, says so.

8 Closing run
=============

``make signoff-f16`` on a clean checkout of commit b90e475, with 10 threads
and 10 sign-off jobs and a CI run beside it, took 111 minutes and passed all
22 steps. It built both levels from synthesis, ran both recovery stages,
gave SIGNOFF PASS for both levels with ``--record``, passed every check of
the project's own on the recovered layouts, and ran the bench outside
sign-off: every run in the four-state simulator at 16 and 12 flows, the
compiled model at 12 flows, the far-past mutant and the copy without the
far-past RTL. Its final DEFs were byte-identical to those of the working
build that sections 4 to 6 describe.

8.1 Sign-off
------------

The sign-off figures of both levels are given in the next table.

================================ ===================== =====================
Figure                           ``sab_slice_f16``     ``sab_top_f16``
================================ ===================== =====================
Verdict                          PASS, 29 checks       PASS, 30 checks
Setup at SS                      +14.8 ps              +26.1 ps
Hold at FF                       +10.3 ps              +5.1 ps
Power (workload)                 40.128 mW             174.170 mW
Static IR drop                   0.27%                 1.22%
Cells (sign-off's count)         28,557                16,918, 131,108 in all
Cells resized, added, moved      4,603, 0, 0           2,345, 0, 0
Mutants, all and control         26 of 30, 18 of 20    26 of 30, 20 of 20
Lines and branches covered       99.6%, 99.2%          98.8%, 98.4%
Sign-off run time                45 minutes            41 minutes
================================ ===================== =====================

The slice's setup of +14.8 ps lies 0.2 ps under release 1.3's band of
+15 ps, where flat timing reads +15.7 ps and the router +15.4 ps (attempt 6
of section 6.2). The surviving mutants of the closing run are listed in the
next table with what answers each.

===== ================================================================== =======================================================
Level Survivor                                                           Answer
===== ================================================================== =======================================================
Slice ``sab_egress.sv:132`` count compare stuck                          Same survivor as in 48 flows
Slice ``sab_write_side.sv:381`` reset of ``push`` lost                   Same survivor as in 48 flows
Slice ``sab_flow_context.sv:241`` flow bit 3 inverted in the DROPS clear Survived the release run; caught from 6d7508e on
Slice ``sab_write_side.sv:357`` rewind compare stuck                     Same survivor as in 48 flows
Slice ``sab_write_side.sv:395`` and ``:260`` result count compares       Same survivors as in 48 flows
Top   ``sab_clock_gate.sv:13`` test enable of a slice's gate             Same survivor as in 48 flows
Top   ``sab_descriptor_queue.sv:87`` refill search stuck                 Survived the release run; the bench fails on it by hand
Top   ``sab_release_scheduler.sv:156`` bit 7 of the picked size          ``max_packet`` adds 160-word regions, caught
Top   ``sab_write_side.sv:150`` open marker stuck                        Survived the release run; the bench fails on it by hand
===== ================================================================== =======================================================

The refill-search and open-marker mutants fail the bench in both
simulators when applied by hand to the RTL of the named slice
(``ring_full`` and ``flows``, and ``small`` then ``past_behind``), yet
survive sign-off's draw. Why was not found.

8.2 Checks of the project's own
-------------------------------

The project's checks on the recovered layouts are given in the next table.

============================= ==================================================
Check                         Result
============================= ==================================================
Flat timing, func and shift   setup +15.7 ps (SS), hold +27.2 ps (SS), +8.0 ps
                              (FF); shift setup +2,186.5 ps
Port budgets, maximum side    every group fits in func and shift, least margin
                              10.3 ps (``out_tready``)
Clock insertion               393.4 ps (SS), 258.2 ps (FF); level means within
                              16.3 ps (SS) and 15.7 ps (FF) of the mean
SLVT share                    slice 5.2%, top 3.4%
Idle power                    11.97% at SS, 7.92% at TT
Scan shift                    8 slice chains, 9 top chains
Four-state reset              270 checks on the RTL and on the final netlists
Floorplan, channels           pass
Bench outside sign-off        12 of 12 runs at 16 and at 12 flows in the
                              four-state simulator, 12 of 12 compiled at 12
                              flows; mutant and copy without the far-past RTL
                              fail their two runs
============================= ==================================================

8.3 After the closing run
-------------------------

In the checkout of the closing run, at 2991aad and with no layout rebuilt:

- ``make check-port-budgets VARIANT=f16``, which measures the minimum side
  from commit 943333b on, failed in both modes: ``reg_rdata uses 3.3 ps
  under its minimum budget at FF at u_slice2/reg_rdata[0], idle uses 3.7 ps
  under its minimum budget at FF at u_slice2/idle`` (``doc/budgets.rst``,
  section 8). The maximum side is unchanged.
- ``make handoff-f16`` wrote the views under the derivative's names, and
  ``make check-handoff-f16`` read every port of both levels and modes back
  within 2.1 ps at SS, TT and FF, the resets within 0.6 ps.
  ``make test-handoff-f16`` rejected its six wrong views, each at TT as
  well, and ``make check-handoff-names-f16`` passed and its test rejected
  both bad names.
- ``make trace-egress VARIANT=f16`` gave the path of section 7.
- ``signoff run --release`` gave SIGNOFF PASS for ``sab_slice_f16`` (30
  checks, record 16 of 16 figures matched, 43 minutes) and ``sab_top_f16``
  (31 checks, record 17 of 17, frozen 7 of 7, 39 minutes), each with 12
  jobs and its own output folder. Their slacks, power and cells equal the
  closing run's, and the top's mutants rose to 27 of 30: the picked-size
  survivor is caught.
- The bench outside sign-off passed again at 2991aad (12 of 12 at 16 and 12
  flows in the four-state simulator, mutant and copy without the far-past
  RTL failing), and the compiled bench at 16 flows passed 12 of 12 in a
  working build. The compiled bench at 12 flows was not run again at
  2991aad.

After the release, the DROPS survivor of the slice was still standing,
because the check of 2991aad clears flows 0 and 8 alone and the drawn
comparator belongs to another flow. Commit 6d7508e clears every flow pair
(f, f+8) of every slice in ``max_packet``. Applied by hand to one flow k of
one slice (k = 0, 3, 7, 8, 11, 15 at 16 flows, 2, 5, 9 at 12 flows) the
mutant fails that entry every time, and the bench passes 12 of 12 at 16 and
12 flows in the four-state simulator and at 16 flows compiled. A sign-off
run of ``sab_slice_f16`` with ``--only bench,mutants`` on a clean checkout
of 6d7508e caught it: 27 of 30 and 18 of 20. The release runs were not made
again at 6d7508e.

8.4 Run times
-------------

=============================================== ============
Step                                            Minutes
=============================================== ============
Synthesis of both levels                        under 1
Slice layout, floorplan to GDS                  1
Top layout, floorplan to merged GDS             about 5
Recovery of both levels with views              about 5
Sign-off of the slice, of the top               45, 41
Checks of the project's own                     about 10
Compiled bench at 12 flows (build and runs)     about 15
``make signoff-f16`` in all                     111
=============================================== ============


9 What failed or went unchecked
===============================

- The minimum side of the port budgets fails at the status outputs of
  ``u_slice2`` (section 8.3). It was not fixed, and the 48-flow design's
  minimum side was not measured.
- The slice's sign-off setup is 0.2 ps under release 1.3's band (section
  8.1).
- Both levels' clock trees keep their class, and hold and repair buffers
  were neither removed nor downsized. Idle power is 0.03 points under its
  target.
- The top's egress outputs keep +5.7 ps against the recovered slice views in
  the router and +26.1 ps of worst setup at sign-off. The recovery's swaps on
  the slice's egress cones took the router's figure from +15.3 ps.
- Power and IR drop rest on the SRAMs' typical-only views and are estimates.
- The compiled bench at 16 flows runs in sign-off (``bench``, ``gatesim``,
  ``mutants``) and is not run outside it; CI runs the 64-flow bench in the
  four-state simulator only.
- The 48-flow design was not signed off again at the release commit; its
  closing run at 65bcbda and the recovery stages rerun at b90e475 gave its
  signed-off DEFs.

