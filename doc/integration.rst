.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=============================================
Stream alignment buffer: integration notes
=============================================

1 Deliverables
==============

The block is handed over as the views listed in the next table, all built by
``make handoff`` into ``build/handoff/``.

========================= ========================================================
View                      Content
========================= ========================================================
``sab_top.gds``           Top layout with the four slices and all cells merged
``sab_slice.gds``         Slice layout, for a reader that keeps the hierarchy
``sab_top.lef``           Abstract of the top: outline, pins and blockages
``sab_slice.lef``         Abstract of the slice
``sab_top_*.lib``         Timing views of the top at SS, TT and FF, one corner
                          a session, written without the ports' driving cells
``sab_slice_*.lib``       Timing views of the slice at SS, TT and FF
``sab_top.v``             Final top netlist, slices as instances
``sab_slice.v``           Final slice netlist
``*.spef``                Extracted parasitics of each level (one RC set serves
                          every ASAP7 corner)
``*.sdc``                 The constraint set of each level, modes ``func`` and
                          ``shift``, and the top's copy without driving cells
========================= ========================================================

2 Placement and supplies
========================

The block is a rectangle with its ingress and time-base pins on the west edge,
the four egress streams on the south edge under their slices, ``core_clk`` and
``core_rst_n`` at the middle of the south edge, and the register ring, scan
and test pins on the east edge. It routes signals on M1 to M7. M8 and M9 carry
its power grid, which must be fed by the bump array stated in the
specification, and the chip must leave M8 and M9 free over the block for it.
The static drop limit of 3% is shared as 1.2% inside the slices and 1.8% at
the top, so the chip grid above the bumps has no share of it.

3 Clocks and resets
===================

``core_clk`` (1.0 GHz) enters at the south edge with about 280 ps of top
tree before each slice, and the block's registers sit at about 540 ps. The
port budgets count from the mean clock arrival at the registers, so the chip
clock tree that feeds ``core_clk`` needs no balancing against the block's
inside. ``ring_clk`` (100 MHz) is asynchronous to ``core_clk``. Both resets
are asynchronous inputs, synchronized inside; each must be held for the
minimum length given in the interface document while its clock runs.

4 Register ring
===============

The block is one node of the chip's register ring. The ring master addresses
it by hop count and must wait for each response before it sends the next
frame, because frames that arrive while the node is busy are discarded and
counted. After a core reset the flow mappings must be written again, since the
mapped bits are cleared while the flow table keeps its contents.

5 Test
======

``test_mode`` opens every clock gate and bypasses the reset synchronizers.
With ``scan_en`` high, chains 0 to 7 shift on ``core_clk`` through the top's
own segment and then slices 0 to 3, and chain 8 shifts on ``ring_clk``. Each
chain ends on a lockup latch, so its output changes on the falling edge. The
shift mode is timed at 100 MHz.
