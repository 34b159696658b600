.. ============================================================================
.. slice_first_layout.rst  First slice layout from placement to routing
.. ============================================================================

==================================
Run record: first slice layout
==================================

The slice netlist of commit 10e4aad (FLOWS 12) was taken through floorplan,
placement, clock tree and routing by the flow of commit 173ce11, at SS with 5%
derates, 10% on the SRAMs and 30 ps setup uncertainty.

Four faults stopped or slowed the first attempts, and each was fixed in the
flow before the figures below were taken.

* Macros placed at offsets off the 0.048 um M4 pitch left 1,207 macro pins off
  track, and detailed routing stopped. The placement offsets are now multiples
  of the pitch.
* The two SRAM tiers abutted, which broke M4 spacing. They are now 0.96 um
  apart, so the buffer band is 168.96 um deep, and the descriptor macro sits
  2.16 um below the tier above it for pin access.
* Synthesis turned the egress output registers' hold enable, which comes from
  the live ``out_tready``, into clock gates. A gate's enable is timed against
  the gate's earlier clock, and those paths missed by 38 ps. The egress output
  registers are now kept off clock gating.
* The first clock tree reached 380 ps of insertion. SLVT clock buffers, wider
  clusters and fewer inferred gates (32 bits or more per gate) brought it to
  260 ps, inside the 260 ps slice budget.

The figures of the stages are listed in the next table, from each stage's
``summary.txt``.

========== ========= ========= ========== ============ ============
Stage      WNS (ps)  TNS (ps)  Hold (ps)  Utilization  Cells
========== ========= ========= ========== ============ ============
Placement  -1.1      -1.1      +13.5      57.3%        31,890
Clock tree +1.8      0.0       +11.3      57.8%        32,859
Routing    +18.1     0.0       +18.8      58.0%        33,103
========== ========= ========= ========== ============ ============

Global routing reported an overflow of 22 in the spine between the east
macro group's tiers, on the egress data nets, and rerouted those nets with
their neighbours. Detailed routing then ended with no DRC marker. The clock tree's insertion was 247
to 260 ps with 13 ps of skew. Hold at FF, the shift mode and the sign-off
checks were not run on this layout.
