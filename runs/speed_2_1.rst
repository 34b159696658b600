.. ============================================================================
.. speed_2_1.rst  Release 2.1, the 1.1 GHz speed grade
.. ============================================================================

=======================================
Release 2.1: the 1.1 GHz speed grade
=======================================

1 What is built
===============

Release 2.1 is the 64-flow product of release 2.0 with its core clock at
1.1 GHz (0.909 ns), built to drop into the chip in place of release 2.0 with
the same pins, pin order, outlines and bump pattern (specification, section
11). Its levels are ``sab_slice_f16_g11`` and ``sab_top_f16_g11``. Every
other figure of the specification keeps its absolute value, so the register
to register budget at SS shrinks from 970 to 879 ps and each edge path keeps
91 ps less inside the block.

``make ... VARIANT=f16g11`` builds it in ``build/f16g11`` from a copy of the
sources with the patches of release 1.2 (``eco/``), the derivative's
(``variants/f16/``) and its own (``variants/f16g11/``). The period and the
changed slice port budgets come from ``constraints/speed_g11.sdc``, which
every stage names in ``SPEED_SDC`` and sign-off reads ahead of the
constraints. Without it the constraints give exactly those of release 2.0.

2 Trial placement
=================

Before any change of the RTL, the synthesized netlists of release 2.0 were
placed unchanged at 0.909 ns with the release 2.0 flow, scan flops, clock
gates, derates and uncertainty included (a clone of commit 44e2768, netlists
copied from the release 2.0 build). The slice used release 2.0's port
budgets, and the top used the final slice views of release 2.0. The next
table compares the placed slack at SS with that of release 2.0 at 1.0 GHz.

========= ========= ============ ============ ==================
Level     Period    Setup WNS    Setup TNS    Failing endpoints
========= ========= ============ ============ ==================
Slice     1.000 ns  -20.6 ps     -1.2 ns      (not counted)
Slice     0.909 ns  -118.7 ps    -46.9 ns     969
Top       1.000 ns  -150.4 ps    -10.7 ns     (not counted)
Top       0.909 ns  -63.6 ps     -1.9 ns      73
========= ========= ============ ============ ==================

The top's figure at 1.0 GHz is that of its reset paths, whose bound is set
against ideal clocks until the tree is built, and its core paths closed with
the tree. The worst paths of each level were grouped by their start and end
register groups with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``.

The worst 20 groups of each level are listed in the next two tables, slack in
ps at SS after the placement stage's own repair, with the number of ends in
the group, the unit of its end, and its class (``in`` a port, ``reg`` a
register, ``gate`` a clock gate, ``out`` a port). The slice's worst 20 were
as follows.

====== ==== =========== ======== ========================= ==============================
Slack  Ends End unit    Class    Start group               End group
====== ==== =========== ======== ========================= ==============================
-118.7 256  u_egress    in-reg   ``out_tready``            ``u_egress.out_tdata[*]``
-107.6 32   u_egress    in-reg   ``out_tready``            ``u_egress.out_tkeep[*]``
-104.8 1    u_egress    in-reg   ``out_tready``            ``u_egress.out_tlast``
-88.0  11   u_egress    in-reg   ``out_tready``            ``u_egress.out_tuser[*]``
-87.3  11   u_read      reg-reg  ``u_read.space_flow[*]``  ``u_read.count_words[*]``
-77.7  128  u_context   reg-reg  ``in_flow_q[*]``          ``u_context.write_pointer[*]``
-68.4  80   u_context   reg-reg  ``in_flow_q[*]``          ``u_context.pending[*]``
-66.0  2    u_egress    in-reg   ``out_tready``            ``u_egress.count[*]``
-60.6  176  u_context   reg-reg  ``in_flow_q[*]``          ``u_context.written[*]``
-51.9  32   u_context   reg-reg  ``in_flow_q[*]``          ``u_context.write_pointer[*]``
-51.1  256  port        reg-out  ``u_egress.out_tdata[*]`` ``out_tdata[*]``
-47.9  10   u_write     reg-reg  ``in_flow_q[*]``          ``u_write.open_next[*]``
-47.4  16   u_scheduler reg-reg  ``time_base_q[*]``        ``u_scheduler.eligible[*]``
-32.0  2    u_egress    in-reg   ``out_tready``            ``u_egress.tail[*]``
-30.9  2    u_egress    in-reg   ``out_tready``            ``u_egress.head[*]``
-28.7  496  u_write     reg-reg  ``in_flow_q[*]``          ``u_write.packets[*][*]``
-19.7  1    (top)       reg-gate ``in_flow_q[*]``          ``clockgate$_85``
-19.5  1    (top)       reg-gate ``in_flow_q[*]``          ``clockgate$_84``
-16.3  1    (top)       reg-gate ``in_flow_q[*]``          ``clockgate$_89``
-16.3  1    u_write     reg-reg  ``in_flow_q[*]``          ``u_write.open_fits``
====== ==== =========== ======== ========================= ==============================

The top's worst 20 were as follows.

===== ==== ============ ========= ======================================= =======================================
Slack Ends End unit     Class     Start group                             End group
===== ==== ============ ========= ======================================= =======================================
-63.6 32   u_reg_bus    reg-reg   ``u_cdc.core_addr[*]``                  ``u_reg_bus.response_rdata[*]``
-60.9 52   u_flow_table reg-reg   ``u_cdc.core_addr[*]``                  ``u_flow_table.access_rdata[*]``
-23.3 128  u_flow_table reg-reg   ``u_cdc.core_addr[*]``                  ``u_flow_table.marker_bits[*]``
-18.5 128  u_flow_table reg-reg   ``u_cdc.core_addr[*]``                  ``u_flow_table.filter_bits[*]``
2.6   1    u_slice0     in-reg    ``out0_tready``                         ``u_slice0``
2.7   1    u_slice1     in-reg    ``out1_tready``                         ``u_slice1``
2.7   1    u_slice3     in-reg    ``out3_tready``                         ``u_slice3``
2.7   1    u_slice2     in-reg    ``out2_tready``                         ``u_slice2``
7.5   39   u_timestamp  reg-reg   ``u_timestamp.delay_6[*]``              ``u_timestamp.time_7[*]``
8.1   12   u_port0      reg-reg   ``u_cdc.core_addr[*]``                  ``u_port0.slice_reg_addr[*]``
10.5  256  u_ingress    in-reg    ``in_tuser[*]``                         ``u_ingress.word_data[*]``
13.4  31   u_reg_bus    reg-reg   ``u_cdc.core_addr[*]``                  ``u_reg_bus.max_offset[*]``
14.6  32   u_flow_table reg-macro ``u_cdc.core_wdata[*]``                 ``u_flow_table.u_map_sram.u_macro``
15.6  27   u_ingress    reg-reg   ``u_ingress.discard_words[*]``          ``u_ingress.discard_words[*]``
16.5  1    u_flow_table reg-reg   ``u_cdc.core_addr[*]``                  ``u_flow_table.access_reading``
16.7  41   u_timestamp  reg-reg   ``u_timestamp.delay_6[*]``              ``u_timestamp.offset_7[*]``
17.2  11   u_timestamp  reg-reg   ``u_timestamp.u_mod_1125.total[*]``     ``u_timestamp.u_mod_1125.remainder[*]``
18.3  128  u_flow_table reg-reg   ``u_cdc.core_addr[*]``                  ``u_flow_table.mapped_bits[*]``
19.4  1    u_reg_bus    reg-reg   ``u_cdc.core_addr[*]``                  ``u_reg_bus.max_offset[*]``
20.9  13   u_timestamp  reg-reg   ``u_timestamp.u_mod_1125.remainder[*]`` ``u_timestamp.diff_6[*]``
===== ==== ============ ========= ======================================= =======================================

Three causes stood out. The slice's live ``out_tready`` path into the
egress hold tree (-118.7 ps) and its egress outputs (-51.1 ps) are the south
edge of the plan (finding 20 of the design review). The slice's
register-to-register groups sit in four units: the read engine's freed-word
count (-87.3 ps), the decode of the input flow into the flow context and the
write side (-77.7 ps, 128 ends, and the clock gates behind it), and the
scheduler's 40-bit compare against the time base (-47.4 ps). The top's only
misses are the register-access paths from the ring crossing's address
register, which crosses the die (about 400 ps of each path is wire). The west
capture (``in_tuser`` to ``u_ingress.word_data``) kept +10.5 ps at this
stage.

3 Changes of the RTL
====================

The speed grade's own patch is four files under ``variants/f16g11/``. Each
keeps the ports of both levels and adds no stage between the time base at
the pin and the egress pin except the register slice.

``rtl_top.patch``, the south edge and the west capture
    A two-entry register slice per egress stream (``sab_south_buffer`` in
    ``sab_top.sv``), as section 11.1 of the specification states. A write is
    the slice's valid and the registered free flag, which is the slice's own
    handshake, so every word that the slice gives up is written once. The
    entries' 19 clock gates a stream are enabled by the busy flag alone, and
    an assertion of the RTL stops a simulation that writes an entry with
    the flag low. The 64 read pointer copies survive synthesis with 31 to 40
    loads each, and ``outN_tready`` reaches 20 registers. The west word
    registers load on ``in_tvalid`` alone.
``rtl_slice.patch``, retiming of the slice
    The read engine selects a flow's read pointer a cycle earlier and forms
    both counts in parallel; each flow adds its own freed words. The input
    flow is decoded one-hot at the slice input register, and the region-full
    and end-of-region tests compare without carry chains. The scheduler
    compares the low seven bits of the time base a cycle ahead from the
    ``time_base`` input and splits the rest in two parallel compares, with a
    copy of the time-base register for half of the flows. The pair-error
    counter counts in two halves and the register read mux takes a one-hot
    flow select. No stage was added, and the compare and pick keeps its two
    cycles.
``rtl_regs.patch``, register access in the top
    The register bus decodes each request into registers beside its logic
    and takes the far answers every waiting cycle. The flow table copies its
    access at the start. The crossing holds write, address and data until the
    answer, so a read returns the right data and each write lands once. A
    register access takes one more core cycle.
``bench.patch``
    The design latency check of the bench follows the register slice, 9
    cycles in place of 8. Nothing else in the bench changes.

The placed slack before and after is given in the next table, in ps at SS
(the trial of section 2 against a placement of the patched copy with the
speed grade's budgets, commit 402ae12).

==================================================== ===== ====== ===============
Group                                                Level Before After
==================================================== ===== ====== ===============
``out_tready`` to ``u_egress.out_tdata``             slice -118.7 +12.6
``u_egress.out_tdata`` to ``out_tdata``              slice -51.1  +26.0
``u_read.space_flow`` to ``u_read.count_words``      slice -87.3  split, over +67
input flow to ``u_context.write_pointer``            slice -77.7  over +67     
input flow to ``u_write.open_next``                  slice -47.9  +62.8
``time_base_q`` to ``u_scheduler.eligible``          slice -47.4  over +67
``u_cdc.core_addr`` to ``u_reg_bus.response_rdata``  top   -63.6  over +43
``u_cdc.core_addr`` to ``u_flow_table.access_rdata`` top   -60.9  over +43
Worst of the level                                   slice -118.7 +12.6
Worst of the level                                   top   -63.6  +8.9
==================================================== ===== ====== ===============

Both levels place within 5% of the period. The worst ten groups after the
patches are listed in the next two tables, slice first.

===== ==== ========= ======= ========================= ===========================
Slack Ends End unit  Class   Start group               End group
===== ==== ========= ======= ========================= ===========================
12.6  227  u_egress  in-reg  ``out_tready``            ``u_egress.out_tdata[*]``
26.0  256  port      reg-out ``u_egress.out_tdata[*]`` ``out_tdata[*]``
43.8  29   u_egress  reg-reg ``u_egress.count[*]``     ``u_egress.out_tdata[*]``
47.1  1    port      reg-out ``scan_lockup_0``         ``scan_out[*]``
57.9  10   u_read    reg-reg ``u_regs.flow_select[*]`` ``u_read.space_pointer[*]``
62.8  10   u_write   reg-reg ``in_select_q[*]``        ``u_write.open_next[*]``
62.9  55   u_context reg-reg ``in_select_q[*]``        ``u_context.pending[*]``
64.3  160  u_write   reg-reg ``in_select_q[*]``        ``u_write.packets[*][*]``
65.4  1    port      reg-out ``scan_lockup_7``         ``scan_out[*]``
67.1  1    port      reg-out ``scan_lockup_6``         ``scan_out[*]``
===== ==== ========= ======= ========================= ===========================

===== ==== =============== ======= ======================================= ===============================
Slack Ends End unit        Class   Start group                             End group
===== ==== =============== ======= ======================================= ===============================
8.9   1    port            reg-out ``u_core_reset.u_sync.stage2``          ``in_tready``
13.8  14   u_offset_filter reg-reg ``u_offset_filter.window_9[*]``         ``u_offset_filter.above_10[*]``
28.4  2    u_offset_filter reg-reg ``u_offset_filter.filter_10[*]``        ``u_offset_filter.meta_tag[*]``
31.4  32   port            reg-out ``u_south1.read_pointer[*]``            ``out1_tkeep[*]``
38.9  256  port            reg-out ``u_south0.read_pointer[*]``            ``out0_tdata[*]``
39.0  14   u_offset_filter reg-reg ``u_offset_filter.window_9[*]``         ``u_offset_filter.below_10[*]``
41.1  3    u_port3         reg-reg ``u_steer.out_select[*]``               ``u_port3.results_due[*]``
42.6  9    u_timestamp     reg-reg ``u_timestamp.u_mod_1125.remainder[*]`` ``u_timestamp.diff_6[*]``
43.2  4    u_timestamp     reg-reg ``u_timestamp.u_mod_300.remainder[*]``  ``u_timestamp.diff_6[*]``
43.7  256  port            reg-out ``u_south1.read_pointer[*]``            ``out1_tdata[*]``
===== ==== =============== ======= ======================================= ===============================

The top's worst end at placement is the core reset to ``in_tready``, which
is bounded to one period and closes with the tree.

4 Edges
=======

Flat timing of both levels at SS (``make trace-pin VARIANT=f16g11``, on the
recovered layouts of commit 402ae12, whose DEFs the closing run rebuilt)
gives the worst setup slack through each edge group in the next table, in
ps.

============================= ====== ==================================================
Ports                         Slack  Worst path
============================= ====== ==================================================
West inputs but ``in_tready`` +82.7  ``in_tvalid`` to the word registers' clock gate
``time_base``                 +130.6 ``time_base[44]`` to ``u_timestamp.time_west[44]``
``outN_tready``               +31.9  ``out2_tready`` to ``u_south2.out_tvalid``
``outN_t*`` outputs           +59.5  ``u_south0.read_pointer[7]`` to ``out0_tdata[91]``
``in_tready``                 +151.7 ``u_core_reset.u_sync.stage2`` to ``in_tready``
============================= ====== ==================================================

The plan's -22 ps at the west word registers became +82.7 ps with their
enable taken from ``in_tvalid`` alone. The 40 registers of the first word's
flow, timestamp and marker still load on an enable formed from
``in_tuser[39]``, whose gate keeps +88.7 ps. The pin's ready reaches only the
register slice's pointer copies and flags, and the slice's own ready path
into its hold tree now starts at the register slice's free flag:
``out_tready`` uses 167.0 ps of its 400 ps budget, and the egress outputs
use 478.1 ps of 500 ps (budget record, section 9.4).

5 Size and area
===============

The first synthesis of each level of the patched copy is compared with the
plan and with release 2.0 in the next table.

===== ====== =========== =============== ========= ==================
Level Plan   Release 2.0 Speed grade     Registers Standard-cell area
===== ====== =========== =============== ========= ==================
Slice 24,000 28,566      29,354 (+2.8%)  8,354     4,526.2 um2
Top   15,000 16,924      25,967 (+53.4%) 8,292     3,999.3 um2
===== ====== =========== =============== ========= ==================

The slice's cell area stays inside the band of 4,285 to 4,605 um2 that gives
release 2.0's outline by the rule (79 um2 under its top), so the outline is
137.70 x 220.32 um. The top grows by the four register slices: 2,400 entry
flops with their write multiplexers, the output multiplexers and 64 pointer
copies. Its strip keeps 51.84 um, since the egress streams end below their
own slices and take no bus track (``flow/sab_top/floorplan.tcl``), and the
strip's cells fill 19.5% of it.

6 Floorplan and drop-in
=======================

Every signal pin of both levels is placed from release 2.0's final layouts:
``scripts/check_dropin.py pins`` writes database commands from the committed
reference (``scripts/dropin_f16.json``, generated from release 2.0's final
DEFs), which the floorplan of each level reads in place of the pin placer.
The first plan used the placer's own command, which rounds odd pin sizes, and
moved 995 top pins by a nanometre; the plan now gives each pin release 2.0's
exact box. ``make check-dropin VARIANT=f16g11`` compares the outline and
every pin of both levels, with direction, use, layer and shapes, against the
reference::

    PASS: drop-in: outline and every pin of sab_slice and sab_top as in release 2.0

``make test-dropin`` shows it failing on a slice one width step wider and on
one pin a track east. The pictures of the recovered levels are
``doc/images/sab_top_f16_g11.png`` and ``doc/images/sab_slice_f16_g11.png``
(``make readme-picture-f16g11``).

7 Recovery, threshold class and idle power
==========================================

The leakage recovery of release 1.3 runs with the derivative's settings:
the slice's band is 16 ps with its tree kept in class, the top's 20 ps with
the cones behind its edge ports kept. The figures are given in the next
table, from the recovered layouts of the closing run's commit.

===== ============= ======== ======= ================= ==========
Level Cells swapped Setup SS Hold FF Leakage SS        SLVT share
===== ============= ======== ======= ================= ==========
Slice 4,232         +15.4 ps +9.7 ps 1.528 to 1.424 mW 2.3%
Top   2,889         +20.1 ps +8.0 ps 1.076 to 0.979 mW 10.8%
===== ============= ======== ======= ================= ==========

Idle power is 11.88% of full load at SS and 8.34% at TT (``make
check-idle-power VARIANT=f16g11``), within the 12.0% target at both corners,
with the SLVT shares above. The clock allows the target, so the
specification's 15% is not needed. The first check of these layouts read
12.98% at SS because its simulations ran at 1.0 ns: a merge of
``scripts/checks.mk`` had dropped the period plusarg, which was restored
before the closing run.

Flat timing at SS and FF after the recovery gives setup +15.4 ps, hold
+16.5 ps at SS and +8.0 ps at FF, within release 1.3's bands (+15 ps
setup, +5 ps hold), and the port budgets keep 21.9 ps or more, over the
10 ps band. Clock insertion is 376.8 ps at the latest flop at SS, with the
level means within 30 ps of 326.9 ps.

8 Function and tests
====================

Every bench run passes on the speed grade's copy, in the four-state
simulator (``make bench-fourstate VARIANT=f16g11``, 12 of 12 at 16 flows and
12 of 12 at 12 flows) and in the compiled simulator in sign-off's bench check
(15 of 15 items). The latency run gives ``FIGURE release_latency_cycles 9``
and the workload ``FIGURE ingress_words_per_cycle 1.000``. The far-past
mutant and the copy without the far-past RTL fail their two runs, as in
release 2.0. Two bad-input tests belong to the speed grade:

- ``make test-latency-stage``: a copy with a second register slice in series
  on egress 0 fails the latency run at its design check, with heads of slice
  0 leaving 10 cycles after they were due.
- ``make test-bench-assertion``: a copy whose synchronizers carry an
  assertion that fails at every edge ends its run in ``BENCH PASS`` and is
  failed by the pass rule alone, which from this release also fails a run on
  any failed assertion of the RTL.

The register slice's assertion (a write with the entries' gate closed) was
seen to fire on a copy whose busy flag omitted the slice port's clock
enable. The register bus and flow table carry assertions that their request
copies hold through an access, each seen to fire on a copy that moved the
request. All of them stand outside synthesis and are checked from the first
reset on (section 9).

Sign-off's mutants check of the speed grade's slice first caught 24 of 30
(bar 26) in the closing run of 9575ec6. Two survivors were gaps of the bench,
and the derivative's bench (``variants/f16/bench.patch``, shared by both
64-flow products) gained a task ``dropped_space`` in the run
``large,then=max_packet``: a discarded packet that takes the last four words
of a region, whose freed words are counted across the region's end (mutant
25), and a discarded packet that fills the region of local flow 11 followed
by two short packets with the gap swept over the discarded packet's pairing
cycle (mutant 28). A run of ``--only lock,design,bench,mutants`` with that
bench caught 26 of 30 and 17 of 20. The other survivors are listed with their
causes in section 12. The two top survivors of release 2.0 (descriptor
refill search in ``u_slice2``, open marker hold in ``u_slice1``) survived
because no bench entry made flow 9 of slice 2 ask for a refill together with
a lower flow, and no entry left an idle cycle inside an open packet of slice
1. The derivative's bench now covers both: with the bench of commit 9575ec6,
a run of ``--only lock,design,bench,mutants`` of ``sab_top_f16`` caught them
(29 of 30).

Equivalence of each final netlist with the synthesis of the copy is sign-off's
``equiv`` and ``rtl`` checks.

9 Attempts
==========

The speed grade closed in the attempts given in the next list, each a whole
layout of both levels (about 15 minutes on eight threads) or a check.

1. Port budgets of the first plan (``out_tready`` 400 ps, egress 500 ps, the
   rest as in release 2.0), commit 3ecf8d7 with the RTL patches: flat timing
   passed, but ``make check-port-budgets`` failed on the register inputs of
   ``u_slice0`` (352.8 ps of 350) and ``reg_ready`` of ``u_slice2``
   (488.5 ps of 480), both uses of the top's strip with room in the slice.
   The register inputs got a group of their own at 380 ps and the status
   outputs 510 ps (budget record, section 9.1).
2. The same layouts failed ``make check-dropin``: the pin placer had put
   765 slice pins and 1,615 top pins elsewhere than release 2.0. Pins are now
   placed from release 2.0's layouts (section 6), and with the placer's own
   pin command 995 top pins still moved by a nanometre.
3. Commit 402ae12 (the pins as database boxes): every check of the project
   passed on the speed grade's layouts, which the closing runs rebuilt with
   the same DEFs.
4. The closing run of commit 9575ec6 stopped after the slice's sign-off,
   which failed two checks. ``gatesim`` failed every run that starts from
   all ones, since the register bus's assertion fired before the first reset
   (``sab_reg_bus.sv:112``); the assertions now wait for the first reset and
   stand outside synthesis, which leaves both synthesized netlists
   byte-identical, and ``--only gatesim`` then passed 24 of 24. ``mutants``
   caught 24 of 30 (section 8). Its other checks passed, with setup +24.1 ps
   at SS and hold +9.1 ps at FF. The run was stopped there, since the top's
   ``levels`` check needs a slice that passed.

10 The 1.0 GHz products
=======================

The speed grade changed the constraints (a settings file that only the speed
grade names, budgets behind ``speed_budget`` with the old values as
defaults), the slice and top floorplans (a pin plan that only the speed grade
names, and the bus count of the top's strip), the Makefile and the checks.
Both 1.0 GHz products were built again to their final DEFs after these
changes. The 48-flow design built from a clean checkout of commit 82ab413 and
was brought to commit 0398245 by make, which redid every stage whose inputs
had changed, that is every stage. The 64-flow derivative built from a clean
checkout of commit 0398245. Every final DEF of both products
(``sab_slice``, ``sab_slice_lp``, ``sab_top``, ``sab_top_eco`` and
``sab_top_lp``, and the derivative's four) is byte-identical to the one that
release 1.3 or 2.0 signed off, so neither was signed off again. Later
commits change no input of their layouts.

11 Closing run
==============

``make signoff-f16g11 SIGNOFF_JOBS=6`` ran on a clean checkout of commit
9ecab8e. It rebuilt both levels from synthesis to GDS with the DEFs of
commit 402ae12, ran the recovery on both, signed off both levels with
``--record``, and ran the project's checks and the bench outside sign-off.

The slice passed. Its sign-off report ends as follows::

    PASS  mutants      2 of 2 items passed, 2696 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_ingress_words_per_cycle=1 bench_release_latency_cycles=9 synth_cells=29345 ... power_mw=43.693 period_ns=0.909 setup_slack_ns=0.02407 hold_slack_ns=0.009122
    SIGNOFF PASS sab_slice_f16_g11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +24.1 ps at SS and hold +9.1 ps at FF. Static drop is 0.29% on VDD
and VSS. Mutants are 26 of 30 and 17 of 20, and line coverage is 99.0%.

The top's sign-off failed its ``sdc`` check on the scan inputs::

    FAIL  sdc          20 of 21 items passed, 535 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0.3181] ns against the mean clock arrival at SS (min at most 0, max at least 0.35)

The top's configuration kept the plain shares of release 2.0 (0.35 and
0.25 ns). The constraints scale them with the period, to 318 and 227 ps, as
the slice's configuration already did. Commit 915f283 scales them in
``signoff/sab_top_f16_g11.toml`` and changes nothing that the layouts or
the constraints read. The run was stopped there, and the remaining steps of
``make signoff`` went on. In the same checkout, at 915f283, a whole sign-off
run of the top (``signoff run signoff/sab_top_f16_g11.toml --record``, on the
same layouts) gave SIGNOFF PASS in 47 minutes::

    PASS  mutants      2 of 2 items passed, 2651 s
    PASS  drc          3 of 3 items passed, 2813 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=25961 die_area_um2=1.5811e+05 ... power_mw=191.64 period_ns=0.909 setup_slack_ns=0.014135 hold_slack_ns=0.004481 ...
    SIGNOFF PASS sab_top_f16_g11: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +14.1 ps at SS (``u_steer.out_data[31]`` to
``u_port3.slice_in_data[31]``, the strip's bus to slice 3) and hold +4.5 ps
at FF (a scan link inside ``u_port2``), 0.9 and 0.5 ps under release 1.3's
bands, which flat timing meets (+15.4 and +8.0 ps). Static drop is 1.35% on
VDD and 1.31% on VSS, and mutants are 29 of 30 and 19 of 20.

The closing run passed 24 of its 25 steps in 82 minutes, the failed one
being the top's sign-off above. Flat timing, port budgets, insertion, SLVT
share, idle power, scan of both levels, the four-state checks, the floorplan
and channel checks, the drop-in check, the bench in the four-state simulator
at 16 and 12 flows and in the compiled one at 12 flows, and the tests of the
far-past mutant, the copy without the far-past RTL, one more egress stage and
a failed assertion all passed, with the figures of sections 4 to 8, which
its layouts share with those of commit 402ae12.

12 Hand-off
===========

``make handoff-f16g11`` wrote the speed grade's views from the recovered
layouts of commit 402ae12, the closing run's DEFs, into
``build/f16g11/handoff`` under the suffix ``_f16_g11``, and
``make check-handoff-names-f16g11`` passed on its 23 views
(``test-handoff-names-f16g11`` rejects a view named and a view whose cell is
named after release 2.0's slice). ``make check-handoff-f16g11`` read every
port of both levels and modes back at SS, TT and FF. Every group agrees
within 5 ps except the top's egress outputs, now launched by the register
slices' flops inside the top::

    FAIL: hand-off read-back: sab_top func out*_t* setup at SS is -7.2 ps off the layout at out0_tkeep[9], sab_top func out*_t* hold at TT is -8.9 ps off the layout at out3_tdata[128], ...

The views are pessimistic there (one port at SS setup, 21 ports at TT
hold), and the cause was not found in this release. ``make
test-handoff-f16g11`` rejects its six wrong views, though with the base
failing, each rejection also carries the base's egress offset.

13 Open and unchecked
======================

- Release 2.1 is not cut. The release runs (``signoff run --release``) of
  both levels were not run in this session, and the top's SIGNOFF PASS comes
  from a whole run at 915f283 on the closing run's layouts, not from one
  ``make signoff-f16g11``.
- At sign-off the top reads setup +14.1 ps and hold +4.5 ps, 0.9 and 0.5 ps
  under release 1.3's bands. Flat timing meets both (section 11).
- The hand-off read-back of the top's egress outputs misses the 5 ps target
  by up to 3.9 ps (section 12).
- Mutant survivors within the bars. In the slice: 11 (the slice's entry gate
  clock inverted), which makes the slice run on the falling edge so that lone
  heads leave after 8 cycles in place of 9, while the bench's design check
  bounds the latency from above only; 5 (an extra load of the egress output
  word in cycles that clear ``out_tvalid``, which the register slice never
  writes); 21 (a push that is not reset, which lasts one cycle inside a reset
  of at least 16); 23 (the pair-error counter cleared outside reset, while
  the flow table gives the packet and its result the same flow, so no pair
  error arises at the pins). The last three were argued from sign-off's
  mutated netlist and counters in the bench, not proved.
- The bench does not catch two faults of the retimed slice that a lockstep
  comparison of release 2.0's slice with the retimed one caught outside the
  project (the head-load forwarding of the scheduler's low borrow, and the
  count of a whole freed region); the comparison is not part of the project.
- A proof of the release 2.0 RTL against the retimed slice netlist ran out of
  time (1,303 s) without a difference. Sign-off's ``equiv`` and ``rtl``
  compare each netlist with the speed grade's own RTL.
- The 40 first-word registers of the ingress (``first_flow``,
  ``first_timestamp``, ``first_marker``) still load on an enable formed from
  ``in_tuser[39]``; their gate keeps +88.7 ps flat.
- Power and drop rest on the SRAMs' typical-only views and are estimates,
  with the macro powers scaled to 1.1 GHz. The TT corner of the port budgets
  is not measured.
