.. ============================================================================
.. runs.rst  Table of layout and sign-off runs
.. ============================================================================

==============
Runs
==============

Each run that reached a layout stage is listed in the next table with the
figures of its last stage, at SS with 5% derates and 30 ps setup uncertainty.
Slacks are in ps, areas are instance areas in um2 (the top's include the
slices), and a dash marks a figure that the stage does not give or that was
not read. Hold in the rows of stages ECO and recovery and of sign-off is at
FF. From run 18 on, the top's sign-off and release rows are those of
``sab_top_eco``, the top after the ECO of release 1.2, and from run 21 on
those of ``sab_slice_lp`` and ``sab_top_lp``, the levels after the leakage
recovery of release 1.3. Run 23 is the 48-flow design rebuilt by the flow
that takes the product as a setting, runs 24 and 25 are those of the
64-flow derivative, and runs 26 to 29 are those of its 1.1 GHz speed grade at
0.909 ns, whose levels ``sab_slice_f16_g11`` and ``sab_top_f16_g11`` are
listed as ``sab_slice_g11`` and ``sab_top_g11``. Runs 30 to 32 are the closing runs
of the repaired products: the 48-flow design (``sab_slice_f12``,
``sab_top_f12``), the derivative and the speed grade. Run 33 is the 48-flow
design's closing run again, with the clock trees of both levels in its
leakage recovery. The release rows of runs 31 to 33 are the release runs
of the closing layouts, made after run 33. Run 34 is the speed grade's
closing run of release 2.3, with the south buffers' registers in its top's
recovery, and its release runs. Runs 35 to 37 are the layouts with the guard
bands restored (``runs/repairs_1_4.rst``, section 10): run 35 the
derivative's closing run, run 36 the speed grade's, and run 37 the 48-flow
design's layouts, whose sign-off rows are read with ``--only slack,goals``
(``slack only``), its whole runs not yet made. The records beside this
table give the causes and fixes.

== ======= ============= ========== ====== ======== ===== ======== === ======= =======================
#  Commit  Level         Stage      WNS    TNS      Hold  Overflow DRC Area    Record
== ======= ============= ========== ====== ======== ===== ======== === ======= =======================
1  10e4aad sab_slice     synthesis  --     --       --    --       --  15,577  flows_choice.rst
2  173ce11 sab_slice     placement  -1.1   -1.1     +13.5 --       --  16,701  slice_first_layout.rst
3  173ce11 sab_slice     clock tree +1.8   0.0      +11.3 --       --  16,868  slice_first_layout.rst
4  173ce11 sab_slice     routing    +18.1  0.0      +18.8 22       0   16,898  slice_first_layout.rst
5  ce7e440 sab_top       placement  -0.3   -0.3     +27.7 --       --  --      top_first_placement.rst
6  b7d4b16 sab_slice     final      +26.8  0.0      +27.9 --       0   --      slice_signoff_1.rst
7  c020780 sab_top       final (4)  +42.9  0.0      +8.1  0        0   121,546 top_signoff_1.rst
8  c020780 sab_top       final (9)  +27.4  0.0      +9.4  0        0   121,399 top_signoff_1.rst
9  888bd3c sab_slice     sign-off   +42.3  0.0      +7.4  --       0   --      slice_signoff_2.rst
10 90fbbc9 sab_slice     placement  -0.1   -0.1     +13.5 --       --  16,692  rebudget_rebuild.rst
10 90fbbc9 sab_slice     final      +29.5  0.0      +27.9 --       0   17,157  rebudget_rebuild.rst
11 90fbbc9 sab_top       placement  -38.9  -65.3    +28.5 --       --  120,898 rebudget_rebuild.rst
11 90fbbc9 sab_top       final      -1.2   -1.2     +26.8 --       0   121,542 rebudget_rebuild.rst
12 6dd415c sab_slice     final      +19.5  0.0      +25.8 --       0   17,129  closure.rst
12 6dd415c sab_slice     sign-off   +27.6  0.0      +8.0  --       0   --      closure.rst
12 6dd415c sab_top       final      +66.8  0.0      +37.7 --       0   121,398 closure.rst
12 6dd415c sab_top       sign-off   +86.4  0.0      +5.8  --       0   --      closure.rst
13 6dd415c sab_top       release    +86.4  0.0      +5.8  --       0   --      release_1_0.rst
13 6dd415c sab_slice     release    +27.6  0.0      +8.0  --       0   --      release_1_0.rst
14 663576d sab_slice     sign-off   +33.2  0.0      +10.1 --       0   --      release_1_1.rst
14 663576d sab_top       sign-off   +89.2  0.0      +6.4  --       0   --      release_1_1.rst
15 9b6f46f sab_slice     final      +15.3  0.0      +32.4 --       0   17,080  release_1_1.rst
15 9b6f46f sab_slice     sign-off   +18.4  0.0      +8.8  --       0   --      release_1_1.rst
15 9b6f46f sab_top       final      +27.3  0.0      +24.7 --       0   121,238 release_1_1.rst
15 9b6f46f sab_top       sign-off   +40.7  0.0      +6.1  --       0   --      release_1_1.rst
16 b7ed5cc sab_slice     final      +15.3  0.0      +32.4 --       0   17,080  release_1_1.rst
16 b7ed5cc sab_slice     sign-off   +18.4  0.0      +8.8  --       0   --      release_1_1.rst
16 b7ed5cc sab_top       final      +27.3  0.0      +24.7 --       0   121,238 release_1_1.rst
16 b7ed5cc sab_top       sign-off   +40.7  0.0      +6.1  --       0   --      release_1_1.rst
17 b7ed5cc sab_top       release    +40.7  0.0      +6.1  --       0   --      release_1_1.rst
17 b7ed5cc sab_slice     release    +18.4  0.0      +8.8  --       0   --      release_1_1.rst
18 954b58f sab_top       ECO        +26.8  0.0      +8.0  --       0   121,250 eco_1_2.rst
18 954b58f sab_top       sign-off   +40.1  0.0      +6.1  --       0   --      eco_1_2.rst
19 d8386e2 sab_slice     final      +15.3  0.0      +32.4 --       0   17,080  eco_1_2.rst
19 d8386e2 sab_slice     sign-off   +18.4  0.0      +8.8  --       0   --      eco_1_2.rst
19 d8386e2 sab_top       ECO        +26.8  0.0      +8.0  --       0   121,250 eco_1_2.rst
19 d8386e2 sab_top       sign-off   +40.1  0.0      +6.1  --       0   --      eco_1_2.rst
20 d8386e2 sab_top       release    +40.1  0.0      +6.1  --       0   --      eco_1_2.rst
20 d8386e2 sab_slice     release    +18.4  0.0      +8.8  --       0   --      eco_1_2.rst
21 d5cf465 sab_slice     recovery   +14.5  0.0      +9.5  --       0   17,080  power_1_3.rst
21 d5cf465 sab_slice     sign-off   +16.9  0.0      +9.3  --       0   --      power_1_3.rst
21 d5cf465 sab_top       recovery   +18.7  0.0      +8.0  --       0   121,250 power_1_3.rst
21 d5cf465 sab_top       sign-off   +26.9  0.0      +6.1  --       0   --      power_1_3.rst
22 1d21292 sab_slice     release    +16.9  0.0      +9.3  --       0   --      power_1_3.rst
22 1d21292 sab_top       release    +26.9  0.0      +6.1  --       0   --      power_1_3.rst
23 65bcbda sab_slice     sign-off   +16.9  0.0      +9.3  --       0   --      derivative_2_0.rst
23 65bcbda sab_top       sign-off   +26.9  0.0      +6.1  --       0   --      derivative_2_0.rst
24 b90e475 sab_slice_f16 synthesis  --     --       --    --       --  16,101  derivative_2_0.rst
24 b90e475 sab_slice_f16 placement  -20.6  -1,187.4 +28.1 --       --  17,346  derivative_2_0.rst
24 b90e475 sab_slice_f16 clock tree -0.8   -2.9     +10.2 --       --  17,492  derivative_2_0.rst
24 b90e475 sab_slice_f16 routing    +19.1  0.0      +3.0  --       0   17,539  derivative_2_0.rst
24 b90e475 sab_slice_f16 recovery   +15.4  0.0      +10.6 --       0   17,759  derivative_2_0.rst
24 b90e475 sab_slice_f16 sign-off   +14.8  0.0      +10.3 --       0   --      derivative_2_0.rst
24 b90e475 sab_top_f16   synthesis  --     --       --    --       --  3,325   derivative_2_0.rst
24 b90e475 sab_top_f16   placement  -150.4 -10,722  +38.8 --       --  125,651 derivative_2_0.rst
24 b90e475 sab_top_f16   clock tree +39.3  0.0      +10.7 --       --  125,822 derivative_2_0.rst
24 b90e475 sab_top_f16   routing    +57.0  0.0      +9.7  --       0   125,949 derivative_2_0.rst
24 b90e475 sab_top_f16   recovery   +5.7   0.0      +8.0  --       0   125,986 derivative_2_0.rst
24 b90e475 sab_top_f16   sign-off   +26.1  0.0      +5.1  --       0   --      derivative_2_0.rst
25 2991aad sab_slice_f16 release    +14.8  0.0      +10.3 --       0   --      derivative_2_0.rst
25 2991aad sab_top_f16   release    +26.1  0.0      +5.1  --       0   --      derivative_2_0.rst
26 44e2768 sab_slice_f16 placement  -118.7 -46,908  +28.1 --       --  17,351  speed_2_1.rst
26 44e2768 sab_top_f16   placement  -63.6  -1,920.0 +38.9 --       --  125,665 speed_2_1.rst
27 402ae12 sab_slice_g11 synthesis  --     --       --    --       --  16,222  speed_2_1.rst
27 402ae12 sab_slice_g11 placement  +12.6  0.0      +29.5 --       --  17,460  speed_2_1.rst
27 402ae12 sab_slice_g11 clock tree +35.4  0.0      +10.1 --       --  17,609  speed_2_1.rst
27 402ae12 sab_slice_g11 routing    +46.2  0.0      +10.0 --       0   17,642  speed_2_1.rst
27 402ae12 sab_slice_g11 recovery   +15.4  0.0      +9.7  --       0   17,926  speed_2_1.rst
27 402ae12 sab_top_g11   synthesis  --     --       --    --       --  4,687   speed_2_1.rst
27 402ae12 sab_top_g11   placement  +8.9   0.0      +26.9 --       --  127,208 speed_2_1.rst
27 402ae12 sab_top_g11   clock tree +25.2  0.0      +10.0 --       --  127,582 speed_2_1.rst
27 402ae12 sab_top_g11   routing    +47.9  0.0      +7.0  --       0   127,576 speed_2_1.rst
27 402ae12 sab_top_g11   recovery   +20.1  0.0      +8.0  --       0   127,694 speed_2_1.rst
28 9575ec6 sab_slice_g11 sign-off   +24.1  0.0      +9.1  --       0   --      speed_2_1.rst
29 9ecab8e sab_slice_g11 sign-off   +24.1  0.0      +9.1  --       0   --      speed_2_1.rst
29 915f283 sab_top_g11   sign-off   +14.1  0.0      +4.5  --       0   --      speed_2_1.rst
30 f639575 sab_slice_f12 recovery   +15.8  0.0      +10.2 --       0   17,164  repairs_1_4.rst
30 f639575 sab_slice_f12 sign-off   +16.6  0.0      +8.0  --       0   --      repairs_1_4.rst
30 f639575 sab_top_f12   recovery   +19.9  0.0      +8.0  --       0   121,279 repairs_1_4.rst
30 f639575 sab_top_f12   sign-off   +16.2  0.0      +5.9  --       0   --      repairs_1_4.rst
31 f639575 sab_slice_f16 recovery   +8.2   0.0      +10.9 --       0   17,838  repairs_1_4.rst
31 f639575 sab_slice_f16 sign-off   +11.3  0.0      +10.3 --       0   --      repairs_1_4.rst
31 f639575 sab_top_f16   recovery   +2.8   0.0      +7.8  --       0   125,991 repairs_1_4.rst
31 f639575 sab_top_f16   sign-off   +19.6  0.0      +5.7  --       0   --      repairs_1_4.rst
31 f639575 sab_slice_f16 release    +11.3  0.0      +10.3 --       0   --      repairs_1_4.rst
31 f639575 sab_top_f16   release    +19.6  0.0      +5.7  --       0   --      repairs_1_4.rst
32 f639575 sab_slice_g11 recovery   +16.0  0.0      +8.6  --       0   17,987  repairs_1_4.rst
32 f639575 sab_slice_g11 sign-off   +22.4  0.0      +8.1  --       0   --      repairs_1_4.rst
32 f639575 sab_top_g11   recovery   +20.0  0.0      +6.7  --       0   127,689 repairs_1_4.rst
32 f639575 sab_top_g11   sign-off   +8.2   0.0      +4.8  --       0   --      repairs_1_4.rst
32 f639575 sab_slice_g11 release    +22.4  0.0      +8.1  --       0   --      repairs_1_4.rst
32 f639575 sab_top_g11   release    +8.2   0.0      +4.8  --       0   --      repairs_1_4.rst
33 35c41fd sab_slice_f12 recovery   +15.8  0.0      +10.1 --       0   17,164  repairs_1_4.rst
33 35c41fd sab_slice_f12 sign-off   +17.3  0.0      +9.7  --       0   --      repairs_1_4.rst
33 35c41fd sab_top_f12   recovery   +20.0  0.0      +7.8  --       0   121,279 repairs_1_4.rst
33 35c41fd sab_top_f12   sign-off   +25.1  0.0      +5.8  --       0   --      repairs_1_4.rst
33 35c41fd sab_slice_f12 release    +17.3  0.0      +9.7  --       0   --      repairs_1_4.rst
33 35c41fd sab_top_f12   release    +25.1  0.0      +5.8  --       0   --      repairs_1_4.rst
34 f581875 sab_slice_g11 sign-off   +22.4  0.0      +8.1  --       0   --      repairs_1_4.rst
34 f581875 sab_top_g11   recovery   +20.0  0.0      +6.5  --       0   127,689 repairs_1_4.rst
34 f581875 sab_top_g11   sign-off   +8.2   0.0      +4.1  --       0   --      repairs_1_4.rst
34 f581875 sab_slice_g11 release    +22.4  0.0      +8.1  --       0   --      repairs_1_4.rst
34 f581875 sab_top_g11   release    +8.2   0.0      +4.1  --       0   --      repairs_1_4.rst
35 6a6aa57 sab_slice_f16 recovery   +19.9  0.0      +10.9 --       0   17,838  repairs_1_4.rst
35 6a6aa57 sab_slice_f16 sign-off   +21.8  0.0      +8.8  --       0   --      repairs_1_4.rst
35 6a6aa57 sab_top_f16   recovery   +2.8   0.0      +7.8  --       0   125,991 repairs_1_4.rst
35 6a6aa57 sab_top_f16   sign-off   +19.6  0.0      +5.7  --       0   --      repairs_1_4.rst
36 146a350 sab_slice_g11 recovery   +17.1  0.0      +9.2  --       0   17,987  repairs_1_4.rst
36 146a350 sab_slice_g11 sign-off   +30.1  0.0      +8.8  --       0   --      repairs_1_4.rst
36 146a350 sab_top_g11   recovery   +20.2  0.0      +5.1  --       0   127,719 repairs_1_4.rst
36 146a350 sab_top_g11   sign-off   +22.2  0.0      +5.2  --       0   --      repairs_1_4.rst
37 6b0152d sab_slice_f12 recovery   +17.0  0.0      +8.7  --       0   17,175  repairs_1_4.rst
37 6b0152d sab_slice_f12 slack only +19.1  0.0      +9.0  --       --  --      repairs_1_4.rst
37 6b0152d sab_top_f12   recovery   +20.1  0.0      +8.0  --       0   121,170 repairs_1_4.rst
37 6b0152d sab_top_f12   slack only +21.0  0.0      +5.3  --       --  --      repairs_1_4.rst
== ======= ============= ========== ====== ======== ===== ======== === ======= =======================
