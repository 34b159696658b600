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
48-flow design (`FLOWS` = 12 a slice, make's default, `VARIANT=f12`), the
64-flow derivative (`FLOWS` = 16, `make ... VARIANT=f16`), which carries the
front-end chip's 64 flows, and the derivative's 1.1 GHz speed grade
(`make ... VARIANT=f16g11`), which drops into the chip in the derivative's
place.

![Routed top level, 48-flow design](doc/images/sab_top.png)

![Routed slice, 48-flow design](doc/images/sab_slice.png)

The 64-flow derivative's pictures are `doc/images/sab_top_f16.png` and
`doc/images/sab_slice_f16.png`, and the speed grade's
`doc/images/sab_top_f16_g11.png` and `doc/images/sab_slice_f16_g11.png`.
They are written by `make readme-picture` (with the product's `VARIANT`)
from the closing runs' layouts.

## Status

Three faults of the RTL and a derate that flat timing and the hand-off
constraints left at 5% are repaired in all three products
(`runs/repairs_1_4.rst`):

- a ring access to the state SRAM waited as long as one-word packets kept
  coming (interface 10.3, 6.1);
- mapping bits [63:52] and state bits [63:48] read back as 0 (8.1);
- after a packet whose last word has no kept byte, its flow held one word
  less than its region (5.1, 9.2);
- the slices' SRAMs are now derated by 10% in flat timing and in the
  hand-off top constraints (`constraints/sab_flat.sdc`).

The RTL repairs are patches of each product's copy (`repairs/`), `rtl/` and
`tb/` being locked, and each fault has a bench test that fails on a copy
without the RTL repair (`make test-repairs-source`). Every product was laid
out again from synthesis of its repaired copy, with the pins, pin order and
outlines of the release it replaces.

The repaired layouts then read less margin than the figures stated before
the repairs, so each product was laid out once more with the changes of
`runs/repairs_1_4.rst`, section 10, every repair kept: the derivative's slice
recovery gives `out_tready`'s input buffer the SLVT class and keeps 21 ps,
the speed grade's top recovery holds its bands on OpenROAD's extraction as
well as on the router's, its top ECO pads the edge ports' hold and its slice
recovery keeps the fanin of `picked_size` in class, and the 48-flow design
gives its egress outputs' top side 660 ps of the period
(`constraints/budgets_f12.sdc`, `doc/budgets.rst`, section 11) and pads its
west inputs' hold. `make check-flat-timing` now fails under the +15 ps setup
and +5 ps hold bands, `make check-port-budgets` under the 10 ps guard band,
and each sign-off configuration bounds the slacks by the same bands; all
three failed on the release layouts of 1.4, 2.2 and 2.3.

Results on the new layouts:

- **64-flow derivative, release 2.4** (`sab_slice_f16`, `sab_top_f16`),
  closing run on a clean checkout of 6a6aa57: SIGNOFF PASS at both levels
  with `--record`, slice setup +21.8 ps and hold +8.8 ps (release 2.2:
  +11.3 / +10.3), top setup +19.6 ps and hold +5.7 ps, as in release 2.2.
  Flat setup +15.8 ps (was +11.7), hold +8.0 ps at FF, port budgets' least
  margin 12.1 ps, idle power 11.74% at SS, and every other check of the
  project's own passes; the hand-off views read back within 2.6 ps. The
  release runs (`signoff run --release`) in the closing checkout, nothing
  rebuilt, passed at both levels with the closing run's figures, so
  release 2.4 is cut.
- **1.1 GHz speed grade, release 2.5** (`sab_slice_f16_g11`,
  `sab_top_f16_g11`), on a clean checkout of 146a350: top setup +22.2 ps and
  hold +5.2 ps (release 2.3: +8.2 / +4.1), slice +30.1 / +8.8 ps, both
  levels SIGNOFF PASS in whole runs with `--record` (mutants 26 of 30 and
  17 of 20 at the slice, 29 of 30 and 19 of 20 at the top); flat setup +18.4 ps (was +9.0),
  hold +8.0 ps at FF (was +4.3), port budgets' least margin 17.5 ps, idle
  power 11.53% at SS, and every other check of the project's own passes;
  the hand-off views read back within 1.1 ps. The release runs of these
  layouts are not yet made, so release 2.5 is not cut.
- **48-flow design, release 1.5** (`sab_slice_f12`, `sab_top_f12`), read
  in the working build at 6b0152d's settings (the slice, and every check
  but the top's, also on a clean checkout of 6a6aa57, before the top's west
  padding, with the same figures): egress margin 25.6 ps (was 9.6), least
  margin 12.8 ps on `out_tready`, flat setup +18.5 ps and hold +8.0 ps at
  FF, idle power 10.77% at SS, every other check of the project's own
  passing; slice setup +19.1 ps and hold +9.0 ps, top setup +21.0 ps and
  hold +5.3 ps, read with `--only slack`. The whole sign-off runs, hand-off
  and release runs are not yet run.

Until their new layouts pass whole sign-off and release runs, releases
1.4 and 2.3 stay the released 48-flow design and speed grade; release 2.4
replaces 2.2. The items left are rows of `signoff/pending`.

The layouts and configurations of releases 1.1 to 1.3 (the ECO stage of
release 1.2, `signoff/sab_top_eco.toml`, `sab_slice_lp.toml`,
`sab_top_lp.toml`) stay in the tree outside the whole run and CI, and run at
commit 1d21292.

| Release | Commit | Changes | Verdict |
|---|---|---|---|
| 1.0 | 6dd415c | First signed-off layout of both levels, hand-off views | SIGNOFF PASS at both levels, release runs passed (`runs/release_1_0.rst`) |
| 1.1 | b7ed5cc | Port buffers kept at their pins, hold padding only under the margin, shift port budgets, read-back of both levels and modes, reset arcs of the top's views | SIGNOFF PASS at both levels, release runs passed, hand-off read-back passed (`runs/release_1_1.rst`) |
| 1.2 | d8386e2 | Far-past discard, as an ECO on the routed top of release 1.1 | SIGNOFF PASS for `sab_slice` and `sab_top_eco`, release runs passed, hand-off read-back passed (`runs/eco_1_2.rst`) |
| 1.3 | 1d21292 | Leakage recovery by threshold class on the signed-off layouts of both levels | SIGNOFF PASS for `sab_slice_lp` and `sab_top_lp`, release runs passed, hand-off read-back passed (`runs/power_1_3.rst`) |
| 2.0 | 2991aad | The 64-flow derivative (`FLOWS` = 16), synthesis to sign-off, beside the 48-flow design of release 1.3 | SIGNOFF PASS for `sab_slice_f16` and `sab_top_f16`, release runs passed, hand-off read-back passed at SS, TT and FF (`runs/derivative_2_0.rst`) |
| 1.4 | 35c41fd | The 48-flow design from synthesis of its repaired copy, with release 1.3's pins and outlines, and the clock trees of both levels in its recovery | SIGNOFF PASS for `sab_slice_f12` and `sab_top_f12`, every project check passed, hand-off read-back passed, release runs passed (`runs/repairs_1_4.rst`) |
| 2.2 | f639575 | The repairs in the 64-flow derivative, from synthesis, with release 2.0's pins and outlines | SIGNOFF PASS for `sab_slice_f16` and `sab_top_f16`, every project check passed, hand-off read-back passed, release runs passed (`runs/repairs_1_4.rst`) |
| 2.1 | f639575 | The 1.1 GHz speed grade of the 64-flow derivative, with the repairs | SIGNOFF PASS for `sab_slice_f16_g11` and `sab_top_f16_g11`, hand-off read-back passed; release runs passed; idle power 0.01 points over its target (`runs/speed_2_1.rst`, `runs/repairs_1_4.rst`) |
| 2.3 | f581875 | The speed grade's top recovery moves the south buffers' registers to slower classes; idle power 11.50% at SS | SIGNOFF PASS for `sab_slice_f16_g11` and `sab_top_f16_g11`, every project check passed, hand-off read-back passed, release runs passed (`runs/repairs_1_4.rst`, section 9) |
| 2.4 | 6a6aa57 | The derivative's guard bands: its slice recovery gives `out_tready`'s input buffer the SLVT class and keeps 21 ps | SIGNOFF PASS for `sab_slice_f16` and `sab_top_f16`, every project check passed, hand-off read-back passed, release runs passed (`runs/repairs_1_4.rst`, section 10) |
| 2.5 | 146a350 | The speed grade's guard bands: the top's recovery also on OpenROAD's extraction, edge hold padding in the top's ECO, the slice recovery's kept cone | SIGNOFF PASS for `sab_slice_f16_g11` and `sab_top_f16_g11`, every project check passed, hand-off read-back passed; release runs not yet made (`runs/repairs_1_4.rst`, section 10) |
| 1.5 | 6b0152d | The 48-flow design's guard bands: egress budget 660 ps, slice recovery at 21 ps, west hold padding in the top's ECO | layouts built and the project's checks passed; not yet signed off by whole runs (`runs/repairs_1_4.rst`, section 10) |

A checkout of any release commit builds its release with `make signoff`,
from 2.0 on the derivative with `make signoff-f16`, and from 2.1 on the
speed grade with `make signoff-f16g11`. Releases 1.0 to 1.3 build with
`make signoff` at their own commits.

Closed:

- Specification, interface, design review (`doc/`), reference model and a
  self-checking top-level bench of twelve runs, with coverage and mutant
  bars met at every signed-off level. The interface and specification state
  what the design does on the far-future promise, dropped packets' words,
  short frames for other nodes, REGION writes, the write register across a
  core reset and the timestamp residues, and give the TB_EPOCH write edge,
  the first sample after reset, word return and back-to-back packets, tag
  codes, back-to-back frames, the response bound after a core reset,
  counter and unnamed-address behaviour, counter widths and the ring's start
  after its reset. Interface 5.3 gives the one-cycle read waits between
  packets, the reset tables list what a core reset keeps, and 5.2 gives
  when the words of every dropped packet return.
- The three RTL repairs in every product's copy (`repairs/`), each with a
  bench part that fails on the copy without the repair and passes with it
  (`make test-repairs-source`, also in CI for all three copies).
- The slices' SRAM derate of 10% in flat timing and the hand-off top
  constraints (`constraints/sab_flat.sdc`).
- The guard bands as checks: flat timing fails under +15 ps setup or +5 ps
  hold, port budgets under 10 ps of margin, and each sign-off configuration
  bounds the slacks by the same bands; each seen to fail on a bad input and
  on the release layouts of 1.4, 2.2 and 2.3.
- The guard bands on the new layouts of all three products: sign-off setup
  and hold, flat timing of every instance, and port budgets all within their
  bands, with every repair kept and idle power, latency, throughput, SLVT
  share, insertion and drop-in where they stood or better
  (`runs/repairs_1_4.rst`, section 10). The derivative's new layouts are
  signed off at both levels and released as 2.4, the speed grade's signed
  off at both levels.
- All three products from synthesis to a merged GDS, with flat timing, port
  budgets on both sides, clock insertion, SLVT share, scan shift, four-state
  reset, floorplan, channel, outline and drop-in checks of the project's
  own, each seen to fail on a bad input; all pass on every product's new
  layouts.
- Release runs of both levels of releases 1.4, 2.2, 2.1, 2.3 and 2.4, each
  SIGNOFF PASS with its closing run's figures.
- Idle power of every product within the 12.0% target: 10.77% (48-flow),
  11.74% (derivative) and 11.53% (speed grade) at SS on the new layouts.
- Minimum port budgets of -20 ps for the egress and status outputs and
  `out_tready` (`doc/budgets.rst`, section 10), which every product's new
  layouts meet in both modes.
- The hand-off read-back times the layout without the pessimism credit,
  which the views cannot carry.
- Far-past discard of release 1.2 (`eco/`), leakage recovery of release 1.3
  (`flow/recovery/`), the derivative of release 2.0 and the speed grade's
  RTL, budgets and drop-in of release 2.1, all carried into the repaired
  products. No ECO or metal change of an earlier release was retired by the
  new layouts; the ECO stage of release 1.2 keeps running at 1d21292.

Open (each a row of `signoff/pending`):

- The speed grade's new layouts (146a350) are signed off at both levels, but
  their release runs are not yet made, so release 2.5 is not cut. The
  48-flow design's (6b0152d): whole sign-off runs, hand-off read-back and
  release runs not yet made. Releases 2.3 and 1.4 stay the released speed
  grade and 48-flow design.
- Lower than before though within the bands: the derivative's slice hold at
  sign-off +8.8 ps (release 2.2: +10.3 ps) and the 48-flow design's top
  hold +5.3 ps (release 1.4: +5.8 ps, read with `--only slack`); their
  causes were not traced.
- Carried over: mutant survivors within the bars (named in the records),
  and power and drop resting on the SRAMs' typical-only views, so they are
  estimates.

## Targets and results

The 48-flow design's targets were measured on its layouts with the guard
bands restored: the project's checks on a clean checkout of 6a6aa57 and, for
the top with its west padding, in the build of 6b0152d's settings, and the
core clocks with the sign-off command's `--only slack,goals`. The figures
that only its whole sign-off run gives are release 1.4's (closing run at
35c41fd) until that run is made.

| Target | Limit | Result, 48-flow design (release 1.5 layouts) | Check |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +19.1 ps (SS), hold +9.0 ps (FF), `--only slack,goals`; whole run not yet made | sign-off `sab_slice_f12` |
| Core clock, top | 1.0 GHz, SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +21.0 ps (SS), hold +5.3 ps (FF), `--only slack,goals`; whole run not yet made | sign-off `sab_top_f12` |
| Flat timing, every instance | bands +15 ps setup, +5 ps hold, func and shift; slice SRAMs derated 10% | setup +18.5 ps (SS), hold +23.5 ps (SS), +8.0 ps (FF) | `check-flat-timing` |
| Slice port budgets | both sides, func and shift; 10 ps inside on the maximum side | every group fits, least margin 12.8 ps (`out_tready`), egress 25.6 ps (660 ps budget), minimum side 9.5 ps (`reg_rdata` at FF) | `check-port-budgets` |
| Clock insertion | at most 595 ps, level means balanced | 382.2 ps (SS), level means within 30 ps | `check-insertion` |
| SLVT share | at most 32% per level | slice 3.7%, top 1.4% | `check-slvt` |
| Idle power | at most 12.0% at SS and TT (specification: 15%) | 10.77% at SS, 8.04% at TT | `check-idle-power` |
| Static IR drop | 1.2% slice, 1.8% top | release 1.4: slice 0.28%, top 1.22% (estimates) | sign-off `ir` |
| Outlines and pins | release 1.3's | 135.00 x 216.00 um and 570.456 x 267.840 um, channels 10.152 um, every pin as in release 1.3 | `check-dropin`, `check-slice`, `check-top` |
| Cells | slice 24,000, top 15,000 (plan) | release 1.4: slice 24,921, top 17,068 (sign-off's count of the synthesized netlists) | sign-off `size` |
| Release latency, throughput | at most 9 cycles, 1 word per cycle | 8 cycles, 1.000 (RTL unchanged since release 1.4) | bench `latency`, `workload` |
| Scan, four-state reset | every chain shifts; no unknown control output | 8 slice chains, 9 top chains; four-state passes on the final netlists | `check-scan-*`, `check-fourstate*` |
| Mutants | 26 of 30, 14 of 20 | release 1.4: slice 28 of 30, 17 of 20; top 29 of 30, 20 of 20 (RTL and bench unchanged) | sign-off `mutants` |
| Hand-off views | within 5 ps at SS, TT and FF | release 1.4: within 2.2 ps; not yet read back on the new layouts | `check-handoff`, `test-handoff` |

The 64-flow derivative's targets were measured in its closing run on a
clean checkout of 6a6aa57, as the next table gives.

| Target | Limit | Result, 64-flow derivative (release 2.4) | Check |
|---|---|---|---|
| Core clock, slice | 1.0 GHz, SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +21.8 ps (SS), hold +8.8 ps (FF), SIGNOFF PASS | sign-off `sab_slice_f16` |
| Core clock, top | 1.0 GHz, SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +19.6 ps (SS), hold +5.7 ps (FF), SIGNOFF PASS | sign-off `sab_top_f16` |
| Flat timing, every instance | bands +15 ps setup, +5 ps hold, func and shift; slice SRAMs derated 10% | setup +15.8 ps (SS), hold +25.9 ps (SS), +8.0 ps (FF) | `check-flat-timing` |
| Slice port budgets | both sides, func and shift; 10 ps inside on the maximum side | every group fits, least margin 12.1 ps (`out_tdata`), minimum side 6.7 ps (`in_keep` at FF) | `check-port-budgets` |
| Clock insertion | at most 595 ps, level means balanced | 388.7 ps (SS), level means within 30 ps | `check-insertion` |
| SLVT share | at most 32% per level | slice 3.9%, top 4.0% | `check-slvt` |
| Idle power | at most 12.0% at SS and TT (specification: 15%) | 11.74% at SS, 7.80% at TT | `check-idle-power` |
| Static IR drop | 1.2% slice, 1.8% top | slice 0.27%, top 1.22% (estimates) | sign-off `ir` |
| Outlines and pins | release 2.0's | 137.70 x 220.32 um and 580.932 x 272.160 um, every pin as in release 2.0 | `check-dropin` |
| Cells | slice 24,000, top 15,000 (plan) | slice 28,902, top 16,983 (sign-off's count of the synthesized netlists) | sign-off `size` |
| Release latency, throughput | at most 9 cycles, 1 word per cycle | 8 cycles, 1.000 | bench `latency`, `workload` |
| Scan, four-state reset | every chain shifts; no unknown control output | 8 slice chains, 9 top chains; four-state passes | `check-scan-*`, `check-fourstate*` |
| Mutants | 26 of 30, 14 of 20 | slice 28 of 30, 18 of 20; top 29 of 30, 20 of 20 | sign-off `mutants` |
| Hand-off views | within 5 ps at SS, TT and FF | within 2.6 ps at every port of both levels and modes, resets within 0.8 ps; names checked; six wrong views rejected | `check-handoff`, `test-handoff` |

The speed grade's targets were measured on its layouts with the guard bands
restored, in its closing run on a clean checkout of 146a350 (whole
sign-off runs of both levels with `--record`, the project's checks and the
hand-off read-back).

| Target | Limit | Result, 1.1 GHz speed grade (release 2.5 layouts) | Check |
|---|---|---|---|
| Core clock, slice | 1.1 GHz (0.909 ns), SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +30.1 ps (SS), hold +8.8 ps (FF), SIGNOFF PASS | sign-off `sab_slice_f16_g11` |
| Core clock, top | 1.1 GHz (0.909 ns), SS, 5% OCV; bands +15 ps setup, +5 ps hold | setup +22.2 ps (SS), hold +5.2 ps (FF), SIGNOFF PASS | sign-off `sab_top_f16_g11` |
| Flat timing, every instance | bands +15 ps setup, +5 ps hold, func and shift; slice SRAMs derated 10% | setup +18.4 ps (SS), hold +15.5 ps (SS), +8.0 ps (FF) | `check-flat-timing` |
| Slice port budgets | both sides, func and shift; 10 ps inside on the maximum side | every group fits, least margin 17.5 ps (`out_tvalid`), minimum side 9.3 ps | `check-port-budgets` |
| Clock insertion | at most 595 ps, level means balanced | 380.7 ps (SS), level means within 30 ps | `check-insertion` |
| SLVT share | at most 32% per level | slice 2.1%, top 3.4% | `check-slvt` |
| Idle power | at most 12.0% at SS and TT where the clock allows (specification: 15%) | 11.53% at SS, 8.51% at TT | `check-idle-power` |
| Static IR drop | 1.2% slice, 1.8% top | slice 0.29%, top 1.35% (estimates) | sign-off `ir` |
| Outlines and pins | release 2.0's | every pin and both outlines as in release 2.0 | `check-dropin` |
| Cells | slice 24,000, top 15,000 (plan) | slice 29,507, top 26,052 (sign-off's count of the synthesized netlists; synthesis unchanged) | sign-off `size` |
| Release latency, throughput | at most 9 cycles, 1 word per cycle | 9 cycles (the limit), 1.000 | bench `latency`, `workload` |
| Scan, four-state reset | every chain shifts; no unknown control output | 8 slice chains, 9 top chains; four-state passes on the final netlists | `check-scan-*`, `check-fourstate*` |
| Mutants | 26 of 30, 14 of 20 | slice 26 of 30, 17 of 20; top 29 of 30, 19 of 20 | sign-off `mutants` |
| Hand-off views | within 5 ps at SS, TT and FF | within 1.1 ps at every port of both levels and modes, resets within 0.7 ps; names checked; six wrong views rejected | `check-handoff`, `test-handoff` |



## Building and testing

The test command, which CI runs, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of the sign-off
command at both levels of the 48-flow design (`signoff/sab_slice_f12.toml`,
`signoff/sab_top_f12.toml`), the lock and design checks of the derivative's
configurations (`signoff/sab_slice_f16.toml`, `signoff/sab_top_f16.toml`)
and of the speed grade's (`signoff/sab_slice_f16_g11.toml`,
`signoff/sab_top_f16_g11.toml`), the derivative's bench at 64 and at 48
flows in the four-state simulator with its far-past mutant and the copy
without the far-past RTL, the speed grade's bench in the four-state
simulator with its copy of one more egress stage and its copy with a failed
assertion, the repair test of each product (`make test-repairs-source`, the
bench's repair parts on a copy without the RTL repairs, which must fail
each at its named check), the 48-flow slice flow through global placement
with its floorplan, scan and equivalence checks, the early constraint
checks of both levels, the four-state reset check, and each of the
project's own checks on the bad input that it must reject. The steps run in
three lanes side by side within the machine's cores, after the 48-flow
design's copy is made. On a clean checkout of 146a350 with 4 cores
(`CI_CORES=4`) and an empty HOME (`.ci/run`), beside the derivative's
closing and release runs, it passed 20 of 20 steps in 100 minutes, the
48-flow top's function checks on one core the longest. The later commits
change the 48-flow design's settings (its top's ECO padding and the
configuration's egress entry) and records; CI reads the 48-flow slice
through placement, which those settings leave as it was, and the top's
configuration only for its function checks.

`make signoff` builds the 48-flow design in `build/f12`: it makes the copy
under `build/f12/source` with the patches of `eco/`, the derivative's bench
(`variants/f16/bench.patch`) and `repairs/`, builds both levels from
synthesis to GDS with every pin placed from release 1.3's layouts and the
egress budget of `constraints/budgets_f12.sdc`, runs the
leakage recovery on both, signs off `sab_slice_f12` and `sab_top_f12` with
`--record`, and runs the project's own checks, the power breakdown, the
bench outside sign-off and the drop-in check. `make signoff-f16` does the
same for the 64-flow derivative in `build/f16` (its pins from release 2.0's
layouts), and `make signoff-f16g11` for the 1.1 GHz speed grade in
`build/f16g11`, with the period and the changed slice budgets of
`constraints/speed_g11.sdc` and the one-more-stage and assertion tests
among its steps. Any target takes a product with `VARIANT=f12` (the
default), `VARIANT=f16` or `VARIANT=f16g11`; `variants/*/variant.mk` holds
every setting in which the products differ. Whole sign-off runs started
from different checkouts on one machine take turns on a lock
(`SIGNOFF_LOCK`), because each needs up to 36 GB.

With `VARIANT` empty the same targets build releases 1.1 to 1.3 from the
locked sources, with the ECO of release 1.2 on the routed top
(`make eco-top`, `flow/sab_top/function_eco.tcl`, `signoff/sab_top_eco.toml`)
and the recovery of release 1.3 (`signoff/sab_slice_lp.toml`,
`signoff/sab_top_lp.toml`). No product at this commit uses them, and
neither CI nor the whole run reads them; they run as released at commit
1d21292.

`make handoff` writes the integration views of both recovered levels in
modes `func` and `shift`, `make check-handoff` reads them back against the
layouts at SS, TT and FF, and `make check-handoff-names` checks the names of
every view. The 48-flow design's views keep the names of releases 1.0 to
1.3 and are written into `build/f12/handoff`. `make handoff-f16` writes the
derivative's views into `build/f16/handoff` under the suffix `_f16` in
every cell and file name (`doc/integration.rst`, sections 1 and 10), and
`make handoff-f16g11` the speed grade's into `build/f16g11/handoff` under
`_f16_g11` (section 11).

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Verilator, `patch`, `flock` and Python 3. The synthesis tool, the router,
the simulator and the equivalence checker, with their versions and the
steps each one runs, are listed in [tools/README.rst](tools/README.rst).
`build/` is the only output folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface and registers (`interface.rst`), design review (`design_review.rst`), budget record (`budgets.rst`), integration notes (`integration.rst`), layout pictures |
| `rtl/` | RTL: `common/` package and wrappers, `slice/` the slice partition, `top/` the top level |
| `sram/` | Simulation models of the three SRAM macros |
| `model/`, `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC of both levels, modes `func` and `shift`, the slices' SRAM derate for the top timed with slice netlists (`sab_flat.sdc`), the speed grade's period and slice budgets (`speed_g11.sdc`) and the 48-flow design's egress budget (`budgets_f12.sdc`) |
| `flow/` | Layout flow: `lib/` shared Tcl, `sab_slice/` and `sab_top/` stage scripts, `recovery/` the leakage recovery of both levels and the extraction by OpenROAD that the speed grade's top recovery also times on |
| `repairs/` | Repairs of the ring slot, the tables' high bits and the empty last word, as patches of every product's copy, with the bench's tests and the model's corrections (`rtl_g11.patch` for the speed grade's retimed units) |
| `variants/` | The 48-flow design (`f12/`), the 64-flow derivative (`f16/`) and its 1.1 GHz speed grade (`f16g11/`): their patches of the copied sources, their settings (`variant.mk`) and the copies with faults that their tests must fail |
| `eco/` | Patches of release 1.2 to the RTL, model and bench, which every product applies, and the registers of its ECO |
| `tools/` | Tool commands, synthesis script, hooks, tool versions |
| `scripts/` | The project's own checks (floorplan, channels, flat timing, port budgets, insertion and balance, SLVT share, idle power, scan shift, four-state reset, hand-off read-back, drop-in), the power breakdown and the drop-in references of releases 1.3 and 2.0 |
| `signoff/` | Sign-off configurations, locked limits, `pending` (the one list of open items, bench misses included, since the sign-off command reads one) and `signoff.csv` figures in `runs/` |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's checks are seen to fail on |
