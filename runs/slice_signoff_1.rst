.. ============================================================================
.. slice_signoff_1.rst  First whole sign-off run of the slice
.. ============================================================================

=====================================
Run record: first slice sign-off
=====================================

The slice of commit b7d4b16 (RTL of commit 10e4aad, FLOWS 12) was rebuilt to
GDS by the flow and signed off by one whole run of the sign-off command at
four jobs, which took 42 minutes. The verdict was SIGNOFF FAIL, with four
checks failing. Every timing, layout and deck check passed.

Before this run the clock tree was rebuilt. With the tree builder's own root
buffer ahead of the entry gate and two SRAMs on one leaf net, the flops
arrived at 287 to 355 ps and the SRAMs at up to 428 ps. The gate now stands
at the clock pin and drives the trunk alone, and each SRAM has its own buffer
fed from the nearest ungated leaf, which gave 217.8 to 245.5 ps at the flops.

The run's lines for the failing checks were these::

    FAIL  structure    6 of 7 items passed, 57 s
            fail unread_input: 11 unread inputs not listed under [[allow]] ...
    FAIL  design       13 of 14 items passed, 82 s
            fail macros: 1 macros of the RTL are missing from "macros": fakeram7_128x64
    FAIL  mutants      0 of 2 items passed, 2515 s
            fail all: 60 % (at least 85), 18 of 30 caught ...
            fail control: 65 % (at least 70), 13 of 20 caught ...
    ERROR record       0 of 1 items passed, 0 s

The fixes followed. The unread inputs are the write-data bits that no slice
register field holds, now listed with that reason, and a rerun of the
structure check alone passed. The top's flow-table macro, which the bench
instantiates, is now in the slice's macro list. The bench had one run then;
the surviving mutants are answered by new bench runs. The record row is
written by the next whole run.

The main figures are listed in the next table.

=============================== ===================== ====================
Figure                          Value                 Limit
=============================== ===================== ====================
Setup slack, SS                 +34.0 ps              0
Hold slack, FF / TT / SS        +8.8 / +17.8 / +27.8  0
Mean clock arrival, SS          212.5 ps              --
Port-register skew              10.8 ps               50 ps
Clock-pin slew, TT              28.9 ps               60 ps
Power (macros)                  45.7 mW (43.3 mW)     --
Static IR drop                  0.31%                 1.2%
DRC violations                  0                     0
Line / branch coverage          93.6% / 90.0%         90% / 90%
Cells (synthesis)               25,005                72,000
=============================== ===================== ====================

The IR drop was fed over the 60 M6 pin shapes of each supply. The DRC deck
ran on 62 of the die's 308 windows, and 26,378 markers lay in ten rules that
stock blocks break too, which are not judged. Power and drop rest on the
macros' typical views and are estimates.
