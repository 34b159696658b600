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

STATUS_TEXT

## Targets and results

TARGET_TABLE

## Building and testing

The test command, which CI runs, is

    make ci

It runs the lock, design and bench checks of the sign-off command at both
levels, the slice flow through global placement with its floorplan, scan and
equivalence checks, the early constraint checks of both levels and the
project's own checks that need no layout. `make signoff` rebuilds both levels
from a clean checkout to GDS and runs the sign-off command and the project's
own scripts on them.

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
| `model/`, `tb/` | Reference model and self-checking top-level testbench; `tb/pending` lists bench misses |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Layout flow: `lib/` shared Tcl, `sab_slice/` and `sab_top/` stage scripts |
| `tools/` | Tool commands, synthesis script, hooks, tool versions |
| `scripts/` | The project's own checks (floorplan, channels, flat timing, insertion, SLVT share, idle power, scan shift, four-state reset) |
| `signoff/` | Sign-off configurations, locked limits and `pending` |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's checks are seen to fail on |
