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

The block is a rectangle of 570.456 by 267.840 um. The four slices stand in a
row along its north side, and the top logic fills the strip below them. Its
pins lie on three edges, as the next table gives. Spans run along the edge
from the south-west corner, in um, and are read from the final layout of
commit 6dd415c.

===== ================================================ ====== ======== =================
Edge  Ports                                            Pins   Layers   Span (um)
===== ================================================ ====== ======== =================
West  ``in_tdata``, ``in_tkeep``, ``in_tlast``,        380    M4, M6   11.3-49.0
      ``in_tvalid``, ``in_tuser``, ``time_base``
      (inputs) and ``in_tready`` (output)
South ``out0_*``, egress stream of slice 0             302    M5, M7   25.2-122.1
South ``out1_*``, egress stream of slice 1             302    M5, M7   170.3-267.4
South ``out2_*``, egress stream of slice 2             302    M5, M7   315.5-412.4
South ``out3_*``, egress stream of slice 3             302    M5, M7   460.6-557.5
South ``core_clk``, ``core_rst_n``                     2      M5       283.3-284.4
East  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,     40     M4, M6   0.7-49.6
      ``ring_out_*``, ``scan_in``, ``scan_out``,
      ``scan_en``, ``test_mode``
===== ================================================ ====== ======== =================

Each egress stream holds ``outN_tdata`` (256), ``outN_tkeep`` (32),
``outN_tuser`` (11), ``outN_tlast`` and ``outN_tvalid`` as outputs and
``outN_tready`` as an input. Every input is received by a buffer and every
output is driven by one, so each pin loads or drives one cell.

The block routes signals on M1 to M7. M8 and M9 carry its power grid, and the
chip must leave M8 and M9 free over the whole block. The grid must be fed by
the bump array of the specification: 16 um pads on M9, each rail on a 43.2 um
grid, VDD at (14.4 + 43.2i, 32.4 + 43.2j) um and VSS at (32.4 + 43.2i, 10.8 +
43.2j) um. The static drop limit of 3% is shared as 1.2% inside the slices and
1.8% at the top, so the chip grid above the bumps has no share of it. The
drop figures rest on the SRAMs' typical-only views and are estimates.

3 Clocks and resets
===================

``core_clk`` (1.0 GHz) enters at the middle of the south edge. The top's tree
balances the top's own flops to the mean register latency of the slices, and
every port budget counts from the mean clock arrival at the registers. The
chip must therefore clock the neighbouring registers of every port at the
block's mean insertion, given in the next table. The figures were measured by
``make check-insertion`` on the final layouts of both levels built from commit
6dd415c (the closing run), midway between early and late arrival with the 5%
derates and the port's driving cell, over the flops of ``core_clk``.

=========== ====== ======= =========== ======= ===========
Level       Flops  Mean SS Spread SS   Mean FF Spread FF
=========== ====== ======= =========== ======= ===========
Top         5,476  315.3   302.0-337.9 205.0   193.1-226.3
u_slice0    7,379  344.5   331.9-356.2 227.0   220.7-239.0
u_slice1    7,379  342.4   329.9-354.1 224.1   217.8-236.0
u_slice2    7,379  337.9   325.3-349.6 220.8   214.4-232.7
u_slice3    7,379  337.8   325.3-349.5 224.3   218.0-236.2
All flops   34,992 336.7               221.1
=========== ====== ======= =========== ======= ===========

All figures are in ps. The latest flop is clocked at 382.0 ps at SS, late derate included, within
the 595 ps insertion limit. ``ring_clk`` (100 MHz) is asynchronous to
``core_clk`` and its flops sit at a mean of 122 ps (SS) and 74 ps (FF).
Both resets are active low and asynchronous. Assertion and release each pass
through the two-flop synchronizer of their own domain, and each reset must be
held while its clock runs for the length given in the next table.

============== ======================== ======================================
Reset          Minimum length           Clears
============== ======================== ======================================
``core_rst_n`` 16 ``core_clk`` cycles   Every register clocked by ``core_clk``
``ring_rst_n`` 8 ``ring_clk`` cycles    Every register clocked by ``ring_clk``
============== ======================== ======================================

4 Edge budgets
==============

The chip may use the part of the period given in the next table outside the
block, counted from the mean clock arrival of section 3. The values are the
port delays of ``constraints/sab_top.sdc`` in mode ``func``, and every
minimum delay is 0. The slice's own port budgets, which the top meets inside
the block, are recorded in ``doc/budgets.rst``.

================================================ === ========= ===========
Ports                                            Dir Clock     Budget
================================================ === ========= ===========
``in_*``, ``time_base``                          in  core_clk  450 ps
``in_tready``                                    out core_clk  450 ps
``outN_tdata``, ``_tkeep``, ``_tlast``,          out core_clk  550 ps
``_tvalid``, ``_tuser``
``outN_tready``                                  in  core_clk  550 ps
``ring_in_*``, ``ring_out_*``                    in, ring_clk  3,500 ps
                                                 out
``scan_in``, ``scan_en``, ``test_mode``          in  both      35% of period
``scan_out``                                     out both      25% of period
================================================ === ========= ===========

Both resets are bounded by one core period from their pins, with no hold
check, and the crossings between the two clocks by one core period.

5 Register ring
===============

The block is one node of the chip's register ring. The ring master addresses
it by hop count and must wait for each response before it sends the next
frame, because frames that arrive while the node is busy are discarded and
counted. After a core reset the flow mappings must be written again, since the
mapped bits are cleared while the flow table keeps its contents.

6 Test
======

``test_mode`` opens every clock gate and bypasses the reset synchronizers.
With ``scan_en`` high, chains 0 to 7 shift on ``core_clk`` through the top's
own segment and then slices 0 to 3, and chain 8 shifts on ``ring_clk``. Each
chain ends on a lockup latch, so its output changes on the falling edge. The
shift mode is timed at 100 MHz.

7 Read-back of the views
========================

The top's views were read back as an integrator reads them. A wrapper netlist
brings out every port of ``sab_top``, and the top's abstract and its Liberty
of one corner are timed in it with the kit libraries and
``constraints/sab_top.sdc`` in mode ``func``. No clock tree is built in the
wrapper, so every port delay counts from the bare clock pin. The final top
layout, extracted and with the slice views, was timed with the same
constraints. ``make check-handoff`` runs both at SS and FF and compares them
port by port.

The next table gives the worst slack of each port group in ps, and the largest
residual of one port once the clock reference is taken off, for layouts built
from commit eed704f, ``make handoff``.

================ ======== ======== ========= ======== ======== =========
Port group       Setup SS Setup SS Setup SS  Hold FF  Hold FF  Hold FF
                 view     layout   residual  view     layout   residual
================ ======== ======== ========= ======== ======== =========
``in_*``            426.7     86.9     -13.9   -173.4     16.4       5.7
``time_base``       547.1    217.5     -16.8   -165.2     22.7       7.0
``in_tready``      -123.3    203.5      -0.9    311.6    106.9       0.5
``out*_t*``        -232.9     66.8      -1.7    275.5     58.3       0.7
``out*_tready``     427.4     88.1      -0.7   -176.0     14.5      -0.9
``ring_in_*``      6436.1   6304.3      -1.2    -54.5     14.1       0.7
``ring_out_*``     6136.7   6255.4      -0.7    132.0     60.1       0.3
================ ======== ======== ========= ======== ======== =========

View and layout differ first by the clock arrival that the layout's port
delays add. ``at_mean_arrival`` refers them to the register nearest the mean
clock arrival of the top's registers, which the next table gives, while the
wrapper refers them to the clock pin. An input therefore gains that arrival in
setup and loses it in hold, and an output does the reverse.

=========== ======== ========
Clock       SS (ps)  FF (ps)
=========== ======== ========
core_clk       315.3    205.0
ring_clk       122.2     74.1
=========== ======== ========

The layout also launches an input from the late arrival at that register and
captures an output at its early arrival, which the derates put 24 ps either
side of the mean of ``core_clk`` at SS and 15 ps at FF. On outputs it gives back the pessimism of
the tree that the reference shares with the launching register, up to 35 ps
on ``in_tready``. The residual is the difference left once these are taken
off, port by port.

An integrator who times the views from the bare clock pins therefore sees the
view columns, in which the egress outputs miss setup by 233 ps at SS and the
ingress inputs miss hold by 173 ps at FF. The port budgets hold in the chip
only where the neighbouring registers are clocked at the mean arrival above,
so the chip tree must deliver ``core_clk`` and ``ring_clk`` to the block that
much ahead of them.

The residual stays within 2 ps at every output, at ``out*_tready`` and at the
ring ports. At the west edge it reaches 17 ps in setup and 7 ps in hold, and
126 inputs exceed the check's limit of 5 ps (93 of ``in_*`` and 33 of
``time_base``). Their input buffers sit behind a long pin wire, for example
21.5 fF and 46 ps at SS on ``in_tdata[200]``. The view lumps that wire into
the pin capacitance, so the driving cell of the constraints sees it whole,
whereas in the layout it drives a resistive net. The view is then pessimistic
in setup and optimistic in hold at these pins. With the driving cells left out
on both sides, every port agrees within 1.1 ps. ``make check-handoff`` fails
on these inputs until their buffers are placed at the pins or the limit is
raised.

The check was seen to fail on a wrong view. ``make test-handoff`` scales the
delay tables of ``out0_tvalid`` by 5 % in the view, and the compare then
reports that pin 29.8 ps off in setup at SS and 15.5 ps off in hold at FF,
although the worst slack of its group does not move. The scan, test and reset
ports, mode ``shift``, the TT corner and the slice's own views were not read
back.
