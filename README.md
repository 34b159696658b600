# Stream alignment buffer

The stream alignment buffer (`sab_top`) aligns SMPTE ST 2110 video and audio
flows from one 256-bit AXI4-Stream ingress to the studio's PTP-derived media
clock ahead of an IP production switcher's switching matrix. It stamps every
packet with a 48-bit presentation time in 27 MHz units, holds it in one of four
slices and releases it on that slice's egress stream when the time base
reaches it, tagging a frame drop or repeat when a flow's offset leaves its
window. It is built in ASAP7 for a 1.0 GHz core clock as a slice partition
(`sab_slice`, 9 SRAM macros) placed four times plus top logic (2 SRAM macros),
about 111,000 cells in all. Three products build from the same sources: the
48-flow design (`FLOWS` = 12 a slice), the 64-flow derivative (`FLOWS` =
16, `make ... VARIANT=f16`), which carries the front-end chip's 64 flows,
and the derivative's 1.1 GHz speed grade (`make ... VARIANT=f16g11`), which
drops into the chip in the derivative's place.

![Routed top level, 64-flow derivative](doc/images/sab_top_f16.png)

![Routed slice, 64-flow derivative](doc/images/sab_slice_f16.png)

The 48-flow design's pictures are `doc/images/sab_top.png` and
`doc/images/sab_slice.png`, and the speed grade's
`doc/images/sab_top_f16_g11.png` and `doc/images/sab_slice_f16_g11.png`.

## Status

The 1.0 GHz products are **signed off**:

- the 48-flow design at **release 1.3**, commit 1d21292 (`sab_slice_lp`,
  `sab_top_lp`);
- the 64-flow derivative at **release 2.0**, commit 2991aad
  (`sab_slice_f16`, `sab_top_f16`).

The 1.1 GHz speed grade of the 64-flow derivative (`sab_slice_f16_g11`,
`sab_top_f16_g11`), release 2.1, has **SIGNOFF PASS at both levels** but is
not yet released. `make signoff-f16g11` on a clean checkout of 9ecab8e
rebuilt both levels, gave SIGNOFF PASS for `sab_slice_f16_g11` with
`--record`, and passed 24 of its 25 steps in 82 minutes, every check of the
project's own included. Its top failed one sign-off item (`sdc`: the top's
configuration kept release 2.0's plain port shares of 0.35 and 0.25 ns,
where the constraints scale them with the period). After that fix of the
configuration alone (915f283), a whole sign-off run of the top on the same
layouts gave SIGNOFF PASS with `--record`. The release runs and the
hand-off read-back's 5 ps target at the top's egress outputs are open.

The speed grade is the same block at a 0.909 ns core clock with release
2.0's pins, pin order, outlines and bump pattern, so that it drops into the
chip in its place (`runs/speed_2_1.rst`, specification section 11). It builds
from a copy of the sources with the patches of releases 1.2 and 2.0 and its
own (`variants/f16g11/`): a two-entry register slice per egress stream at the
south pins, the west word registers loading on `in_tvalid` alone, retimed
slice units and register-access paths of the top, and the bench's design
latency of 9 cycles. Its pins are placed from release 2.0's layouts, and
`make check-dropin-f16g11` compares the outline and every pin of both levels
with them. The slice synthesized to 29,354 cells and 4,526.2 um2 of
standard cells, inside the band that keeps release 2.0's outline.

The 1.0 GHz products stay as released: after the flow change, a clean build
of the 48-flow design (commit 82ab413, its stages rebuilt by make at
0398245) and of the derivative (commit 0398245) gave final DEFs of every
level byte-identical to those that releases 1.3 and 2.0 signed off.

| Release | Commit | Changes | Verdict |
|---|---|---|---|
| 1.0 | 6dd415c | First signed-off layout of both levels, hand-off views | SIGNOFF PASS at both levels, release runs passed (`runs/release_1_0.rst`) |
| 1.1 | b7ed5cc | Port buffers kept at their pins, hold padding only under the margin, shift port budgets, read-back of both levels and modes, reset arcs of the top's views | SIGNOFF PASS at both levels, release runs passed, hand-off read-back passed (`runs/release_1_1.rst`) |
| 1.2 | d8386e2 | Far-past discard, as an ECO on the routed top of release 1.1 | SIGNOFF PASS for `sab_slice` and `sab_top_eco`, release runs passed, hand-off read-back passed (`runs/eco_1_2.rst`) |
| 1.3 | 1d21292 | Leakage recovery by threshold class on the signed-off layouts of both levels | SIGNOFF PASS for `sab_slice_lp` and `sab_top_lp`, release runs passed, hand-off read-back passed (`runs/power_1_3.rst`) |
| 2.0 | 2991aad | The 64-flow derivative (`FLOWS` = 16), synthesis to sign-off, beside the 48-flow design of release 1.3 | SIGNOFF PASS for `sab_slice_f16` and `sab_top_f16`, release runs passed, hand-off read-back passed at SS, TT and FF (`runs/derivative_2_0.rst`) |
| 2.1 | -- | The 1.1 GHz speed grade of the 64-flow derivative, synthesis to sign-off, dropping in for release 2.0 | SIGNOFF PASS for `sab_slice_f16_g11` (closing run at 9ecab8e) and `sab_top_f16_g11` (whole run at 915f283 on the same layouts); release runs not yet run, hand-off read-back open (`runs/speed_2_1.rst`) |

A checkout of any release commit builds its release with `make signoff`,
from 2.0 on the derivative with `make signoff-f16`, and from 2.1 on the speed
grade with `make signoff-f16g11`.

Closed:

- Specification, interface, design review (`doc/`, the derivative in section
  10 of the specification and findings 18 and 19 of the review), reference
  model and a self-checking top-level bench of twelve runs that pass in the
  compiled and the four-state simulator, with coverage and mutant bars met at
  both levels of both products.
- Both levels of both products from synthesis to a merged GDS by one
  make-driven flow, signed off by the sign-off command, with flat timing,
  port budgets, clock insertion and balance, SLVT share, idle power, scan
  shift, four-state reset, floorplan, outline and channel checks of the
  project's own, each seen to fail on a bad input.
- Far-past discard of release 1.2 (`eco/`, `runs/eco_1_2.rst`), leakage
  recovery of release 1.3 (`flow/recovery/`, `runs/power_1_3.rst`).
- The derivative (release 2.0): its source copy from the locked RTL, model
  and bench with the patches of release 1.2 and `variants/f16/`, its own
  build folder and make targets, and six directed bench tests at its limits
  (a 2,047-byte packet into an empty and into an occupied region, a full
  16-entry descriptor ring, flows 48 to 63 on slice 3 and local flow 15 of
  each slice, all 64 flows at one word per cycle, registers of flow 15 of
  every slice during traffic, a packet close behind its flow's discarded
  far-past frame start). The bench passes at 16 and at 12 flows, the new
  case included, so the 48-flow function of release 1.2 has no miss there.
  A mutant in the far-past term fails two runs (`make test-far-past-mutant-f16`),
  and so does a copy without the far-past RTL (`make test-far-past-source-f16`),
  which shows that the derivative's netlist carries that term.
- Hand-off views of both products by `make handoff` and `make handoff-f16`,
  the derivative's under cell and file names of its own (`_f16`), checked by
  `make check-handoff-names`. Read back in a wrapper at SS, TT and FF, every
  port of both levels and modes agrees with the layout within 2.8 ps
  (`doc/integration.rst`, sections 7 and 10).
- The speed grade (release 2.1): its limits copied unchanged, its source
  copy with the register slices at the south pins, the west capture, the
  retimed slice units and register-access paths and the bench's latency of
  9 cycles (`variants/f16g11/`), its own build folder and make targets
  (`make ... VARIANT=f16g11`, `make signoff-f16g11`), a trial placement of
  release 2.0's netlists at 0.909 ns and the worst paths by unit and class
  (`scripts/worst_paths.tcl`, `.py`), the slice port budgets at 0.909 ns on
  both sides (`doc/budgets.rst`, section 9), pins placed from release 2.0's
  layouts with a drop-in check of outline and pins, and its own hand-off
  names (`_f16_g11`). On its layouts every check of the project's own
  passes: flat timing, port budgets, insertion, SLVT share, idle power,
  scan, four-state, floorplan, channels and drop-in. A copy with one more
  egress stage fails the bench's latency check at 10 cycles, and a run with
  a failed assertion of the RTL fails the bench's pass rule.
- The minimum side of the status outputs of `u_slice2` at FF: a minimum
  budget of -20 ps, which the slice's hold floor supports, passes on the
  layouts of releases 1.3 and 2.0 as a check (those layouts are unchanged)
  and is the speed grade's budget (`doc/budgets.rst`, section 9.3).
- The two top mutant survivors of release 2.0 (descriptor refill search in
  `u_slice2`, open marker hold in `u_slice1`): no bench entry reached the
  drawn case in that slice. The derivative's bench now does, and sign-off's
  draw catches both (29 of 30 for `sab_top_f16`).
- The egress finding of release 1.3: against the slice views the top's
  egress outputs read less slack than in flat timing because of the port
  delays' reference register and clock reconvergence credited inside a slice.
  The integrator is to read the figure against the views
  (`runs/derivative_2_0.rst`, section 7; `make trace-egress`).

Open:

- Release 2.1 is not cut: the release runs (`signoff run --release`) of
  both speed-grade levels were not run, and the top's SIGNOFF PASS comes
  from a whole run after a configuration fix on the closing run's layouts,
  not from one `make signoff-f16g11`. At sign-off the top reads setup
  +14.1 ps and hold +4.5 ps, 0.9 and 0.5 ps under release 1.3's bands,
  which flat timing meets (+15.4 and +8.0 ps).
- The hand-off read-back of the speed grade's top misses the 5 ps target at
  its egress outputs, which the register slices' flops now launch inside the
  top: the views read 7.2 ps less setup slack at SS (one port) and 8.9 ps
  less hold slack at TT (21 ports) than the layout, on the pessimistic side.
  Every other port of both levels and modes agrees within 5 ps. The cause
  was not found (`runs/speed_2_1.rst`, section 12).
- Mutant survivors within the bars are listed with their reasons in the
  records; in the speed grade's slice four remain (section 13 of its
  record), one of which (the entry gate's clock inverted, which shortens the
  latency to 8 cycles) the bench would catch with a lower bound on the
  latency, which it does not have. Faults in two retimed functions of the
  slice (the scheduler's forwarded low borrow, the count of a whole freed
  region) are not caught by the bench.
- Left as in release 2.0 in the derivative: the slice's sign-off setup
  +14.8 ps against the +15 ps band (flat +15.7 ps), and the trees kept in
  their class. In both 1.0 GHz products `make check-port-budgets` still
  fails on the minimum side of the status outputs of `u_slice2` at FF under
  their 0 ps budget (release 2.0: `idle` 3.7 ps, `reg_rdata` 3.3 ps; release
  1.3: `reg_rdata` 7.9 ps); the -20 ps budget that passes on them is set for
  the speed grade only, since their layouts and constraints are not
  changed. Power and drop rest on the SRAMs' typical-only views and are
  estimates.

The derivative's figures below come from the closing run at b90e475 and the
runs made after it in its checkout at 2991aad (section 8 of the record),
the 48-flow design's from the closing run of release 1.3 at d5cf465. Later
commits change documents and the recorded figures, and 6d7508e, after the
release, extends one bench check over every flow pair (section 8.3).

## Targets and results

The targets of the specification are listed against the measured results
of the 1.1 GHz speed grade in the next table, from its closing run at
9ecab8e (the top from its whole run at 915f283 on the same layouts) and the project's checks on the same layouts.

| Target | Limit | Result, 1.1 GHz speed grade | Check |
|---|---|---|---|
| Core clock, slice | 1.1 GHz (0.909 ns), SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +24.1 ps (SS), hold +9.1 ps (FF), SIGNOFF PASS in the closing run | sign-off `sab_slice_f16_g11` |
| Core clock, top | 1.1 GHz (0.909 ns), SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +14.1 ps (SS), hold +4.5 ps (FF), SIGNOFF PASS | sign-off `sab_top_f16_g11` |
| Flat timing, every instance | no negative slack, func and shift; bands | setup +15.4 ps (SS), hold +16.5 ps (SS), +8.0 ps (FF) | `check-flat-timing` |
| Slice port budgets | both sides, func and shift; 10 ps inside | every group fits, least margin 21.9 ps (`out_tvalid`), minimum side 5.9 ps (`out_tdata` at FF) | `check-port-budgets` |
| Edge budgets | 450 ps west, 550 ps south with `outN_tready`, 3.5 ns ring | flat: west inputs +82.7 ps, `outN_tready` +31.9 ps, `outN_t*` +59.5 ps | `trace-pin`, sign-off `slack` |
| Clock insertion | at most 595 ps, level means balanced | 376.8 ps (SS), level means within 30 ps | `check-insertion` |
| SLVT share | at most 32% per level | slice 2.3%, top 10.8% | `check-slvt` |
| Idle power | at most 12.0% at SS and TT where the clock allows (specification: 15%) | 11.88% at SS, 8.34% at TT | `check-idle-power` |
| Static IR drop | 1.2% slice, 1.8% top, scaled macro powers | slice 0.29%, top 1.35% (estimates) | sign-off `ir` |
| Release latency | at most 9 cycles | 9 (one more egress stage fails the check at 10) | bench `latency`, `test-latency-stage` |
| Ingress throughput | 1 word per cycle | 1.000 | bench `workload` |
| Outlines and pins | release 2.0's | 137.70 x 220.32 um and 580.932 x 272.160 um, every pin as in release 2.0 | `check-dropin`, `check-slice`, `check-top` |
| Slice cell area | 4,285 to 4,605 um2 (drop-in band) | 4,526.2 um2, 29,354 cells; top 25,967 cells | synthesis, sign-off `size` |
| Scan, four-state reset | every chain shifts; no unknown control output | 8 slice chains of 1,044 to 1,045 flops, 9 top chains; four-state passes | `check-scan-*`, `check-fourstate*` |
| Mutants | 26 of 30, 14 of 20 | slice 26 of 30, 17 of 20; top 29 of 30, 19 of 20 | sign-off `mutants` |
| Hand-off views | within 5 ps at SS, TT and FF | within 5 ps at every port of both levels and modes but the top's egress outputs: 7.2 ps (setup, SS) and 8.9 ps (hold, TT), pessimistic; names checked | `check-handoff` |

The 64-flow derivative's targets were measured in the closing run of release
2.0, as the next table gives.

| Target | Limit | Result, 64-flow derivative | Check |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +14.8 ps (SS), hold +10.3 ps (FF), SIGNOFF PASS | sign-off `sab_slice_f16` |
| Core clock, top | 1.0 GHz, SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +26.1 ps (SS), hold +5.1 ps (FF), SIGNOFF PASS | sign-off `sab_top_f16` |
| Flat timing, every instance | no negative slack, func and shift; bands | setup +15.7 ps (SS), hold +27.2 ps (SS), +8.0 ps (FF) | `check-flat-timing` |
| Slice port budgets, maximum side | each group within its budget; 10 ps inside | every group fits in func and shift, least margin 10.3 ps (`out_tready`) | `check-port-budgets` |
| Slice port budgets, minimum side | each group within its budget | status outputs of `u_slice2` 3.7 ps under at FF; every other group fits | `check-port-budgets` (fails) |
| Edge budgets | 450 ps west inputs, 550 ps south outputs, 3.5 ns ring | met; egress outputs +5.7 ps against the views, +41.1 ps flat | sign-off `slack`, `trace-egress` |
| Clock insertion | at most 595 ps, level means balanced | 393.4 ps (SS), level means within 16.3 ps (SS) and 15.7 ps (FF) of the mean | `check-insertion` |
| SLVT share | at most 32% per level | slice 5.2%, top 3.4% | `check-slvt` |
| Static IR drop | 1.2% slice, 1.8% top | slice 0.27%, top 1.22% (estimates) | sign-off `ir` |
| Idle power | at most 12.0% of full load at SS and TT (specification: 15%) | 11.97% at SS, 7.92% at TT (14.11% and 8.18% before the recovery) | `check-idle-power` |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power only | as required | sign-off `routing`, `grid` |
| Ingress throughput | 1 word per cycle | 1.000 | bench `workload` |
| Release latency | at most 9 cycles | 8 | bench `latency` |
| Slice outline | 1.6:1 at 54% start, 29,500 to 31,200 um2 | 137.70 x 220.32 um, 30,338 um2 | `check-slice`, sign-off `goals` |
| Top outline | four slices, channels of at most 12 um, strip, at most 162,500 um2 | 580.932 x 272.160 um, 158,106 um2, channels 10.044 um | `check-top`, sign-off `goals` |
| Cells | slice 24,000, top 15,000 (plan) | slice 28,566 and top 16,924 at first synthesis (28,557 and 16,918 as sign-off counts them) | sign-off `size` |
| Scan | every chain shifts | 8 slice chains of 1,026 to 1,027 flops, 9 top chains | `check-scan-slice`, `check-scan-top` |
| Four-state reset | no unknown control output after reset | 270 checks pass on the patched RTL and on the final netlists | `check-fourstate`, `check-fourstate-layout` |
| Mutants | 26 of 30, 14 of 20 | slice 26 of 30, 18 of 20; top 27 of 30, 20 of 20 (release runs) | sign-off `mutants` |
| Recovery bounds | no cell added or moved; frozen ports, pins, outline, logic, placement, and the top's clock tree | 0 added, 0 moved, 4,603 and 2,345 resized; nothing frozen changed | sign-off `goals`, `frozen` |
| SRAM macros | 38 | 38 | netlists |
| Hand-off views | agree with the layout within 5 ps at SS, TT and FF | within 2.1 ps at every port of both levels and modes at SS, TT and FF, resets within 0.6 ps | `check-handoff` |

The 48-flow design's targets were measured in the closing run of release
1.3, as the next table gives.

| Target | Result, 48-flow design (release 1.3) |
|---|---|
| Core clock | slice setup +16.9 ps (SS), hold +9.3 ps (FF); top +26.9 ps, +6.1 ps; SIGNOFF PASS |
| Flat timing | setup +18.1 ps (SS), hold +24.7 ps (SS), +8.0 ps (FF) |
| Slice port budgets | maximum side: every group fits in func and shift, least margin 13.7 ps (egress); minimum side, measured in release 2.0: `reg_rdata` of `u_slice2` 7.9 ps under at FF |
| Clock insertion | 379.8 ps (SS), level means within 15.9 ps (SS) and 11.0 ps (FF) |
| SLVT share | slice 4.0%, top 4.2% |
| Static IR drop | slice 0.31%, top 1.23% (estimates) |
| Idle power | 11.35% at SS, 8.47% at TT |
| Outlines | slice 135.0 x 216.0 um, top 570.456 x 267.840 um, channels 10.152 um |
| Cells | slice 24,955, top 16,970 (synthesis of the patched copy) |
| Mutants | slice 27 of 30, 17 of 20; top 29 of 30, 20 of 20 |
| Hand-off views | within 2.8 ps at every port of both levels and modes at SS, TT and FF |

Power and drop rest on the SRAMs' typical-only views and are estimates.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command at both levels, the lock, design and bench checks of the ECO's
configuration (`signoff/sab_top_eco.toml`) on the copy that make patches, the
lock and design checks of the recovered levels' configurations
(`signoff/sab_slice_lp.toml`, `signoff/sab_top_lp.toml`) and of the
derivative's (`signoff/sab_slice_f16.toml`, `signoff/sab_top_f16.toml`)
and of the speed grade's (`signoff/sab_slice_f16_g11.toml`,
`signoff/sab_top_f16_g11.toml`), the derivative's bench at 64 and at 48
flows in the four-state simulator with its far-past mutant and the copy
without the far-past RTL, the speed grade's bench in the four-state
simulator with its copy of one more egress stage and its copy with a failed
assertion, the slice flow
through global placement with its floorplan, scan and equivalence checks,
the early constraint checks of both levels, the four-state reset check, and
each of the project's own checks on the bad input that it must reject. The
steps run in three lanes side by side within the machine's cores.
On a clean checkout of commit 2991aad, the release commit of 2.0, with 3
cores given to it (`CI_CORES=3`) beside a release run, it passed 15 of 15
steps in 34 minutes; the derivative's five steps took 55 seconds of that,
and the 48-flow top's function checks on one core the longest, 34 minutes.
On a clean checkout of commit 07a14c3, the records of release 2.0, with 14
cores and nothing beside it, it passed 15 of 15 steps in 17 minutes. With
the speed grade's steps, on a clean checkout of commit 932219d with 4 cores
(`CI_CORES=4`) beside a sign-off run, it passed 19 of 19 steps in 33
minutes.

`make signoff` rebuilds both levels of release 1.1 from a clean checkout to
GDS, applies the patches of `eco/` to a copy of the sources under
`build/sab_top_eco/source`, runs the ECO on the routed top (`make eco-top`),
runs the leakage recovery on the slice and on the top after its ECO
(`make lp-slice`, `make lp-top`), runs the sign-off command with `--record`
on both recovered levels (`sab_slice_lp`, `sab_top_lp`), and runs the
project's own checks and the power breakdown on the recovered layouts.
`make signoff-slice`, `signoff-top` and `signoff-top-eco` sign off the
layouts of releases 1.1 and 1.2 on their own.

`make signoff-f16` does the same for the 64-flow derivative in
`build/f16`: it makes the copy under `build/f16/source` with the patches of
`eco/` and `variants/f16/`, builds both levels from synthesis to GDS with
the top synthesized from that copy, runs the recovery on both, signs off
`sab_slice_f16` and `sab_top_f16` with `--record`, runs the project's own
checks, and runs the bench outside sign-off at 16 and 12 flows. Any target
takes the derivative with `VARIANT=f16` (`variants/f16/variant.mk` holds
every setting in which it differs).

`make signoff-f16g11` does the same for the 1.1 GHz speed grade in
`build/f16g11`, from the derivative's copy with the patches of
`variants/f16g11/` added, with the period and the changed slice budgets of
`constraints/speed_g11.sdc`, every pin placed from release 2.0's layouts,
and the drop-in check, the one-more-stage test and the assertion test among
its steps (`variants/f16g11/variant.mk`).

`make handoff` writes the integration views of both recovered levels in
modes `func` and `shift`, `make check-handoff` reads them back against the
layouts at SS, TT and FF, and `make check-handoff-names` checks the names of
every view. `make handoff-f16` writes the derivative's views into
`build/f16/handoff` under the suffix `_f16` in every cell and file name
(`doc/integration.rst`, sections 1 and 10), and `make handoff-f16g11` the
speed grade's into `build/f16g11/handoff` under `_f16_g11` (section 11).

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Verilator, `patch` and Python 3. The synthesis tool, the router, the
simulator and the equivalence checker, with their versions and the steps each one runs, are
listed in [tools/README.rst](tools/README.rst). `build/` is the only output
folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface and registers (`interface.rst`), design review (`design_review.rst`), budget record (`budgets.rst`), integration notes (`integration.rst`), layout pictures |
| `rtl/` | RTL: `common/` package and wrappers, `slice/` the slice partition, `top/` the top level |
| `sram/` | Simulation models of the three SRAM macros |
| `model/`, `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC of both levels, modes `func` and `shift`, and the speed grade's period and slice budgets (`speed_g11.sdc`) |
| `flow/` | Layout flow: `lib/` shared Tcl, `sab_slice/` and `sab_top/` stage scripts, `recovery/` the leakage recovery of both levels |
| `variants/` | The 64-flow derivative (`f16/`) and its 1.1 GHz speed grade (`f16g11/`): their patches of the copied sources, their settings (`variant.mk`) and the copies with faults that their tests must fail |
| `eco/` | Patches of release 1.2 to the RTL, model and bench, and the registers of its ECO |
| `tools/` | Tool commands, synthesis script, hooks, tool versions |
| `scripts/` | The project's own checks (floorplan, channels, flat timing, port budgets, insertion and balance, SLVT share, idle power, scan shift, four-state reset, hand-off read-back) and the power breakdown |
| `signoff/` | Sign-off configurations, locked limits, `pending` (the one list of open items, bench misses included, since the sign-off command reads one) and `signoff.csv` figures in `runs/` |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's checks are seen to fail on |
