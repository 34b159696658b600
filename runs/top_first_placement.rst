.. ============================================================================
.. top_first_placement.rst  First top floorplan and placement
.. ============================================================================

====================================
Run record: first top placement
====================================

The top netlist of commit 824056a was placed by the flow of commit ce7e440
with the abstract and timing views of the placed slice, at SS with 5% derates
and 30 ps setup uncertainty, with ideal clocks.

The die is 570.5 x 267.8 um. The slices stand on a 145.15 um pitch with 10.15
um channels, and the strip is 51.84 um tall. The strip height was set by the
467 signals of the bus to slice 3, given a quarter of the M4 and M6 tracks
(51.2 um); the 380 west pins need 20.8 um and the strip's cells 19.7 um.

Two placements decided the region plan. With the timestamp pipeline and the
flow table fenced under slice 0 as planned, slice 0's egress wiring crowded
and WNS fell to -299 ps, so those units are placed freely and spread under
slices 0 and 1. The per-slice port registers stay in bands under their slices.
With M7 power straps at a 10.8 um pitch the estimated drop over the timestamp
pipeline was 2.28%, over the top's 1.8% share, so the pitch is 5.4 um.

A trial of the clock tree on this placement showed one failing path,
``core_rst_n`` to ``in_tready``, at -120 ps. The reset's input delay counted
the mean clock arrival at launch while its ``set_max_delay
-ignore_clock_latency`` dropped latency at capture. With the reset delays
named on the bare clocks the path has +204 ps. Slice 3's scan outputs missed a
quarter-period budget in func mode, where they carry no data, and are now
false paths there.

The figures are listed in the next table.

============ ========= ========= ========== ============ ========
Stage        WNS (ps)  TNS (ps)  Hold (ps)  SLVT share   Cells
============ ========= ========= ========== ============ ========
Placement    -0.3      -0.3      +27.7      2.9%         24,602
============ ========= ========= ========== ============ ========

The estimated static drop was 1.21% on VDD and 1.28% on VSS, at 21 mW and the
tool's default supply points, without the slices' power. Hold at FF, global
routing and the drop with a bump array were not run.
