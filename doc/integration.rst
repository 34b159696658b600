.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

=============================================
Stream alignment buffer: integration notes
=============================================

1 Deliverables
==============

The block is handed over as the views listed in the next table, all built by
``make handoff`` into ``build/f12/handoff/``.

========================= ========================================================
View                      Content
========================= ========================================================
``sab_top.gds``           Top layout with the four slices and all cells merged
``sab_slice.gds``         Slice layout, for a reader that keeps the hierarchy
``sab_top.lef``           Abstract of the top: outline, pins and blockages
``sab_slice.lef``         Abstract of the slice
``sab_top_*.lib``         Timing views of the top at SS, TT and FF, one corner
                          a session, written without the ports' driving cells,
                          the resets' check arcs moved to their bound
                          (section 7)
``sab_top_shift_*.lib``   Timing views of the top in mode ``shift``
``sab_slice_*.lib``       Timing views of the slice at SS, TT and FF
``sab_slice_shift_*.lib`` Timing views of the slice in mode ``shift``
``sab_top.v``             Final top netlist, slices as instances
``sab_slice.v``           Final slice netlist
``*.spef``                Extracted parasitics of each level (one RC set serves
                          every ASAP7 corner)
``*.sdc``                 The constraint set of each level, modes ``func`` and
                          ``shift``, and the top's copy without driving cells.
                          The top's set gives the slices' SRAMs their 10%
                          derate where the slices are read as netlists
========================= ========================================================

The 64-flow derivative is handed over by ``make handoff VARIANT=f16`` into
``build/f16/handoff/``. Its views carry the suffix ``_f16`` in every cell
and file name, so that a chip cannot mix them with those of the 48-flow
design. The names are listed in the next table.

================= ===================== ========================================
Format            48-flow design        64-flow derivative
================= ===================== ========================================
Files             ``sab_top.*``,        ``sab_top_f16.*``, ``sab_slice_f16.*``
                  ``sab_slice.*``
GDS cells         ``sab_top``,          ``sab_top_f16``, ``sab_slice_f16``
                  ``sab_slice``
LEF ``MACRO``     ``sab_top``,          ``sab_top_f16``, ``sab_slice_f16``
                  ``sab_slice``
Liberty library   ``sab_top_SS``, ...   ``sab_top_f16_SS``, ...
Liberty cell      ``sab_top``,          ``sab_top_f16``, ``sab_slice_f16``
                  ``sab_slice``
Verilog modules   ``sab_top``,          ``sab_top_f16``, ``sab_slice_f16``, the
                  ``sab_slice``         top's four slices of master
                                        ``sab_slice_f16``
SPEF ``*DESIGN``  ``sab_top``,          ``sab_top_f16``, ``sab_slice_f16``, the
                  ``sab_slice``         slices' pins with ``*D sab_slice_f16``
================= ===================== ========================================

The 1.1 GHz speed grade is handed over by ``make handoff VARIANT=f16g11``
into ``build/f16g11/handoff/`` under the suffix ``_f16_g11`` in the same way
(section 11).

The suffix is set by ``HANDOFF_SUFFIX`` in ``variants/f16/variant.mk`` and
``variants/f16g11/variant.mk``. The
top's timing views are written under these names. The other views are made
by stages that the layout reads as well, so they keep the plain names in the
build, and ``flow/sab_top/handoff_names.py`` renames their copies in the
hand-off folder: GDS cells through KLayout's layout database, and the
names above in the text views, each at its format's keyword. Nothing else
in a view changes. The via cells of the GDS (``VIA_*``) are named by their
geometry and keep their names in both products. ``make check-handoff-names``
reads every view of the folder and fails on a cell, library, module, master
or file that does not carry the product's names, and on a missing view.

2 Placement and supplies
========================

The block is a rectangle of 570.456 by 267.840 um. The four slices stand in a
row along its north side, and the top logic fills the strip below them. Its
pins lie on three edges, as the next table gives. Spans run along the edge
from the south-west corner, in um, and are read from the final layout of
release 1.1 (commit b7ed5cc).

===== ================================================ ====== ======== =================
Edge  Ports                                            Pins   Layers   Span (um)
===== ================================================ ====== ======== =================
West  ``in_tdata``, ``in_tkeep``, ``in_tlast``,        380    M4, M6   11.6-49.0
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
output is driven by one, so each pin loads or drives one cell. These buffers
stand at their pins, so no wire of the block lies between a pin and its
buffer. Input buffers are ``BUFx4_ASAP7_75t_R``, the driving cell of the
constraints.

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
b7ed5cc (the closing run of release 1.1), midway between early and late
arrival with the 5% derates and the port's driving cell, over the flops of
``core_clk``.

=========== ====== ======= =========== ======= ===========
Level       Flops  Mean SS Spread SS   Mean FF Spread FF
=========== ====== ======= =========== ======= ===========
Top         5,476  313.0   296.3-331.2 202.4   191.4-217.3
u_slice0    7,379  323.7   315.6-340.6 212.6   204.5-224.6
u_slice1    7,379  330.7   322.6-347.5 215.4   207.3-227.4
u_slice2    7,379  323.9   315.8-340.7 208.5   200.3-220.5
u_slice3    7,379  329.7   321.6-346.5 219.2   211.0-231.2
All flops   34,992 324.8               212.1
=========== ====== ======= =========== ======= ===========

All figures are in ps. The latest flop is clocked at 374.5 ps at SS, late derate included, within
the 595 ps insertion limit. ``ring_clk`` (100 MHz) is asynchronous to
``core_clk`` and its flops sit at a mean of 126 ps (SS) and 77 ps (FF).
Both resets are active low and asynchronous. Assertion and release each pass
through the two-flop synchronizer of their own domain, and each reset must be
held while its clock runs for the length given in the next table.

============== ======================== ====================================================================================
Reset          Minimum length           Clears
============== ======================== ====================================================================================
``core_rst_n`` 16 ``core_clk`` cycles   Every register clocked by ``core_clk`` but the 64-bit write register (interface 8.1)
``ring_rst_n`` 8 ``ring_clk`` cycles    Every register clocked by ``ring_clk``
============== ======================== ====================================================================================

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

Both resets are bounded by one core period from their pins
(``set_max_delay -ignore_clock_latency``), with no hold check, and the
crossings between the two clocks by one core period. The top's views carry
the reset bound without the registers' clock latency (section 7).

5 Register ring
===============

The block is one node of the chip's register ring. The ring master addresses
it by hop count and must wait for each response before it sends the next
frame, because frames that arrive while the node is busy are discarded and
counted. After a core reset the flow mappings must be written again, since the
mapped bits are cleared while the flow table keeps its contents. Software
writes ``MAX_OFFSET`` before it maps flows, since at its reset value a
far-future packet is kept.

6 Test
======

``test_mode`` opens every clock gate and bypasses the reset synchronizers.
With ``scan_en`` high, chains 0 to 7 shift on ``core_clk`` through the top's
own segment and then slices 0 to 3, and chain 8 shifts on ``ring_clk``. Each
chain ends on a lockup latch, so its output changes on the falling edge. The
shift mode is timed at 100 MHz. The shift views carry the scan ports and are
written with ``scan_en`` free, so the chip's shift mode must hold ``scan_en``
and ``test_mode`` at 1 by case analysis, as ``constraints/sab_top.sdc`` does.

7 Read-back of the views
========================

The views were read back as an integrator reads them. A wrapper netlist
brings out every port of a level, and its abstract and its Liberty of one
corner and mode are timed in it with the kit libraries and the level's SDC.
No clock tree is built in the wrapper, so every port delay counts from the
bare clock pin. The final layout of the level, extracted, with the slice
views at the top, is timed with the same constraints. ``make check-handoff``
runs both at SS, TT and FF (``READBACK_CORNERS``), in modes ``func`` and
``shift``, for the top and for the slice, and compares them port by port,
each path group of a port apart: setup at SS and TT, hold at TT and FF.

View and layout differ first by the clock arrival that the layout's port
delays add. ``at_mean_arrival`` refers them to the register nearest the mean
clock arrival of the level's registers, which the next table gives for the
top, while the wrapper refers them to the clock pin. An input therefore gains
that arrival in setup and loses it in hold, and an output does the reverse.

=========== ======== ========
Clock       SS (ps)  FF (ps)
=========== ======== ========
core_clk       313.0    202.4
ring_clk       126.1     77.2
=========== ======== ========

The layout also launches an input from the late arrival at that register and
captures an output at its early arrival, which the derates put 22 ps either
side of the mean of ``core_clk`` at SS and 14 ps at FF, and on outputs it
gives back the pessimism of the tree that the reference shares with the
launching register. The residual is the difference left once these are taken
off, port by port.

An integrator who times the views from the bare clock pins therefore sees the
view columns, in which the egress outputs miss setup by 252 ps at SS and the
ingress inputs miss hold by 182 ps at FF. The port budgets hold in the chip
only where the neighbouring registers are clocked at the mean arrival above,
so the chip tree must deliver ``core_clk`` and ``ring_clk`` to the block that
much ahead of them.

The next table gives the top's worst slack of each port group in mode
``func`` in ps, and the largest residual of one port, for release 1.0 and
release 1.1 (``make handoff`` and ``make check-handoff`` in the checkout of
the closing run of commit b7ed5cc).

================ ======== ======== ========= ========= ======== ======== ========= =========
Port group       Setup SS Setup SS Residual  Residual  Hold FF  Hold FF  Residual  Residual
                 view     layout   1.0       1.1       view     layout   1.0       1.1
================ ======== ======== ========= ========= ======== ======== ========= =========
``in_*``            438.4    102.0     -13.9       1.1   -181.6      8.7       5.7      -1.8
``time_base``       568.7    232.4     -16.8       1.1   -182.2      8.0       7.0      -1.8
``in_tready``      -182.0    129.5      -0.9      -2.1    311.0    112.1       0.5       1.3
``out*_t*``        -252.1     51.8      -1.7      -2.0    267.9     54.0       0.7       1.4
``out*_tready``     387.2     50.8      -0.7       1.1   -164.9     25.4      -0.9      -1.8
``ring_in_*``      6461.3   6325.2      -1.2      -0.5    -56.9     14.6       0.7      -0.1
``ring_out_*``     6126.2   6247.6      -0.7      -0.7    142.8     62.3       0.3       0.3
``scan_in[0-7]``    736.6    401.0        --       0.6   -180.2      9.4        --      -1.5
``scan_in[8]``     6459.5   6323.4        --      -0.4    -55.3     16.2        --      -0.0
``core_rst_n``      210.8    211.2        --      -0.4       --       --        --        --
``ring_rst_n``      908.4    909.1        --      -0.7       --       --        --        --
================ ======== ======== ========= ========= ======== ======== ========= =========

In release 1.0 the west-edge inputs reached 17 ps because their input buffers
sat behind pin wires of up to 21.5 fF, which a view can only lump into the
pin. Every port buffer now stands at its pin. In mode ``shift`` the top's
groups give the same residuals, and ``scan_out[0-7]`` and ``scan_out[8]``,
which are false paths in ``func``, agree within 2.8 ps. Every group of the
slice, in both modes, agrees within 0.8 ps, ``scan_in`` and ``scan_out``
among them. ``scan_en`` and ``test_mode`` are held by case analysis in both
modes and have no timed path in view or layout, and the resets have no hold
check.

The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``.
The timing model writes their check arc at the clock pin, and so takes the
clock latency of the registers behind them off the path, which a
latency-free bound cannot put back: as written, the views gave the reset
bound 267.3 ps more slack than the layout at ``core_rst_n`` and 109.3 ps at
``ring_rst_n`` (SS, mode ``func``). ``flow/sab_top/handoff.tcl`` therefore
moves each row of a reset input's check arc, which stands for one transition
at the clock pin, by the latency credit that the layout gives with that
transition: the worst need of the input's registers under the bound
(arrival and setup) less the worst need with each register's latency taken
off. At SS in ``func`` the rows of ``core_rst_n`` move by 260.6 to 280.7 ps
and those of ``ring_rst_n`` by 104.8 to 127.7 ps; in ``shift``, where the
reset bypass passes the input to 1,067 registers of ``core_clk`` and 69 of
``ring_clk``, by 258.5 to 278.6 ps and 104.5 to 127.5 ps. The reset inputs
now agree within 0.8 ps in both modes, and the path from ``core_rst_n`` to
``in_tready`` agrees as before. A chip that times the reset bound on the
views applies the same ``set_max_delay -ignore_clock_latency`` to these
inputs, and no other arc of the views is moved.

The check was seen to fail on wrong views: on the views as written before
the reset arcs were moved (above), and in ``make test-handoff``, which scales
the tables of one pin in a copy of a view, in six runs: ``out0_tvalid`` and
``core_rst_n`` (10 %) of the top, ``scan_out[3]`` of the top's shift view,
``out_tvalid`` and ``core_rst_n`` (10 %) of the slice, and ``scan_out[2]`` of
the slice's shift view, and each run reports that pin off the layout at
TT as well as at SS.

The TT views were first read back for release 1.3 and for the 64-flow
derivative, by ``make check-handoff`` on the layouts of both. The largest
residual of one port at each check is given in the next table, in ps,
against the tolerance of 5 ps.

=========== ============= ===== ======== ======== ======== ========
Product     Level         Mode  Setup SS Setup TT Hold TT  Hold FF
=========== ============= ===== ======== ======== ======== ========
48-flow     ``sab_top``   func      -2.6     -2.2     -1.5     -1.8
48-flow     ``sab_top``   shift     -2.8     -2.6      1.6     -1.8
48-flow     ``sab_slice`` func      -0.6     -0.5     -0.4     -0.3
48-flow     ``sab_slice`` shift     -0.8     -0.7      0.5      0.5
64-flow     ``sab_top``   func      -2.1     -1.7     -0.9     -0.9
64-flow     ``sab_top``   shift     -2.1     -1.7     -0.9     -0.9
64-flow     ``sab_slice`` func      -0.6     -0.4     -0.4     -0.2
64-flow     ``sab_slice`` shift     -0.6     -0.4     -0.4     -0.2
=========== ============= ===== ======== ======== ======== ========

At TT the reset inputs agree within 0.7 ps. The top's reset arcs at TT are
moved by 222 to 238 ps at ``core_rst_n`` and 78 to 95 ps at ``ring_rst_n``
in the derivative, between the figures of SS and FF.

8 Release 1.2
=============

Release 1.2 changes the top by an ECO on the routed top of release 1.1
(``runs/eco_1_2.rst``). The far-past discard adds one term to the next state
of ``u_timestamp.result_discard``, and the ECO replaced that register's
fan-in cone: 167 cells were added and the 41 cells of the old cone removed,
so the top's netlist holds 26,001 cells against 25,875. Every other cell
keeps its master and place, and the ports, pins, outline, clock tree and
slices are those of release 1.1, as the sign-off command's frozen check of
the ECO confirms. The slice views, the slice netlist and its GDS are
unchanged.

The top's abstract (``sab_top.lef``) is identical to that of release 1.1. Its
netlist, GDS and parasitics differ by the new cone and the nets that the
router took up again around it. In the timing views, the port groups that
changed by more than 0.1 ps are listed in the next table, mode ``func``, in
ps (``make handoff`` and ``make check-handoff`` on the ECO's top).

================ ============ ========== ========== ==========
Port group       Check        View 1.1   View 1.2   Layout 1.2
================ ============ ========== ========== ==========
``time_base``    setup SS        568.7      569.6      233.3
``in_tready``    setup SS       -182.0     -184.1      133.8
``core_rst_n``   setup SS        210.8      210.0      210.4
================ ============ ========== ========== ==========

None of these paths passes through the new cone. They moved with wires of
neighbouring nets that the incremental router rerouted. Every port of both
levels still agrees with the layout within 2.8 ps in both modes, the reset
inputs within 0.8 ps, and a chip that was timed against the views of release
1.1 sees no port lose more than 2.1 ps.

9 Release 1.3
=============

Release 1.3 recovers leakage on the layouts of release 1.2 at both levels
(``runs/power_1_3.rst``). Cells on paths with slack to give moved to a
slower threshold class of the same footprint in place: 3,575 cells (336 of them clock buffers that drive sinks, SLVT to LVT) in the
slice and 2,314 cells (no clock buffer) at the top. No cell was added, removed or moved, no
wire or fill changed, and the clock trees, ports, pins, outlines and
registers are those of release 1.2, as the frozen checks of ``sab_slice_lp``
and ``sab_top_lp`` confirm. The slice's registers are clocked about 5 ps
later than in release 1.2 (mean register latency 212.3 to 217.8 ps at SS
inside the slice), which its timing views carry; the top's tree is
unchanged.

The top's abstract (``sab_top.lef``) is identical to that of release 1.2.
The slice's keeps its pins and every metal shape, and differs only in the
threshold implant layers of its edge detail, where a swapped cell lies
within a micron of the edge: three more rectangles on ``LVTN`` and
``LVTP``, two more on ``RVTN`` and ``RVTP`` (a layer-by-layer comparison
of the two hand-off folders, run once for this note). No wire changed, so
the parasitics are those of release 1.2: the top's SPEF differs only in
the driving cells' names, the slice's also in the last digit of 20 values.
The netlists, GDS and timing views differ by the cells' masters.

The port groups whose view slack moved by more than 5 ps are listed in the
next table, in ps, from the read-back reports of ``make check-handoff`` of
both releases (mode ``func``; mode ``shift`` moves alike). The view column
is the slack in the wrapper timed with the views, the layout column that of
the final layout with the level's constraints.

============== ======================== ============ ========== ========== ==========
Level          Port group               Check        View 1.2   View 1.3   Layout 1.3
============== ======================== ============ ========== ========== ==========
``sab_top``    ``core_rst_n``           setup SS        210.0      114.2      114.6
``sab_top``    ``in_tready``            setup SS       -184.1     -274.6       43.3
``sab_top``    ``in_*``                 setup SS        438.4      384.4       48.0
``sab_top``    ``out*_t*``              setup SS       -252.2     -287.0       13.3
``sab_top``    ``time_base``            setup SS        569.6      548.2      211.9
``sab_top``    ``out*_t*``              hold FF         267.9      273.5       59.9
``sab_top``    ``out*_tready``          setup SS        387.2      392.5       56.1
``sab_slice``  ``in_*``                 setup SS        374.2      325.6      108.7
``sab_slice``  ``out_t*``               setup SS       -152.2     -180.5       19.3
``sab_slice``  ``time_base``            setup SS        631.9      638.7      421.9
``sab_slice``  ``meta_*``               setup SS        630.6      636.6      419.8
``sab_slice``  ``out_tready``           setup SS        227.1      232.4       15.5
``sab_slice``  ``status``               setup SS        -40.9      -46.1      151.3
``sab_slice``  ``core_rst_n``           hold FF         -98.2     -103.6       12.9
============== ======================== ============ ========== ========== ==========

The recovery spent slack that these ports had: inside the slice behind
``in_*`` and ``out_t*``, and at the top on the paths from ``core_rst_n`` and
to ``in_tready``. A chip that was timed against the views of release 1.2
must be timed again: its paths through ``core_rst_n`` and ``in_tready`` of
the top lose up to 96 ps, and those through the egress outputs 35 ps. Every
port of both levels agrees with the layout within 2.8 ps in both modes, the
reset inputs within 0.8 ps, and every port group keeps positive slack in
the layout against the level's constraints; the top's egress outputs keep
the least, 13.3 ps at SS.

10 The 64-flow derivative
=========================

The derivative (``FLOWS`` = 16, specification section 10) has the ports,
pins, layers, clocks, resets, modes, edge budgets, register ring and scan
of the 48-flow design. Its views are built by ``make handoff VARIANT=f16``
into ``build/f16/handoff/`` under the names of section 1. What differs from
the 48-flow views is given in the next table, from the repaired products'
layouts with the guard bands restored (``runs/repairs_1_4.rst``, section
10), whose outlines and pins are those of releases 1.3 and 2.0.

============================== ============================ ============================
Item                           48-flow design (release 1.5) 64-flow derivative (2.4)
============================== ============================ ============================
Top outline                    570.456 x 267.840 um         580.932 x 272.160 um
Slice outline                  135.00 x 216.00 um           137.70 x 220.32 um
Slice pitch, channel           145.152, 10.152 um           147.744, 10.044 um
South pins ``out0_*``          25.2-122.1 um                26.1-125.3 um
South pins ``out1_*``          170.3-267.4 um               173.8-273.1 um
South pins ``out2_*``          315.5-412.4 um               321.5-420.8 um
South pins ``out3_*``          460.6-557.5 um               469.2-568.5 um
South pins ``core_clk``,       283.3-284.4 um               288.5-288.6 um
``core_rst_n``
West pins                      11.6-49.0 um                 10.7-48.8 um
Flows, ``ID`` value            48, 0x5AB0_000C              64, 0x5AB0_0010
Clock insertion, latest flop   382.3 ps at SS               388.7 ps at SS
Full-load cell power (SS)      35.294 mW                    40.432 mW
Idle power (SS, TT)            10.79%, 8.05%                11.74%, 7.80%
============================== ============================ ============================

The east pins keep their spans. The bump array of section 2 serves the
derivative's die unchanged, every pad lying within it, and the static drop
shares are the same.

In release 2.0 the egress outputs were the derivative's tightest ports at
the top, as the following figures of its closing run show. Timed with
the slice views, as sign-off times the top, ``out0_tdata[170]`` kept
+5.7 ps at SS against the 550 ps south-edge budget; flat timing of both
levels gave +41.1 ps at the same port. The arrivals agree within 0.1 ps.
The required times differ by 35.5 ps, of which 13.7 ps comes from the
reference register of the port delays (the register nearest the mean clock
arrival, a register of the top's strip against the views and one of
``u_slice0`` in flat timing) and 21.8 ps from clock reconvergence, which
flat timing credits down through the slice's own tree because its reference
register lies in the same slice as the launching one. A receiver on the chip
shares no clock path inside the block, so the chip must read the figure
against the views. The same two parts explain the 13.3 against 20.6 ps of
release 1.3. ``make trace-egress`` prints the flat path of any port
(``runs/derivative_2_0.rst``, section 7).

11 The 1.1 GHz speed grade
==========================

The speed grade (specification, section 11) replaces the 64-flow derivative
of release 2.0 in the chip. Its pins, pin order, layers, outlines, bump
pattern, resets, modes, edge budgets, register ring and scan are those of
release 2.0: every signal pin of both levels is placed from release 2.0's
final layouts, and ``make check-dropin VARIANT=f16g11`` compares the outline
and every pin of both levels with them. Its views are built by ``make
handoff VARIANT=f16g11`` into ``build/f16g11/handoff/`` and carry the suffix
``_f16_g11`` in every cell and file name (``sab_top_f16_g11``,
``sab_slice_f16_g11``), so that they cannot be mixed with release 2.0's.
Their SDC copies start with the speed grade's settings
(``constraints/speed_g11.sdc``).

What differs for the chip is given in the next table, from the layouts of
the repaired derivative and speed grade with the guard bands restored
(``runs/repairs_1_4.rst``, section 10), whose power is an estimate with the
scaled macro powers.

============================ ======================= =======================
Item                         64 flows, 1.0 GHz (2.4) 64 flows, 1.1 GHz (2.5)
============================ ======================= =======================
``core_clk`` in ``func``     1.0 ns                  0.909 ns
Release latency              8 cycles (8.0 ns)       9 cycles (8.2 ns)
Register access on the ring  as in release 1.0       one more core cycle
Clock insertion, latest flop 388.7 ps at SS          380.7 ps at SS
Full-load cell power (SS)    40.432 mW               50.836 mW
Idle power (SS, TT)          11.74%, 7.80%           11.53%, 8.51%
Macro power at full load     4.0, 2.5, 1.5 mW        4.4, 2.75, 1.65 mW
Outlines, pins, bumps        as released             the same
============================ ======================= =======================

The release latency rises by one cycle, the register slice at each south
pin, and stays within the specification's nine cycles. The slice's
``out_tready`` is now a registered flag of the top, so a receiver's ready
reaches only the register slice under each slice, and ``outN_tvalid`` rises
whenever an entry is full, whatever the ready. Each register access takes one
more core cycle between the ring crossing and the register, which the
crossing's handshake absorbs, so the ring protocol and its timing at the
pins do not change. The full-load power rises by the clock and by the four
register slices, whose entries are clock-gated when their slice is idle.
