# Stream alignment buffer

The stream alignment buffer (`sab_top`) aligns SMPTE ST 2110 video and audio
flows from one 256-bit AXI4-Stream ingress to the studio's PTP-derived media
clock ahead of an IP production switcher's switching matrix. It stamps every
packet with a 48-bit presentation time in 27 MHz units, holds it in one of four
slices and releases it on that slice's egress stream when the time base
reaches it, tagging a frame drop or repeat when a flow's offset leaves its
window. It is built in ASAP7 for a 1.0 GHz core clock as a slice partition
(`sab_slice`, 9 SRAM macros) placed four times plus top logic (2 SRAM macros).

![Placed top level](doc/images/sab_top.png)

## Status

The design is **not signed off**. The slice partition gave SIGNOFF PASS in
its second whole run (`runs/slice_signoff_2.rst`); the top level has had
one whole run, which failed, and its open items are listed in
`signoff/pending` with their figures. RTL freeze is declared at commit
824056a: the RTL has not changed since, and later RTL changes need a reason
from a report, a review finding or a failing test.

Closed:

- Specification, interface, design review (`doc/`), reference model and a
  self-checking top-level bench of twelve runs that pass in the compiled and
  the four-state simulator, with coverage and mutant bars met at both levels.
- Both levels from synthesis to a merged GDS by a make-driven flow, with
  floorplan, macro and pin placement, power grid, scan and clock structure
  written as scripts; flat timing, insertion, SLVT, idle power, scan shift,
  four-state reset, floorplan and channel checks of the project's own.
- The slice's port budgets rebudgeted once from flat timing (budget record in
  `doc/budgets.rst`).
- `FLOWS` is 12, set from the first synthesis to bring the slice nearest its
  planned 24,000 cells, so the block carries 48 flows (`runs/flows_choice.rst`).
- Both levels placed on the designed floorplan within 5% of the period at SS:
  placement WNS -0.1 ps for the slice and -38.9 ps for the top, on the rebuild
  of commit 90fbbc9 (`runs/runs.rst`).

Open (rows of `signoff/pending`):

- Top sign-off: the ring reset crossing (synthesis folds the test bypass of
  the ring reset synchronizer into a complex gate), 70 undecided register
  states in the RTL comparison, the levels check (the top has not been rerun
  on the signed-off slice) and the record row.
- Flat timing of the rebudgeted top as the committed flow rebuilds it: setup
  -28.2 ps at SS on `out3_tkeep[0]` and hold -38.9 ps (SS) / -19.9 ps (FF) on
  ingress registers. The top before the rebudget met flat timing.
- Port budgets: the egress outputs use up to 785 ps of 650 ps because the top
  pads those nets for hold, and the rebuilt top's flops sit late enough that
  `reg_addr` exceeds its 350 ps.

The figures below come from commit 90fbbc9: the project's own checks ran on
both levels rebuilt from it (`make checks BUILD=...`), the slice sign-off run
2 on the slice built from it. The top's sign-off figures come from its one
whole run, on the top as it stood before the rebudget, and from later
`--only` runs on that layout.

## Targets and results

The targets of the specification are listed against the measured results in
the table below.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, SS, 5% OCV | setup +42.3 ps, hold +7.4 ps (FF), SIGNOFF PASS | slice sign-off run 2 |
| Core clock, top | 1.0 GHz, SS, 5% OCV | setup +46.3 ps, hold +7.0 ps (FF) | top sign-off run 1 (before the rebudget) |
| Flat timing, both levels | no negative slack | setup -28.2 ps, hold -38.9 ps (SS) | `check-flat-timing`, rebudgeted top |
| Ingress throughput | 1 word per cycle | 1.000 | bench `workload` |
| Release latency | at most 9 cycles | 8 | bench `latency` |
| Compare-and-pick | two cycles | two (eligible vector, pick) | RTL, bench `release` |
| Clock insertion | at most 595 ps | 500.4 ps | `check-insertion` |
| SLVT share | at most 32% per level | slice 4.8%, top 5.1% | `check-slvt` |
| Static IR drop | 1.2% slice, 1.8% top | slice 0.32%, top 1.23% (estimates) | slice run 2, top `--only ir` |
| Idle power | at most 15% of full load | 13.3% at SS, 8.8% at TT | `check-idle-power` |
| Slice outline | 1.6:1, 54% start | 135.0 x 216.0 um, 54.2% | `check-slice` |
| Plain channels | at most 12 um | 10.15 um | `check-top` |
| Scan | every chain shifts | 8 slice chains, 9 top chains | `check-scan-slice`, `check-scan-top` |
| Cells | slice 24,000, top 15,000 | slice 24,955, top 16,743 | synthesis, sign-off runs |
| SRAM macros | 38 | 38 | netlists |

Power and drop rest on the SRAMs' typical-only views and are estimates. The
run records in `runs/` give the causes, fixes and figures of each run.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command at both levels, the slice flow through global placement with its
floorplan, scan and equivalence checks, the early constraint checks of both
levels, the four-state reset check, and each of the project's own checks on
the bad input that it must reject. It takes about 25 minutes, most of it in
the two mutant checks. `make signoff` rebuilds both levels from a clean
checkout to GDS and runs the sign-off command on the slice and then the top,
and the project's own scripts on the result. `make handoff` writes the
integration views (`doc/integration.rst`).

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Verilator and Python 3. The synthesis tool, the router, the simulator and the
equivalence checker, with their versions and the steps each one runs, are
listed in [tools/README.rst](tools/README.rst). `build/` is the only output
folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface and registers (`interface.rst`), design review (`design_review.rst`), budget record |
| `rtl/` | RTL: `common/` package and wrappers, `slice/` the slice partition, `top/` the top level |
| `sram/` | Simulation models of the three SRAM macros |
| `model/`, `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Layout flow: `lib/` shared Tcl, `sab_slice/` and `sab_top/` stage scripts |
| `tools/` | Tool commands, synthesis script, hooks, tool versions |
| `scripts/` | The project's own checks (floorplan, channels, flat timing, insertion, SLVT share, idle power, scan shift, four-state reset) |
| `signoff/` | Sign-off configurations, locked limits, `pending` (the one list of open items, bench misses included, since the sign-off command reads one) and `signoff.csv` figures in `runs/` |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's checks are seen to fail on |
