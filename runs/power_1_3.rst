.. ============================================================================
.. power_1_3.rst  Release 1.3 leakage and idle power recovery
.. ============================================================================

=============================================
Release 1.3: leakage and idle power recovery
=============================================

1 What stays fixed
==================

Release 1.2 (commit d8386e2) is signed off. Release 1.3 recovers power on
its signed-off layouts: the slice after its route, and the top after the
ECO of release 1.2. Function, registers, ports, pins, outlines and cell
places stay as signed off. Cells change only to a slower threshold class
of the same footprint, where their slack allows, so no wire and no fill
changes either.

``rtl/``, ``tb/`` and ``model/`` are locked at their release 1.2 content
(``signoff run --only lock``), and ``eco/`` and the ECO stage of release 1.2
are unchanged. Releases 1.0 to 1.2 stay buildable from their commits.

2 Breakdown before the recovery
===============================

``make power-breakdown`` (``scripts/power_breakdown.tcl``) reads the flat
design as ``check-idle-power`` does, with that check's full-load and idle
activity, at SS, TT and FF. It was run on the layouts of release 1.2 (a
build of d8386e2 with the breakdown script added), before any recovery run.
"slice" below is the four slice instances together, "top" the top's own
cells; power is in mW.

Cell power by group at SS (macros apart)::

    level  run   group          internal switching   leakage     total
    slice  load  clock             3.532     4.738     0.628     8.897
    slice  load  sequential       11.307     0.571     0.145    12.022
    slice  load  combinational     1.547     3.297     0.761     5.606
    slice  load  cells            16.386     8.606     1.533    26.525
    slice  idle  cells             0.035     0.016     1.837     1.888
    top    load  clock             1.265     1.263     0.122     2.650
    top    load  sequential        3.307     0.242     0.022     3.571
    top    load  combinational     1.234     3.464     0.185     4.884
    top    load  cells             5.805     4.970     0.329    11.104
    top    idle  clock             0.825     0.782     0.144     1.751
    top    idle  sequential        1.187     0.006     0.024     1.216
    top    idle  cells             2.025     0.841     0.396     3.262

At SS the idle figure is 5.150 of 37.630 mW (13.7%). The slices' idle power
is almost all leakage (1.837 of 1.888 mW). The top's is mostly its clock
tree and flops, which keep their clock while idle (2.6 of 3.3 mW), and no
change of cell class touches that part.

Leakage at SS by threshold class and role::

    level  class/role      cells   leakage  share     SLVT      LVT      RVT
    slice  SLVT            18160     1.197  78.1%
    slice  LVT             16824     0.119   7.8%
    slice  RVT            257292     0.217  14.1%
    slice  clock_tree       2364     0.628  40.9%    0.624    0.000    0.003
    slice  flop            29548     0.145   9.4%    0.009    0.031    0.105
    slice  port_buffer      3104     0.037   2.4%    0.029    0.003    0.005
    slice  hold_buffer     12580     0.019   1.2%    0.000    0.000    0.019
    slice  repair_buffer    8960     0.265  17.3%    0.238    0.014    0.012
    slice  logic           68008     0.441  28.8%    0.297    0.071    0.073
    top    SLVT             2005     0.253  76.9%
    top    LVT              2542     0.033   9.9%
    top    RVT             21454     0.043  13.2%
    top    clock_tree        753     0.122  37.0%    0.121    0.000    0.001
    top    flop             5719     0.022   6.7%    0.001    0.001    0.020
    top    port_buffer      1626     0.023   7.0%    0.015    0.007    0.001
    top    hold_buffer       509     0.001   0.2%    0.000    0.000    0.001
    top    repair_buffer    3637     0.095  28.8%    0.072    0.013    0.010
    top    logic           11131     0.067  20.3%    0.044    0.012    0.011

(Counts include fill, taps and decaps, which have no leakage in the kit's
Liberty.) Leakage at SS against setup slack at SS::

    level  class     <15 ps  15-30 ps  30-60 ps  60-120 ps  >=120 ps  untimed
    slice  SLVT       0.009     0.016     0.131      0.298     0.668    0.076
    slice  LVT        0.000     0.001     0.030      0.040     0.041    0.006
    top    SLVT       0.003     0.004     0.009      0.041     0.195    0.001
    top    LVT        0.000     0.000     0.001      0.005     0.027    0.000

Of the SLVT leakage with 30 ps or more, the clock trees hold 0.61 mW in the
slices and 0.12 mW at the top (``BUFx16f_ASAP7_75t_SL`` alone: 0.463 mW in
the slices). The rest, about 0.56 mW in the slices and 0.13 mW at the top,
sits in logic and repair buffers. The ten masters that leak most, the
tables at TT and against hold slack at FF are in
``build/checks/power/breakdown.txt`` of a run of ``make power-breakdown``.

3 Plan
======

The idle share at SS is (L_idle + D_idle) / (L_load + D_load). Leakage in
idle runs about 1.2 times that under load (state), so every mW of load
leakage removed takes about 1.2 mW from the idle figure and 1 mW from the
full-load one. Reaching 12.0% from 13.7% needs about 0.59 mW less leakage
at SS.

============ ======================================= =================================== ==================
Step         Cells it may touch                      Figure it should move               Expected
============ ======================================= =================================== ==================
1 Data path  SLVT and LVT cells other than the clock SLVT and LVT leakage of logic,       -0.35 to -0.45 mW
  classes    trees, one class slower a round, where  repair and hold buffers and flops    at SS
             their setup slack at SS is at least the
             round's threshold; undone on every
             path that then misses its band
2 Clock      clock tree buffers one class slower in  clock tree leakage (0.75 mW SLVT);  -0.4 to -0.6 mW at
  trees      place, clock gates kept; insertion,     insertion and balance               SS; latency a few
             balance and the slices' register                                            ps up
             latency kept as the top needs them
============ ======================================= =================================== ==================

Cells that keep their class in step 1: in the slice, every cell on a port
net (the port buffers and the first cells inside), because their edges at
the pin count in the port budgets outside the slice; at the top, every cell
of a timing path through a slice pin, which spends the slice's port budget
on the top's side. Hold and repair buffers are not removed and nothing is
downsized: either would move or re-route cells, and the breakdown shows
only 0.02 mW in hold buffers.

Guard bands of the release: setup at least +15 ps at SS and hold at least
+5 ps at FF at each level, across the hierarchy and at sign-off; every port
group at least 10 ps inside its budget in ``func`` and ``shift``. The
router's timing on these layouts reads setup 4 ps below sign-off's at the
slice and 13 ps below at the top, and hold 1.6 to 1.9 ps above, so the
stages keep setup at +18 ps (slice) and +20 ps (top) and hold at +8 ps, at
the slow and the fast corner alike. A path that was under a band before a
round may not lose more than 0.2 ps in it.

Goals in the new configurations, written before the closing recovery run
(``signoff/sab_slice_lp.toml``, ``signoff/sab_top_lp.toml``): ``cells_added``
at most 0 and ``cells_moved`` at most 0 at each level, and ``power_mw`` at
most the release 1.2 figures of ``runs/signoff.csv``, 45.644 mW for the
slice and 197.807 mW for the top.

4 Attempts
==========

Working runs on the release 1.2 layouts (those of the closing run of
d8386e2), each stage in two to three minutes, with the project's flat
timing, port budget and insertion checks on the result where noted. Slack
is the router's, setup at SS and hold at FF; leakage is at SS, a slice's for
the slice and the top's own cells for the top, macros included (1.160 and
0.258 mW).

======= ======================================================= =============================================
Attempt What ran                                                Result
======= ======================================================= =============================================
1       Step 1 alone at both levels, every swapped cell on a    Slice 1.526 to 1.454 mW, top 0.549 to 0.470
        failing path undone at once                             mW: 0.365 mW less over all cells, about 12.6%
                                                                idle at SS. Slack unchanged: slice +14.4 /
                                                                +11.0 ps, top +20.4 / +8.0 ps
2       Step 2 on every tree buffer at both levels but the      Slice latency +29.5 ps, leakage 1.317 mW.
        last ones before SRAMs, then step 1                     Top flops +54 ps against +16 ps at the slice
                                                                pins: top hold +4.2 ps, and +5.1 ps after 77
                                                                capturing flops got their buffer back and 35
                                                                launching ones a slower one: under the band
3       Step 2 with the whole way to the slices' and SRAMs'     Slice setup +3.4 ps: its flops' clock moved 16
        clock pins kept                                         ps later against the SRAMs', whose write paths
                                                                then miss
4       Step 2 on the buffers that drive sinks (height 0)       Slice latency +5.5 ps, leakage 1.339 mW, top
        at both levels, then step 1                             0.415 mW, slack slice +14.5 / +9.5 ps, top
                                                                +20.9 / +8.1 ps, flat +18.3 / +8.1 ps; but
                                                                the egress port budget kept only 8.3 ps at
                                                                ``out_tkeep[31]`` of ``u_slice1``
5       As 4, with every cell on a path from or to a slice      Margin still 8.3 ps, leakage 1.354 mW: the
        port kept in step 1 and their clock buffers in step 2   budget follows the clock, not the cells
        at the slice                                            inside. With the port registers' buffers
                                                                kept, slice setup fell to +10.6 ps
6       Step 1 with a failing path taking back half of its      Slice 1.444 mW, 14% more recovery than
        swaps at a time, those with the least slack first       attempt 1
7       Step 1 (by halves) at both levels, step 2 (height 0)    Margin 10.2 ps at ``out_tkeep``: the top's
        at the top alone                                        moved tree spends the budget
8       Steps 1 (by halves) and 2 (height 0) at the slice,      Slice 1.329 mW, top 0.467 mW: 0.87 mW less,
        step 1 alone at the top                                 about 11.2% idle at SS (estimate). Slack
                                                                slice +14.5 / +9.5 ps, top +18.7 / +8.0 ps;
                                                                flat +18.1 / +8.0 ps; port budgets 13.7 ps at
                                                                least (``out_tkeep``); insertion 379.8 ps,
                                                                top mean 15.9 ps under the mean of all flops
======= ======================================================= =============================================

The release takes attempt 8 (``SLICE_CLOCK_TREES``, ``TOP_CLOCK_TREES`` and
``CLOCK_HEIGHT`` in ``flow/recovery/rules.mk``). The top's offset against
the mean of all flops grew from 11.8 to 15.9 ps, within the 30 ps of the
balance check, since the slices' registers moved 5 ps later and the top's
flops stayed.

5 Closing run
=============

``make signoff`` on a clean checkout of commit d5cf465, with 12 threads and
12 sign-off jobs and only the hand-off runs of section 5.4 beside it, took
66 minutes and passed all 17 steps. It rebuilt both levels of release 1.1 and the ECO of release 1.2,
whose final DEFs were byte-identical to those that release 1.2 signed off,
ran both recovery stages, gave SIGNOFF PASS for ``sab_slice_lp`` (29 checks
passed, the rest not applicable) and ``sab_top_lp`` (30 passed) with
``--record``, and passed every check of the project's own on the recovered
layouts. Three earlier clean runs gave no release:

- fff9994, with step 1 alone (attempt 1), was stopped during the slice's
  sign-off once the working runs of attempt 8 showed the target within
  reach;
- a00fa3e stopped at the top of release 1.1, which needs the slice views
  of release 1.2 that ``make signoff`` then did not build (commit 3160575);
- 3160575 gave SIGNOFF PASS for ``sab_slice_lp`` and was stopped at the
  top's sign-off, whose slew check failed at three pins (336 ps against
  320 ps at SS, ``rebuffer4075/A``) behind drivers that the rounds had
  moved to RVT. Commit d5cf465 undoes such swaps (a 300 ps limit at the
  loads of every swapped cell in the router's timing) and stops the stage
  on any new transition fault.

5.1 Recovery stages
-------------------

================================ =================== ===================
Figure (router, at SS and FF)    Slice               Top
================================ =================== ===================
Clock buffers SLVT to LVT        336                 0
Cells SLVT to LVT (data)         454                 122
Cells SLVT to RVT                855                 787
Cells LVT to RVT                 1,930               1,405
Cells kept for their ports       776                 5,116
Setup, start and end             +14.4, +14.5 ps     +18.7, +18.7 ps
Hold at FF, start and end        +10.4, +9.5 ps      +8.0, +8.0 ps
Leakage at SS, start and end     1.526, 1.329 mW     0.549, 0.467 mW
Stage run time                   under a minute      about 3 minutes
================================ =================== ===================

The leakage of this table is the router's for one slice and for the top's
own cells, SRAMs included (1.160 and 0.258 mW). Of the slice's 0.197 mW,
the clock step alone takes 0.114 mW (1.526 to 1.411 mW in the working run
of that step alone, section 4) and the rounds the rest. The top's start already
reads the recovered slice's views, whose registers lie about 5 ps later,
which took its setup from +20.4 to +18.7 ps before any swap. Each stage
lists every changed cell with its masters in ``final/changes.txt`` and the
rounds in ``final/rounds.txt`` of its build folder.

5.2 Sign-off
------------

======================== ==================== ==================== ==================== ====================
Figure                   ``sab_slice`` 1.2    ``sab_slice_lp``     ``sab_top_eco`` 1.2  ``sab_top_lp``
======================== ==================== ==================== ==================== ====================
Verdict                  SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
Setup at SS              +18.4 ps             +16.9 ps             +40.1 ps             +26.9 ps
Hold at FF               +8.8 ps              +9.3 ps              +6.1 ps              +6.1 ps
Power (TT, sign-off)     45.644 mW            45.580 mW            197.807 mW           197.503 mW
Leakage (TT, sign-off)   1.219 mW             1.184 mW             --                   0.287 mW
Static IR drop           0.31%                0.31%                1.23%                1.23%
cells added, moved       --                   0, 0                 167, 0               0, 0
cells removed, resized   --                   0, 3,575             41, --               0, 2,314
nets rerouted            --                   0                    501                  0
Frozen items             --                   6 of 6               7 of 7               6 of 6, then 7 of 7
Goals                    --                   5 of 5               7 of 7               5 of 5
======================== ==================== ==================== ==================== ====================

The frozen check found ports, pins, pin order, outline, logic and
placement unchanged at both levels. Equivalence proved both recovered
netlists against the netlists that release 1.2 signed off. Worst paths,
before and after (sign-off's reports, mode ``func``):

- slice setup: ``out_tready`` to ``u_egress.out_tuser[5]`` in both, +18.4
  then +16.9 ps; its capturing flop's clock buffer moved to LVT.
- slice hold: ``u_buffer.u_bank1.hold_data[89]`` to the SRAM
  ``u_buffer.u_bank1.u_low.u_macro`` (+8.8 ps) before,
  ``u_read.current_flow[4]`` to ``u_context.region_size[62]`` (+9.3 ps)
  after.
- top setup: ``u_timestamp.diff_6[8]`` to ``u_timestamp.time_7[39]``
  (+40.1 ps) before, ``u_offset_filter.window_9[0]`` to
  ``u_offset_filter.above_10[23]`` (+26.9 ps) after.
- top hold: ``u_timestamp.carry_300[7]`` to the scan input of
  ``u_steer.out_select[0]``, +6.1 ps in both.

5.3 Checks of the project's own
-------------------------------

================== ========================================== ==========================================
Check              Release 1.2 (closing run of d8386e2)       Release 1.3 (closing run of d5cf465)
================== ========================================== ==========================================
Flat timing func   setup +19.1 ps (SS), hold +24.7 (SS),      setup +18.1 ps (SS), hold +24.7 (SS),
                   +8.0 ps (FF)                               +8.0 ps (FF)
Flat timing shift  met                                        met, hold +8.0 ps (FF)
Port budgets       least margin 15.1 ps (``out_tkeep``),      least margin 13.7 ps (``out_tkeep``),
                   func and shift                             func and shift
Insertion          374.5 ps (SS), top mean 11.8 ps under the  379.8 ps (SS), top mean 15.9 ps under the
                   mean of all flops                          mean of all flops; 249.9 ps (FF), 11.0 ps
SLVT share         slice 6.2%, top 7.7%                       slice 4.0%, top 4.2%
Idle power         13.7% at SS, 8.7% at TT                    11.35% at SS, 8.47% at TT
Scan shift         8 slice chains, 9 top chains               8 slice chains, 9 top chains
Four-state reset   270 checks on the final netlists           270 checks on the final netlists
================== ========================================== ==========================================

The idle power check now holds release 1.3's targets, 12.0% at SS and 8.7%
at TT. The power breakdown (``make power-breakdown``) on the recovered
layouts, against section 2:

=================================== ======================= =======================
Figure at SS, mW                    Release 1.2             Release 1.3
=================================== ======================= =======================
Slice leakage, SLVT / LVT / RVT     1.197 / 0.119 / 0.217   0.318 / 0.135 / 0.235
Slice leakage, clock tree           0.628                   0.179
Slice leakage, logic                0.441                   0.218
Slice leakage, repair buffers       0.265                   0.104
Top leakage, SLVT / LVT / RVT       0.253 / 0.033 / 0.043   0.147 / 0.011 / 0.049
Top leakage, clock tree             0.122                   0.122
Leakage, all cells                  1.862                   0.895
Full-load cell power                37.630                  35.915
Idle cell power                     5.150                   4.078
=================================== ======================= =======================

At TT, full-load cell power fell from 44.214 to 43.583 mW and idle power
from 3.857 to 3.693 mW. The top's clock tree now holds most of the
remaining SLVT leakage (0.121 mW), and its flops and tree, clocked while
idle, most of the idle figure.

5.4 Hand-off and release runs
-----------------------------

In the same checkout, ``make handoff`` wrote the views of both recovered
levels, ``make check-handoff`` read every port of both levels and modes back
within 2.8 ps of the layout (reset inputs within 0.8 ps), and
``make test-handoff`` rejected its six wrong views. Then commit 1d21292 added ``clock_tree`` to the frozen items of
``sab_top_lp``, since the top's tree keeps its class in the plan that the
release took (a run of ``--only frozen`` with it had passed 7 of 7 items
on the closing run's top); it changes nothing that the closing run built or
read. At 1d21292, in the same checkout and with nothing rebuilt, the
sign-off command ran with ``--release`` on ``sab_slice_lp`` (SIGNOFF PASS,
30 checks, record 16 of 16 figures matched, 18 minutes) and on
``sab_top_lp`` (SIGNOFF PASS, 31 checks, frozen 7 of 7, record 17 of 17,
38 minutes), each with 12 jobs and its own output folder. A first release
run of the top, with the configuration of d5cf465, was stopped for that
change, and the next one refused an output folder that the stopped run
still held; neither gave a verdict.

CI (``make ci``) on a clean checkout of a00fa3e, with ``CI_CORES=5`` and a
sign-off run beside it, passed 10 of 10 steps in 21 minutes, among them
``signoff-function-lp``, the lock and design checks of both new
configurations. That step passed again on a clean checkout of 1d21292,
and the whole of ``make ci`` on a clean checkout of abb4d06, with
``CI_CORES=14`` and nothing beside it, passed 10 of 10 steps in 16 minutes.


6 What failed or went unchecked
===============================

- The top's clock tree keeps its SLVT class: moved as a whole or at its
  lowest level it took the top's hold or the egress port budget under their
  bands (section 4). It holds 0.121 mW at SS, the largest share left.
- Hold and repair buffers were neither removed nor downsized, and no cell
  was downsized: each would move cells or wires.
- The guard bands are held by the router's timing in the stages and by
  sign-off and the project's checks afterwards; the stages' own figures
  read a few ps off sign-off's (section 3).
- The egress outputs of the top (``out*_t*``) keep 13.3 ps of setup slack
  at SS against the top's constraints when the top is timed with the slice
  views (``make check-handoff``), against 51.9 ps in release 1.2, since the
  slice's egress registers moved to RVT within their slice-level slack. The
  flat timing of the same paths, which the bands are read from, keeps
  +20.6 ps at the top's endpoints.
- Power and IR drop rest on the SRAMs' typical-only views and are
  estimates, as before. The views' TT corner is not read back, and the
  minimum port budgets of mode ``shift`` are not measured.
- The working runs of section 4 were made on a working build and are not
  kept; their figures are those that the stages printed.

