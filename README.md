# Stream alignment buffer

The stream alignment buffer (`sab_top`) aligns SMPTE ST 2110 video and audio
flows from one 256-bit AXI4-Stream ingress to the studio's PTP-derived media
clock ahead of an IP production switcher's switching matrix. It stamps every
packet with a 48-bit presentation time in 27 MHz units, holds it in one of four
slices and releases it on that slice's egress stream when the time base
reaches it, tagging a frame drop or repeat when a flow's offset leaves its
window. It is built in ASAP7 for a 1.0 GHz core clock as a slice partition
(`sab_slice`, 9 SRAM macros) placed four times plus top logic (2 SRAM macros),
about 111,000 cells in all, and carries 48 flows (`FLOWS` = 12 a slice).

![Routed top level](doc/images/sab_top.png)

![Routed slice](doc/images/sab_slice.png)

## Status

The design is **signed off** and this is **release 1.3**, commit 1d21292.
Release 1.3 recovers leakage on the signed-off layouts of release 1.2 at both
levels: cells with slack to give move to a slower threshold class of the same
footprint (SLVT to LVT to RVT) in scripted rounds on the routed databases,
and the slice's clock buffers that drive sinks move from SLVT to LVT, with
function, registers, ports, pins, outlines, places and wires unchanged
(`runs/power_1_3.rst`). `make signoff` on a clean checkout of d5cf465
rebuilt both levels of release 1.1, ran the ECO of release 1.2 and the
recovery of release 1.3, gave SIGNOFF PASS for `sab_slice_lp` and
`sab_top_lp` with `--record`, and passed every check of the project's own on
the recovered layouts. Leakage at SS fell from 1.862 to 0.895
mW over all cells, and idle power from 13.7% to 11.35% of full-load cell
power at SS (target 12.0%) and from 8.7% to 8.47% at TT.

The layouts of release 1.1 (`sab_top`) and release 1.2 (`sab_slice`,
`sab_top_eco`) were built as the recovery's starts in that run and were not
signed off again; their sign-offs stand from releases 1.1 and 1.2, and
`make signoff-slice`, `signoff-top` and `signoff-top-eco` repeat them.
In the checkout of the closing run, at the release commit 1d21292 and with
nothing rebuilt, the release runs (`signoff run --release` on `sab_slice_lp`
and `sab_top_lp`) gave SIGNOFF PASS with every recorded figure matched, the
top's with its clock tree among the frozen items, and `make handoff`,
`make check-handoff` and `make test-handoff` passed on the recovered views.
The layout pictures above are those of the recovered levels, unchanged from
release 1.2 since no cell or wire moved.

| Release | Commit | Changes | Verdict |
|---|---|---|---|
| 1.0 | 6dd415c | First signed-off layout of both levels, hand-off views | SIGNOFF PASS at both levels, release runs passed (`runs/release_1_0.rst`) |
| 1.1 | b7ed5cc | Port buffers kept at their pins, hold padding only under the margin, shift port budgets, read-back of both levels and modes, reset arcs of the top's views | SIGNOFF PASS at both levels, release runs passed, hand-off read-back passed (`runs/release_1_1.rst`) |
| 1.2 | d8386e2 | Far-past discard, as an ECO on the routed top of release 1.1 | SIGNOFF PASS for `sab_slice` and `sab_top_eco`, release runs passed, hand-off read-back passed (`runs/eco_1_2.rst`) |
| 1.3 | 1d21292 | Leakage recovery by threshold class on the signed-off layouts of both levels | SIGNOFF PASS for `sab_slice_lp` and `sab_top_lp`, release runs passed, hand-off read-back passed (`runs/power_1_3.rst`) |

A checkout of 6dd415c, b7ed5cc or d8386e2 builds its release with
`make signoff`. In the closing run of release 1.3 the rebuilt slice and the
rebuilt top after the ECO had final DEFs identical to those that release 1.2
signed off, so the recovery started from the signed-off layouts.

Closed:

- Specification, interface, design review (`doc/`), reference model and a
  self-checking top-level bench of twelve runs that pass in the compiled and
  the four-state simulator, with coverage and mutant bars met at both levels.
- Both levels from synthesis to a merged GDS by a make-driven flow, signed off
  at both levels by the sign-off command, with flat timing, port budgets,
  clock insertion and balance, SLVT share, idle power, scan shift, four-state
  reset, floorplan, outline and channel checks of the project's own, each seen
  to fail on a bad input.
- Far-past discard of release 1.2: patches of the RTL, the reference model
  and the bench in `eco/`, an ECO stage on the routed top that replaces the
  fan-in cone of the one changed register, within the bounds set before it
  ran (`runs/eco_1_2.rst`).
- Leakage recovery of release 1.3: a breakdown of cell power by level, group,
  threshold class and role with the slack of the cells that leak
  (`make power-breakdown`), recovery stages at both levels (`make lp-slice`,
  `make lp-top`) that keep setup and hold guard bands at both corners, and
  sign-off configurations that prove the function unchanged against the
  netlists of release 1.2 and find ports, pins, outline, logic and placement
  unchanged at both levels and the top's clock tree unchanged, with no cell
  added or moved.
- Clock balance: the top's tree balances its flops to the slices' mean
  register latency, which the slice views carry (`runs/closure.rst`). The
  recovery moved the slices' registers about 5 ps later and left the top's
  tree as it was; the level means stay within the balance bound.
- Port budgets: one set for all four slices, every group within its budget
  in modes `func` and `shift` (`doc/budgets.rst`).
- Hand-off views of both levels and both modes by `make handoff`, with
  pin-safe abstracts and integration notes (`doc/integration.rst`, section 9
  for what release 1.3 changed). Read back in a wrapper, every port of both
  recovered levels agrees with the layout within 2.8 ps in both modes at
  SS, TT and FF, the reset inputs within 0.8 ps. The TT corner was read
  back after the release, on its layouts (`doc/integration.rst`, section 7).

Open:

- No target of the specification or of release 1.3 is open. Not checked:
  the minimum port budgets of mode `shift` are not measured, and power and drop rest on the SRAMs'
  typical-only views and are estimates. The slice's six and the top's one
  surviving mutants are listed with the reason found for each
  (`runs/slice_signoff_2.rst`, `runs/closure.rst`, `runs/eco_1_2.rst`),
  within the mutant bars. No mutant fell in the far-past term of release
  1.2, and the bench has no directed case of a packet close behind a
  discarded frame start of its flow (`runs/eco_1_2.rst`, section 9); `tb/`,
  `model/` and `eco/` are locked at their release 1.2 content.
- Left as it was by the recovery: the top's clock tree, which keeps its SLVT
  class (moved, it took the top's hold or the egress port budget under
  their bands), so most of the top's idle power (its tree and flops,
  clocked while idle) is unchanged; hold and repair buffers, which were
  neither removed nor downsized. The top's egress outputs keep 13.3 ps of
  setup slack at SS against the top's constraints when timed with the
  slice views, against 51.9 ps in release 1.2; flat timing, from which the
  bands are read, keeps +20.6 ps at the top's endpoints
  (`runs/power_1_3.rst`, section 6; `doc/integration.rst`, section 9).

The figures below come from the closing run at commit d5cf465. Commit
1d21292, the release commit, adds the top's clock tree to the frozen items
of `sab_top_lp` and changes nothing else that the run built or read; the
release runs were made at 1d21292 in the checkout of the closing run, on its
layouts, and the hand-off read-back in the same checkout. Later commits
change documents and the recorded figures only.

## Targets and results

The targets of the specification are listed against the measured results in
the next table.

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, SS, 5% OCV; release 1.3 bands +15 ps setup, +5 ps hold | setup +16.9 ps (SS), hold +9.3 ps (FF), SIGNOFF PASS | sign-off `sab_slice_lp` |
| Core clock, top | 1.0 GHz, SS, 5% OCV; release 1.3 bands +15 ps setup, +5 ps hold | setup +26.9 ps (SS), hold +6.1 ps (FF), SIGNOFF PASS | sign-off `sab_top_lp` |
| Flat timing, every instance | no negative slack, func and shift; release 1.3 bands | setup +18.1 ps (SS), hold +24.7 ps (SS), +8.0 ps (FF) | `check-flat-timing` |
| Slice port budgets | each group within its budget; release 1.3: 10 ps inside | every group fits in func and shift, least margin 13.7 ps (egress) | `check-port-budgets` |
| Clock insertion | at most 595 ps, level means balanced | 379.8 ps (SS), level means within 15.9 ps (SS) and 11.0 ps (FF) of the mean | `check-insertion` |
| SLVT share | at most 32% per level | slice 4.0%, top 4.2% | `check-slvt` |
| Static IR drop | 1.2% slice, 1.8% top | slice 0.31%, top 1.23% (estimates) | sign-off `ir` |
| Idle power | at most 15% of full load; release 1.3: 12.0% at SS, no more than 8.7% at TT | 11.35% at SS, 8.47% at TT | `check-idle-power` |
| Leakage (release 1.3) | each level below release 1.2 at SS | slices 1.533 to 0.687 mW, top 0.329 to 0.208 mW (SS, all four slices together) | `power-breakdown` |
| Full-load cell power (release 1.3) | no higher than release 1.2 at SS and TT | 37.630 to 35.915 mW (SS), 44.214 to 43.583 mW (TT) | `check-idle-power` |
| Recovery bounds (release 1.3) | no cell added or moved; power at most 45.644 (slice) and 197.807 mW (top); frozen ports, pins, outline, logic, placement, and the top's clock tree | 0 added, 0 moved, 3,575 and 2,314 resized; 45.580 and 197.503 mW; nothing frozen changed | sign-off `goals`, `frozen` |
| Ingress throughput | 1 word per cycle | 1.000 | bench `workload` |
| Release latency | at most 9 cycles | 8 | bench `latency` |
| Compare-and-pick | two cycles | two (eligible vector, pick) | RTL, bench `release` |
| Slice outline | 1.6:1 at 54% start, 28,500 to 29,800 um2 | 135.0 x 216.0 um, 29,160 um2 | `check-slice`, sign-off `goals` |
| Top outline | four slices, channels of at most 12 um, strip, at most 155,000 um2 | 570.456 x 267.840 um, 152,790 um2, channels 10.152 um | `check-top`, sign-off `goals` |
| Scan | every chain shifts | 8 slice chains, 9 top chains | `check-scan-slice`, `check-scan-top` |
| Four-state reset | no unknown control output after reset | 270 checks pass on the patched RTL and on the final netlists | `check-fourstate`, `check-fourstate-layout` |
| Mutants | 85% of all, 70% of control | slice 27 of 30, 17 of 20; top (patched) 29 of 30, 20 of 20 | sign-off `mutants` |
| Cells | slice 24,000, top 15,000 | slice 24,955, top 16,970 (synthesis of the patched copy) | sign-off `size` |
| Far-past discard | `off < -MAX_OFFSET` discarded, from release 1.2 | limits, frame start, -2^31, writes in mid-traffic, zero and negative limits pass | bench `tags` then `far_past` |
| SRAM macros | 38 | 38 | netlists |
| Hand-off views | agree with the layout within 5 ps | within 2.8 ps at every port of both levels and modes at SS, TT and FF, resets within 0.8 ps | `check-handoff` |

Power and drop rest on the SRAMs' typical-only views and are estimates.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command at both levels, the lock, design and bench checks of the ECO's
configuration (`signoff/sab_top_eco.toml`) on the copy that make patches, the
lock and design checks of the recovered levels' configurations
(`signoff/sab_slice_lp.toml`, `signoff/sab_top_lp.toml`), the slice flow through global placement with its floorplan, scan and equivalence
checks, the early constraint checks of both levels, the four-state reset
check, and each of the project's own checks on the bad input that it must
reject. The steps run in three lanes side by side within the machine's
cores. On a clean checkout of commit a00fa3e, with 5
cores given to it (`CI_CORES=5`) and a sign-off run going on beside it, it
passed 10 of 10 steps in 21 minutes. On a clean checkout of commit abb4d06,
the documents of release 1.3, with 14 cores and nothing beside it, it
passed 10 of 10 steps in 16 minutes.

`make signoff` rebuilds both levels of release 1.1 from a clean checkout to
GDS, applies the patches of `eco/` to a copy of the sources under
`build/sab_top_eco/source`, runs the ECO on the routed top (`make eco-top`),
runs the leakage recovery on the slice and on the top after its ECO
(`make lp-slice`, `make lp-top`), runs the sign-off command with `--record`
on both recovered levels (`sab_slice_lp`, `sab_top_lp`), and runs the
project's own checks and the power breakdown on the recovered layouts.
`make signoff-slice`, `signoff-top` and `signoff-top-eco` sign off the
layouts of releases 1.1 and 1.2 on their own. `make handoff` writes the
integration views of both recovered levels in modes `func` and `shift`,
`make check-handoff` reads them back against the layouts, and
`make check-handoff-names` checks the names of every view. With
`VARIANT=f16` the 64-flow derivative's views carry the suffix `_f16` in
every cell and file name (`doc/integration.rst`, section 1).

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
| `tools/` | Tool commands, synthesis script, hooks, tool versions |
| `scripts/` | The project's own checks (floorplan, channels, flat timing, port budgets, insertion and balance, SLVT share, idle power, scan shift, four-state reset, hand-off read-back) and the power breakdown |
| `signoff/` | Sign-off configurations, locked limits, `pending` (the one list of open items, bench misses included, since the sign-off command reads one) and `signoff.csv` figures in `runs/` |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's checks are seen to fail on |
