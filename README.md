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

The design is **signed off** and this is **release 1.2**, commit d8386e2.
Release 1.2 adds the far-past discard (`doc/interface.rst`, section 4.4) as a
functional ECO on the routed top of release 1.1: `rtl/` keeps its release
1.1 content, the change stands as patches in `eco/`, and a make stage after
the frozen flow brings the new logic into the routed top
(`runs/eco_1_2.rst`). `make signoff` on a clean checkout rebuilt both levels
of release 1.1, ran the ECO, gave SIGNOFF PASS for `sab_slice` and
`sab_top_eco` with `--record`, and passed every check of the project's own
on the ECO's layout. The frozen top of release 1.1 (`sab_top`) was built as
the ECO's start in that run and was not signed off again; its sign-off stands
from release 1.1, and `make signoff-top` repeats it. In the same checkout the
release runs (`signoff run --release` on `sab_slice` and `sab_top_eco`) gave
SIGNOFF PASS, and `make handoff` and `make check-handoff` read every port of
both levels of the ECO's views back within 2.8 ps of the layout.

| Release | Commit | Changes | Verdict |
|---|---|---|---|
| 1.0 | 6dd415c | First signed-off layout of both levels, hand-off views | SIGNOFF PASS at both levels, release runs passed (`runs/release_1_0.rst`) |
| 1.1 | b7ed5cc | Port buffers kept at their pins, hold padding only under the margin, shift port budgets, read-back of both levels and modes, reset arcs of the top's views | SIGNOFF PASS at both levels, release runs passed, hand-off read-back passed (`runs/release_1_1.rst`) |
| 1.2 | d8386e2 | Far-past discard, as an ECO on the routed top of release 1.1 | SIGNOFF PASS for `sab_slice` and `sab_top_eco`, release runs passed, hand-off read-back passed (`runs/eco_1_2.rst`) |

A checkout of 6dd415c or b7ed5cc builds its release with `make signoff`.
For release 1.2, a checkout of b7ed5cc was built again to its final layouts,
whose DEFs are identical to those that the ECO starts from; its sign-off was
not run again.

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
  fan-in cone of the one changed register (167 cells added, 41 removed, no
  start cell moved or resized), within the bounds set before it ran, and a
  frozen check that finds ports, pins, outline, clock tree and placement
  unchanged. The four-state reset check also runs on the final netlists.
- Clock balance: the top's tree balances its flops to the slices' mean
  register latency, which the slice views carry, and is built of the slice's
  SLVT buffers (`runs/closure.rst`).
- Port budgets: one set for all four slices, every group within its budget
  in modes `func` and `shift` (`doc/budgets.rst`).
- Hand-off views of both levels and both modes by `make handoff`, with
  pin-safe abstracts and integration notes (`doc/integration.rst`, section 8
  for what release 1.2 changed). Read back in a wrapper, every port of both
  levels agrees with the layout within 2.8 ps in both modes; the top's reset
  inputs carry their bound, with the registers' clock latency put back into
  their check arcs.

Open:

- No target of the specification is open. Not checked: the views' TT corner
  is not read back, the minimum port budgets of mode `shift` are not
  measured, and power and drop rest on the SRAMs' typical-only views and are
  estimates. The slice's six and the top's one surviving mutants are listed
  with the reason found for each (`runs/slice_signoff_2.rst`,
  `runs/closure.rst`, `runs/eco_1_2.rst`), within the mutant bars. No mutant
  fell in the new far-past term, and the bench has no directed case of a
  packet close behind a discarded frame start of its flow
  (`runs/eco_1_2.rst`, section 8).

The figures below come from the closing run at commit d8386e2, the release
commit; the release runs and the hand-off read-back were made in the same
checkout. Later commits change documents only.

## Targets and results

The targets of the specification are listed against the measured results in
the next table.

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, SS, 5% OCV | setup +18.4 ps (SS), hold +8.8 ps (FF), SIGNOFF PASS | sign-off `sab_slice` |
| Core clock, top | 1.0 GHz, SS, 5% OCV | setup +40.1 ps (SS), hold +6.1 ps (FF), SIGNOFF PASS | sign-off `sab_top_eco` |
| Flat timing, every instance | no negative slack, func and shift | setup +19.1 ps (SS), hold +24.7 ps (SS), +8.0 ps (FF) | `check-flat-timing` |
| Slice port budgets | each group within its budget | every group fits in func and shift, least margin 15.1 ps (egress) | `check-port-budgets` |
| Clock insertion | at most 595 ps | 374.5 ps (SS), level means within 11.8 ps (SS) and 9.7 ps (FF) of the mean | `check-insertion` |
| SLVT share | at most 32% per level | slice 6.2%, top 7.7% | `check-slvt` |
| Static IR drop | 1.2% slice, 1.8% top | slice 0.31%, top 1.23% (estimates) | sign-off `ir` |
| Idle power | at most 15% of full load | 13.7% at SS, 8.7% at TT | `check-idle-power` |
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
| ECO of release 1.2 | cells added at most 184, removed 41, moved 0, nets rerouted 570; frozen ports, pins, outline, clock tree, placement | 167, 41, 0, 501; nothing frozen changed | sign-off `goals`, `frozen` |
| SRAM macros | 38 | 38 | netlists |
| Hand-off views | agree with the layout within 5 ps | within 2.8 ps at every port of both levels and modes, resets within 0.8 ps | `check-handoff` |

Power and drop rest on the SRAMs' typical-only views and are estimates.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command at both levels, the lock, design and bench checks of the ECO's
configuration (`signoff/sab_top_eco.toml`) on the copy that make patches, the
slice flow through global placement with its floorplan, scan and equivalence
checks, the early constraint checks of both levels, the four-state reset
check, and each of the project's own checks on the bad input that it must
reject. The steps run in three lanes side by side within the machine's
cores. On a clean checkout of commit f50349c, with 5
cores given to it (`CI_CORES=5`) and a sign-off release run going on beside
it, it passed 9 of 9 steps in 20 minutes.

`make signoff` rebuilds both levels of release 1.1 from a clean checkout to
GDS, applies the patches of `eco/` to a copy of the sources under
`build/sab_top_eco/source`, runs the ECO on the routed top (`make eco-top`),
runs the sign-off command with `--record` on the slice and on the top after
its ECO (`sab_top_eco`), and runs the project's own checks on the ECO's
layout. `make signoff-top` signs off the frozen top of release 1.1 on its
own. `make handoff` writes the integration views of both levels in modes
`func` and `shift`, the top's from the ECO, and `make check-handoff` reads
them back against the layouts (`doc/integration.rst`).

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
| `flow/` | Layout flow: `lib/` shared Tcl, `sab_slice/` and `sab_top/` stage scripts |
| `tools/` | Tool commands, synthesis script, hooks, tool versions |
| `scripts/` | The project's own checks (floorplan, channels, flat timing, port budgets, insertion and balance, SLVT share, idle power, scan shift, four-state reset, hand-off read-back) |
| `signoff/` | Sign-off configurations, locked limits, `pending` (the one list of open items, bench misses included, since the sign-off command reads one) and `signoff.csv` figures in `runs/` |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's checks are seen to fail on |
