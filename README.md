# Stream alignment buffer

The stream alignment buffer (`sab_top`) aligns SMPTE ST 2110 video and audio
flows from one 256-bit AXI4-Stream ingress to the studio's PTP-derived media
clock ahead of an IP production switcher's switching matrix. It stamps every
packet with a 48-bit presentation time in 27 MHz units, holds it in one of four
slices and releases it on that slice's egress stream when the time base
reaches it, tagging a frame drop or repeat when a flow's offset leaves its
window. It is built in ASAP7 for a 1.0 GHz core clock as a slice partition
(`sab_slice`, 9 SRAM macros) placed four times plus top logic (2 SRAM macros),
about 111,000 cells in all. Two products build from the same sources: the
48-flow design (`FLOWS` = 12 a slice) and the 64-flow derivative (`FLOWS` =
16, `make ... VARIANT=f16`), which carries the front-end chip's 64 flows.

![Routed top level, 64-flow derivative](doc/images/sab_top_f16.png)

![Routed slice, 64-flow derivative](doc/images/sab_slice_f16.png)

The 48-flow design's pictures are `doc/images/sab_top.png` and
`doc/images/sab_slice.png`.

## Status

Both products are **signed off**:

- the 48-flow design at **release 1.3**, commit 1d21292 (`sab_slice_lp`,
  `sab_top_lp`);
- the 64-flow derivative at **release 2.0**, commit 2991aad
  (`sab_slice_f16`, `sab_top_f16`).

Release 2.0 takes the derivative from synthesis to sign-off with the flow of
release 1.3, whose scripts and Makefile take the product as a setting
(`runs/derivative_2_0.rst`). The derivative's slice synthesized to 28,566
cells against the 24,000 of the plan, recorded as it is, which gives a
137.70 x 220.32 um slice and a 580.932 x 272.160 um die. `make signoff-f16`
on a clean checkout of b90e475 rebuilt both levels, gave SIGNOFF PASS for
`sab_slice_f16` and `sab_top_f16` with `--record`, and passed all 22 steps
in 111 minutes. The release commit 2991aad adds to b90e475 the minimum
side of the port budget check, the egress trace, a lighter CI step,
documents and bench checks for three mutant survivors, and nothing that the
layouts read. In the closing run's checkout at 2991aad,
`signoff run --release` gave SIGNOFF PASS for
`sab_slice_f16` (record 16 of 16, 43 minutes) and `sab_top_f16` (record 17
of 17, frozen 7 of 7, 39 minutes), and `make handoff-f16`,
`check-handoff-f16` and `test-handoff-f16` passed on the derivative's
views.

The flow change left the 48-flow design as released. A clean `make signoff`
of it at 65bcbda rebuilt final DEFs of every level byte-identical to those
that release 1.3 signed off and gave SIGNOFF PASS for `sab_slice_lp` and
`sab_top_lp` again, with the figures of release 1.3 (17 of 17 steps, 99
minutes). In that checkout at b90e475 the recovery stages ran again on
their changed scripts and gave the same DEFs.

| Release | Commit | Changes | Verdict |
|---|---|---|---|
| 1.0 | 6dd415c | First signed-off layout of both levels, hand-off views | SIGNOFF PASS at both levels, release runs passed (`runs/release_1_0.rst`) |
| 1.1 | b7ed5cc | Port buffers kept at their pins, hold padding only under the margin, shift port budgets, read-back of both levels and modes, reset arcs of the top's views | SIGNOFF PASS at both levels, release runs passed, hand-off read-back passed (`runs/release_1_1.rst`) |
| 1.2 | d8386e2 | Far-past discard, as an ECO on the routed top of release 1.1 | SIGNOFF PASS for `sab_slice` and `sab_top_eco`, release runs passed, hand-off read-back passed (`runs/eco_1_2.rst`) |
| 1.3 | 1d21292 | Leakage recovery by threshold class on the signed-off layouts of both levels | SIGNOFF PASS for `sab_slice_lp` and `sab_top_lp`, release runs passed, hand-off read-back passed (`runs/power_1_3.rst`) |
| 2.0 | 2991aad | The 64-flow derivative (`FLOWS` = 16), synthesis to sign-off, beside the 48-flow design of release 1.3 | SIGNOFF PASS for `sab_slice_f16` and `sab_top_f16`, release runs passed, hand-off read-back passed at SS, TT and FF (`runs/derivative_2_0.rst`) |

A checkout of any release commit builds its release with `make signoff`, and
from 2.0 on the derivative with `make signoff-f16`.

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
- The egress finding of release 1.3: against the slice views the top's
  egress outputs read less slack than in flat timing because of the port
  delays' reference register and clock reconvergence credited inside a slice.
  The integrator is to read the figure against the views
  (`runs/derivative_2_0.rst`, section 7; `make trace-egress`).

Open:

- The minimum side of the slice port budgets, measured for the first time
  in this release (`doc/budgets.rst`, section 8), misses at the status
  outputs of `u_slice2` at FF in both modes, so `make check-port-budgets`
  fails on both products: in the derivative `idle` and `reg_rdata` use 3.7
  and 3.3 ps less than their 0 ps minimum budget, and in the 48-flow design
  of release 1.3 `reg_rdata` uses 7.9 ps less. Flat hold holds on these
  paths by more than 60 ps, so no path fails. The top's registers that
  capture them are clocked up to 17 ps after that slice's mean clock arrival
  with about 12 ps of delay between. The budget was not moved and the top
  not changed in this release.
- Guard bands at sign-off: the derivative's slice reads +14.8 ps of setup
  at sign-off, 0.2 ps under release 1.3's band of +15 ps, while flat timing
  reads +15.7 ps. A recovery band of 17 ps gave +16.1 ps but idle power at
  the 12.0% limit (12.00%), so the release keeps 16 ps
  (`runs/derivative_2_0.rst`, section 6).
- Left as it was in the derivative: the clock trees of both levels keep
  their class (moved, they spent the egress port margins), so the slices'
  trees hold half of their leakage, and idle power stands at 11.97% at SS,
  0.03 points under the target. The 48-flow design's top tree keeps its
  class as in release 1.3. Hold and repair buffers were neither removed
  nor downsized. Power and drop rest on the SRAMs' typical-only views and are
  estimates.
- Mutant survivors within the bars are listed with their reasons
  (`runs/derivative_2_0.rst`, section 8.1, and the earlier records for the
  48-flow design). Two of the derivative's top survivors (the refill search
  of the descriptor queue in `u_slice2`, the open marker of `u_slice1`'s
  write side) survive sign-off's draw although the bench fails on each when
  it is applied by hand to that slice's RTL, in both simulators; the cause
  was not found.

The derivative's figures below come from the closing run at b90e475 and the
runs made after it in its checkout at 2991aad (section 8 of the record),
the 48-flow design's from the closing run of release 1.3 at d5cf465. Later
commits change documents and the recorded figures, and 6d7508e, after the
release, extends one bench check over every flow pair (section 8.3).

## Targets and results

The targets of the specification are listed against the measured results
of the 64-flow derivative in the next table.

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
derivative's (`signoff/sab_slice_f16.toml`, `signoff/sab_top_f16.toml`), the
derivative's bench at 64 and at 48 flows in the four-state simulator with
its far-past mutant and the copy without the far-past RTL, the slice flow
through global placement with its floorplan, scan and equivalence checks,
the early constraint checks of both levels, the four-state reset check, and
each of the project's own checks on the bad input that it must reject. The
steps run in three lanes side by side within the machine's cores.
On a clean checkout of commit 2991aad, the release commit of 2.0, with 3
cores given to it (`CI_CORES=3`) beside a release run, it passed 15 of 15
steps in 34 minutes; the derivative's five steps took 55 seconds of that,
and the 48-flow top's function checks on one core the longest, 34 minutes.
On a clean checkout of commit 07a14c3, the records of release 2.0, with 14
cores and nothing beside it, it passed 15 of 15 steps in 17 minutes.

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

`make handoff` writes the integration views of both recovered levels in
modes `func` and `shift`, `make check-handoff` reads them back against the
layouts at SS, TT and FF, and `make check-handoff-names` checks the names of
every view. `make handoff-f16` writes the derivative's views into
`build/f16/handoff` under the suffix `_f16` in every cell and file name
(`doc/integration.rst`, sections 1 and 10).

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
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Layout flow: `lib/` shared Tcl, `sab_slice/` and `sab_top/` stage scripts, `recovery/` the leakage recovery of both levels |
| `variants/` | The 64-flow derivative: its patches of the copied sources, its settings (`f16/variant.mk`) and its far-past mutant |
| `eco/` | Patches of release 1.2 to the RTL, model and bench, and the registers of its ECO |
| `tools/` | Tool commands, synthesis script, hooks, tool versions |
| `scripts/` | The project's own checks (floorplan, channels, flat timing, port budgets, insertion and balance, SLVT share, idle power, scan shift, four-state reset, hand-off read-back) and the power breakdown |
| `signoff/` | Sign-off configurations, locked limits, `pending` (the one list of open items, bench misses included, since the sign-off command reads one) and `signoff.csv` figures in `runs/` |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's checks are seen to fail on |
