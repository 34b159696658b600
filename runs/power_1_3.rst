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
1 Data path  SLVT and LVT cells other than the clock SLVT and LVT leakage of logic,       -0.45 to -0.55 mW
  classes    trees, one class slower a round, where  repair and hold buffers, flops;      at SS
             their setup slack at SS is at least the idle share at SS
             round's threshold; undone on every
             path that then misses its band
2 Clock      every clock tree buffer SLVT to LVT     clock tree leakage (0.74 mW SLVT)   -0.6 mW at SS;
  trees      in place (clock gates stay RVT),        insertion (+14%), balance kept by   latency +30 ps in
             except the buffers that clock SRAMs     moving both levels alike            the slice
             and the way to the slices' clock pins
============ ======================================= =================================== ==================

Cells that keep their class in step 1: in the slice, every cell on a port
net (the port buffers and the first cells inside), because their edges at
the pin count in the port budgets outside the slice; at the top, every cell
of a timing path through a slice pin, which spends the slice's port budget
on the top's side. Hold and repair buffers are not removed and nothing is
downsized: either would move or re-route cells, and the breakdown shows
only 0.02 mW in hold buffers.

Guard bands of the release: setup at least +15 ps at SS
and hold at least +5 ps at FF at each level, across the hierarchy and at
sign-off; every port group at least 10 ps inside its budget in ``func`` and
``shift``. The router's timing on these layouts reads setup 4 ps below
sign-off's at the slice and 13 ps below at the top, and hold 1.6 to 1.9 ps
above, so the stages keep setup at +18 ps (slice) and +20 ps (top) and hold
at +8 ps, at both the slow and the fast corner. A path that was under a band
before a round may not lose more than 0.2 ps in it.

Goals in the new configurations, written before the closing recovery run
(``signoff/sab_slice_lp.toml``, ``signoff/sab_top_lp.toml``): ``cells_added``
at most 0 and ``cells_moved`` at most 0 at each level, and ``power_mw`` at
most the release 1.2 figures of ``runs/signoff.csv``, 45.644 mW for the
slice and 197.807 mW for the top.

4 Attempts
==========

Working runs on a build of the release 1.2 layouts, each stage in about two
minutes at each level (``flow/recovery/power.tcl``):

======= ==================================================== ==========================================
Attempt What ran                                             Result
======= ==================================================== ==========================================
1       Step 1 alone, thresholds 100 to 23 ps                Slice cell leakage 0.383 to 0.311 mW a
                                                             slice, top 0.291 to 0.212 mW at SS: 0.365
                                                             mW less in all, short of the 0.59 mW that
                                                             12.0% needs. Router slack unchanged: slice
                                                             +14.4 / +11.0 ps, top +20.4 / +8.0 ps
2       Step 2 on every tree buffer but the SRAMs' last      Slice latency +29.5 ps (212.3 to 241.8
        ones, then step 1                                    ps), slice leakage 0.169 mW a slice. Top
                                                             flops +54 ps, slice pins +16 ps: hold at
                                                             the top fell from +8.0 to +4.2 ps at FF
                                                             (skew between top flops grew with the
                                                             tree), under its band
3       Step 2 with the whole way to the SRAMs' clock pins   Slice setup fell to +3.4 ps at SS: the
        kept                                                 flops' clock moved 16 ps later against
                                                             the SRAMs', whose write paths then miss
4       Step 2 as in attempt 2, then every hold end under    Top hold +5.1 ps at FF in the router
        the band gets its capturing flop's tree buffer       (sign-off reads about 2 ps lower), still
        back (101 buffers), or its launching flop's one      under the band of +5 ps at sign-off;
        class slower again (35)                              slice +13.4 / +8.3 ps
======= ==================================================== ==========================================

The clock tree step (``POWER_CLOCK_TREES`` in ``flow/recovery/rules.mk``)
is therefore off at both levels, and the release keeps step 1 alone. The
idle target of 12.0% is expected to be missed (section 6); the guard bands
are kept.

5 Closing run
=============

To be written from the closing run.

6 What failed or went unchecked
===============================

To be written from the closing run.
