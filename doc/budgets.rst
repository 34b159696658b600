.. ============================================================================
.. budgets.rst  Budget record of the slice ports
.. ============================================================================

=============================================
Stream alignment buffer: slice port budgets
=============================================

1 Budgets
=========

The slice partition ``sab_slice`` is placed four times (``u_slice0`` to
``u_slice3``) in a row along the north side of ``sab_top``, with every pin on
its south edge facing the top strip. Its ports carry one set of budgets for
all four instances, and no instance has an override. A budget is the part of
the 1,000 ps core clock period that the top may use outside the slice. It is
counted from the mean clock arrival at the slice registers, taken midway
between early and late arrival at SS over the slice's rising-edge flops, with
the SRAMs and clock gates left out.

An input budget bounds the arrival at the slice pin after that mean. An output
budget bounds the time from the pin to the required time at the top register
or edge port that captures it. The slice keeps the rest of the period less the
30 ps setup uncertainty (970 ps). Every minimum delay is 0 except at the
egress and status outputs and at ``out_tready``, which take -20 ps (section
10), and section 8 gives the measurement of the minimum side. The budgets are
the port delays of ``constraints/sab_slice.sdc`` in mode ``func``, and the
``[[timing.port]]`` entries of each product's slice configuration
(``signoff/sab_slice_f12.toml`` and its like) hold the same values for the
sign-off command.

2 First budget set
==================

The first set is the one of *Stream alignment buffer: specification*, section
6.2. It is listed in the next table with its derivation.

================================================ === ====== ====================================================
Ports                                            Dir Budget Derivation
================================================ === ====== ====================================================
``in_*``, ``meta_*``, ``time_base``,             in  350 ps A register below the slice launches at the mean
``reg_valid``, ``reg_write``, ``reg_addr``,                 arrival, and about 50 um of wire and a buffer fit
``reg_wdata``, ``core_rst_n``                               in the rest.
``clock_enable``                                 in  350 ps As the other inputs, captured by the entry gate,
                                                            which is clocked about 250 ps ahead of the
                                                            registers.
``out_tready``                                   in  650 ps The edge input delay of 550 ps plus about 100 ps of
                                                            top wire and buffer.
``out_tdata``, ``out_tkeep``, ``out_tlast``,     out 650 ps The edge output delay of 550 ps plus about 100 ps of
``out_tvalid``, ``out_tuser``                               top wire and port buffer.
``idle``, ``reg_ready``, ``reg_rdata``           out 450 ps A top register below the slice, behind some top
                                                            logic (the ring's response select, the entry
                                                            gate's enable), with 100 ps more than an input.
================================================ === ====== ====================================================

3 Flat measurement
==================

3.1 Method
----------

The measurement is made by ``make check-port-budgets``
(``scripts/port_budgets.tcl``). It loads the final netlists of both levels,
each slice with the extracted parasitics of its own layout on its instance
path, and the top constraints, as the flat timing check does. Mode ``func`` is
timed at SS with propagated clocks and the 5% derates. The budgets are read
from the slice constraints themselves.

For every budgeted pin of every instance, the check follows the ordinary
``core_clk`` setup paths through the pin, rising and falling. An input uses the
arrival at its first cell inside the slice, less that instance's mean clock
arrival. An output uses the period, less the path's uncertainty, plus the
mean, less the required time at its last cell inside. The whole boundary net
is therefore counted outside, which makes each figure pessimistic by the
slice's own pin stub (1 to 2 ps). The check also gives each group's room, the
largest budget at which the present slice layout keeps its slack. It is read
from the boundary as the used delay plus the flat slack of the same path. The
check fails when any group uses more than its budget, and ``make
test-port-budgets`` shows it rejecting a case slice whose output budget is
below its use (``tests/cases/port_budgets_tight.sdc``).

3.2 Layouts measured
--------------------

The first measurement was made on the final layouts of both levels built at
commit 89f61b7, with the top's routing, ECO and final stages from scripts not
yet committed. They are listed in the next table. A second build of both
levels from the same scripts with the first set gave the same cell counts and
every figure of section 3.3 again.

========== ====== ====== ================ =============== ==========================
Level      Stage  Cells  Setup WNS (ps)   Hold WNS (ps)   Parasitics
========== ====== ====== ================ =============== ==========================
sab_slice  final  35,658 26.8             27.9            Extracted from the layout
sab_top    final  30,431 46.4             29.0            Extracted from the layout
========== ====== ====== ================ =============== ==========================

3.3 Used delay
--------------

The delay that each group uses outside each instance is given in the next
table, in ps, with the group's budget, its margin (the budget less the worst
use) and its room. The mean clock arrival at the slice registers was 403.8,
388.8, 400.5 and 398.6 ps for ``u_slice0`` to ``u_slice3``.

============================== ====== ====== ====== ====== ====== ====== ======
Group                          Budget Slice0 Slice1 Slice2 Slice3 Margin Room
============================== ====== ====== ====== ====== ====== ====== ======
Ingress inputs (``in_*``)      350    384.9  303.8  268.8  421.4  -71.4  668.8
Other inputs from the strip    350    258.5  277.4  258.1  276.2  72.6   762.3
``clock_enable``               350    202.5  233.0  231.8  221.8  117.0  673.8
``out_tready``                 650    612.8  622.1  616.4  619.0  27.9   698.1
Egress outputs                 650    743.5  758.4  748.6  723.7  -108.4 707.8
Status outputs                 450    277.4  315.2  447.3  321.3  2.7    727.7
============================== ====== ====== ====== ====== ====== ====== ======

The check failed on the ingress inputs and the egress outputs, as its report
shows::

    port           dir  budget  u_slice0  u_slice1  u_slice2  u_slice3   margin     room  worst pin
    in_data        in    350.0     306.1     303.8     267.5     421.4    -71.4    767.9  u_slice3/in_data[188]
    in_flow        in    350.0     384.9     280.3     268.8     282.3    -34.9    780.7  u_slice0/in_flow[2]
    out_tkeep      out   650.0     743.5     758.4     748.6     723.7   -108.4    783.6  u_slice1/out_tkeep[31]
    out_tdata      out   650.0     720.5     755.9     731.5     702.2   -105.9    707.8  u_slice1/out_tdata[103]

Flat timing still met every path across the boundary, by 47.0 ps or more at
SS, because the inside of these paths is short.

3.4 Where the outside time goes
-------------------------------

The top's own flops sat at a mean arrival of 430.0 ps, about 30 ps after the
slice registers. Every input that a top register launches starts late by that
much. The registers that feed ``u_slice3`` were later still.
``u_slice3/in_data[188]`` is launched at 463.6 ps and crosses the top strip to
the far slice through an inverter and two repeaters (229 ps). It uses 421.4
ps.

Each egress net passes the top's port buffer, and 538 of the 1,204 egress
nets also carry one to four hold buffers. At ``u_slice1/out_tkeep[31]`` four
of them take 153.7 ps at SS, and without them the pin would use about 605 ps.
The flat analysis does not need that padding, since the egress groups kept 63
to 100 ps of hold slack at FF. It is added by the top's own hold repair, which
sees the slice through its timing views and counts the edge ports from the
mean of the top's own flops. The status output ``u_slice2/reg_ready`` carries
four hold buffers as well.

4 Rebudget
==========

4.1 Rule
--------

A group whose first budget is below its worst use over the four instances
plus 25 ps gets that sum, rounded up to 10 ps. A new budget must leave the
slice positive slack on its own. This was checked by timing the slice's final
layout alone with its own constraints and the new values. The budget and the
slice's share of each path then stay within the 970 ps. The 25 ps margin
covers the difference between the flat room and the slice's own analysis, which
counts its ports from a reference register with its derated latency and not
from the midway mean. That difference reached 19 ps at ``out_tready`` (48 ps
of room at 650 ps in flat timing, 29.4 ps of slack in the slice alone). The
rest of the margin is left for small changes of the top layout.

A group that fits with 25 ps or more keeps its budget. The slice captures
every input from the strip close to the pin and keeps 300 ps or more of slack
behind it, so a tighter budget there would bind the top and give the slice
nothing it needs. ``out_tready`` fits within 28 ps of its use and cannot be
tightened.

4.2 New set
-----------

The rebudget is listed in the next table, in ps. The slack is that of the
group in the slice alone, on the layout of section 3.2, with the new value.

============================== ===== ========== ===== ====== =====================================
Group                          First Worst use  New   Slack  Reason
============================== ===== ========== ===== ====== =====================================
Ingress inputs (``in_*``)      350   421.4      450   206.0  Worst use plus margin
Other inputs from the strip    350   277.4      350   403.3  Fits with 72.6 ps
``clock_enable``               350   233.0      350   318.9  Fits with 117.0 ps
``out_tready``                 650   622.1      650   29.4   Fits with 27.9 ps
Egress outputs                 650   758.4      650   63.7   Kept, see section 4.3
Status outputs                 450   447.3      480   282.9  Worst use plus margin
============================== ===== ========== ===== ====== =====================================

The ingress inputs now have a delay statement of their own in the slice
constraints and an entry of their own in the sign-off configuration. The other
inputs from the strip keep the 350 ps statement.

4.3 Egress outputs
------------------

The rule gives the egress outputs 790 ps, which the slice cannot meet. Its
room is 707.8 ps at ``out_tdata[49]``, and alone with 700 ps it kept 13.7 ps
of slack there. A budget of 700 ps was tried by laying out both levels again
from the same scripts. The slice met it (setup WNS 34.0 ps), but its faster
egress paths drew more hold padding from the top. Hold buffers sat on 1,177 of
the 1,204 egress nets, up to seven on one net, against 538 nets and four
before. The egress use rose to 840.1 ps, and flat setup failed at
``u_slice1``, ``u_slice2`` and ``u_slice3`` by 20.7, 32.3 and 16.1 ps.

The egress budget therefore stays at 650 ps, the value derived from the edge
delay, and the excess is left to the top. The hold padding that the top adds
to the egress nets is what takes the egress use over the budget.

5 Flat slack before and after
=============================

The worst flat slack of each instance is given in the next table, in ps,
before the rebudget (section 3.2) and after it, with both levels laid out
again from the same scripts and the new set. The first three figures cover
every path that ends in the instance or leaves it, and the port figure the
paths through its budgeted ports alone.

========== ======== ======== ======= ======= ======= ======= ========== ==========
Instance   Setup SS Setup SS Hold SS Hold SS Hold FF Hold FF Port setup Port setup
           before   after    before  after   before  after   SS before  SS after
========== ======== ======== ======= ======= ======= ======= ========== ==========
u_slice0   26.8     26.6     27.9    27.9    8.9     8.3     70.1       26.6
u_slice1   26.8     32.1     27.9    27.9    8.9     8.3     47.0       32.1
u_slice2   26.8     14.5     27.9    27.9    8.9     8.3     62.7       14.5
u_slice3   26.8     17.3     27.9    27.9    8.9     8.3     81.1       17.3
========== ======== ======== ======= ======= ======= ======= ========== ==========

After the rebudget the new layouts are listed in the next table.

========== ====== ====== ================ ===============
Level      Stage  Cells  Setup WNS (ps)   Hold WNS (ps)
========== ====== ====== ================ ===============
sab_slice  final  36,590 29.5             27.9
sab_top    final  28,903 13.6             34.1
========== ====== ====== ================ ===============

In these layouts the ingress inputs and the status outputs fit their new
budgets, with 29.5 and 133.3 ps of margin. The egress outputs used up to 790.1
ps. The slice's clock tree came out about 45 ps shorter (mean arrival 344.4 to
355.6 ps), while the top's flops sat at 417.7 ps. Two of the other inputs
crossed 350 ps as a result (``reg_addr`` 391.4 ps, ``meta_time`` 355.1 ps).
The flat timing check met setup in both modes and missed hold at SS by 2.0 ps
at ``u_timestamp.time_west[3]``. That top register takes ``time_base[3]`` from
its pin, whose hold is counted from the flat mean, and the slice registers now
pull that mean earlier.

The check was run again at the end on the slice of section 3.2 and a later
top layout (29,859 cells, setup WNS 27.3 ps). Every group but the egress
outputs fit the new set there, and the egress outputs used up to 785.1 ps at
``u_slice1/out_tdata[101]``. Flat setup held by 26.8 ps or more at every
instance, and by 29.7 ps or more through the ports.

6 Closure
=========

6.1 Causes and fixes
--------------------

The misses of section 5 had three causes in the layouts, and none in the
budgets. The set of section 4 stands unchanged, with one set for all four
instances and no override.

- The top's tree balanced its flops to the slice's latest register, which
  the slice view gives as its clock tree path, and not to the mean register
  latency (273 against 190 ps at SS). The top's flops sat about 80 ps after
  the slice registers. The top's clock stage now reads a copy of the slow
  view that holds the mean, and builds its tree from the same SLVT buffers
  as the slice, so that the two trees scale alike between corners.
- The port buffers of the slice stood up to 130 um inside it, so each egress
  output left the slice through a 30 fF wire on a BUFx2 with a 173 ps edge,
  and the first top buffer took up to 145 ps. They now stand at their pins.
- Every layout stage read the constraints before any wire was extracted or
  estimated, so the reference flop of the port delays lay up to 30 ps off
  the mean, and hold repair padded egress and ``out_tready`` nets that the
  flat analysis did not need padded. The constraints are now read after the
  parasitics.

6.2 Flat slack at closure
-------------------------

The worst flat slack of each instance is given in the next table, in ps,
before the rebudget (section 3.2, commit 89f61b7) and at closure (the
closing run, layouts of commit 6dd415c). The first three figures cover every
path that ends in the instance or leaves it, and the port figures the paths
through its budgeted ports alone.

========== ======== ======== ======= ======= ======= ======= ========== ==========
Instance   Setup SS Setup SS Hold SS Hold SS Hold FF Hold FF Port setup Port setup
           before   closure  before  closure before  closure SS before  SS closure
========== ======== ======== ======= ======= ======= ======= ========== ==========
u_slice0   26.8     19.5     27.9    25.8    8.9     8.3     70.1       65.9
u_slice1   26.8     19.5     27.9    25.8    8.9     8.3     47.0       67.4
u_slice2   26.8     19.5     27.9    25.8    8.9     8.3     62.7       66.1
u_slice3   26.8     19.5     27.9    25.8    8.9     8.3     81.1       66.8
========== ======== ======== ======= ======= ======= ======= ========== ==========

At closure the worst flat hold through the ports is 80.7 ps at SS and 29.9
ps at FF. The top's own paths meet setup by 64.7 ps and hold by 37.7 ps (SS)
and 8.3 ps (FF).

6.3 Used delay at closure
-------------------------

Every group fits its budget at closure, as the next table gives in ps. The
mean clock arrival at the slice registers was 344.5, 342.4, 337.9 and 337.8
ps for ``u_slice0`` to ``u_slice3``, and that of the top's own flops 315.3 ps.

============================== ====== ====== ====== ====== ====== ====== ======
Group                          Budget Slice0 Slice1 Slice2 Slice3 Margin Room
============================== ====== ====== ====== ====== ====== ====== ======
Ingress inputs (``in_*``)      450    242.2  216.3  223.6  246.3  203.7  601.0
Other inputs from the strip    350    229.3  181.9  186.8  236.5  113.5  725.9
``clock_enable``               350    185.1  147.5  166.9  168.4  164.9  673.6
``out_tready``                 650    629.3  622.4  628.3  628.2  20.7   689.5
Egress outputs                 650    640.3  643.6  632.0  608.0  6.4    689.3
Status outputs                 480    253.2  250.8  350.6  244.8  129.4  556.4
============================== ====== ====== ====== ====== ====== ====== ======

The egress outputs keep 6.4 ps at ``u_slice1/out_tkeep[28]``. Their use is
now the slice's output buffer, the wire to the south edge and the top's port
buffer, with no hold buffer.

The following was not checked at closure. Mode ``shift`` was not measured,
and section 7 gives it on the release layouts. The minimum budgets were not measured against their
own use, and the flat port hold slack stands for them. The internal slacks
rest on SRAM timing views that exist only at the typical corner and are
estimates. No SRAM lies on a boundary path.

7 Mode shift
============

7.1 Budgets
-----------

In mode ``shift`` both levels hold ``scan_en`` and ``test_mode`` at 1 and the
core clock period is 10,000 ps. Every functional group keeps its func budget,
as the top's edge delays do, because the kit's scan flops keep their D setup
check whatever their scan enable holds. The scan budgets follow the period.
``make check-port-budgets`` measures shift as it measures func, with the scan
inputs timed, and it passes only when both modes pass. ``make
test-port-budgets`` shows it rejecting a case slice whose output budget holds
in func and is below its use in shift
(``tests/cases/port_budgets_tight_shift.sdc``).

Each slice chain starts behind a lockup latch, the top's for ``u_slice0`` and
the previous slice's for the others, and ends in one of its own. The latch
(``DLLx1``) is open while the clock is low, so it launches on the falling
edge, half a period after the registers. The scan outputs of ``u_slice3``
drive the top's ``scan_out`` ports through the top's port buffers, and those
ports keep a quarter period (``constraints/sab_top.sdc``). The scan budgets
are therefore set as follows.

=============== ================= ================= ==========================================
Port            Budget until 1.0  Budget from 1.1   Reason
=============== ================= ================= ==========================================
``scan_in``     0.35 T (3,500)    0.60 T (6,000)    launched half a period late by the latch
``scan_out``    0.25 T (2,500)    0.27 T (2,700)    top's quarter period plus its port buffer
=============== ================= ================= ==========================================

The slice still keeps 4,000 ps from ``scan_in`` to its first scan flop, where
it needs about 215 ps, and 2,300 ps from the falling edge to ``scan_out``,
where it needs about 180 ps. In func the scan ports carry nothing, and the
layout times them at the core period with the old shares, so the func
budgets and the slice layout are unchanged.

7.2 Used delay in shift
-----------------------

On the release 1.0 layouts the check failed on both scan groups: the scan
inputs arrived 5,117.3 to 5,441.7 ps after the mean against 3,500 ps, and
the scan outputs of ``u_slice3`` used 2,578.9 ps against 2,500 ps. Every
functional group fitted as in func.

The next table gives the delay used in ps on the layouts of release 1.1
(commit b7ed5cc, whose layouts are those of commit 9b6f46f), with the
budgets of 7.1. In func the functional groups use the same delay, and the
least margin is 15.1 ps, on ``out_tkeep``.

============================== ====== ====== ====== ====== ====== ====== ======
Group                          Budget Slice0 Slice1 Slice2 Slice3 Margin Room
============================== ====== ====== ====== ====== ====== ====== ======
Ingress inputs (``in_*``)      450    233.1  204.3  189.9  264.2  185.8  9605.6
Other inputs from the strip    350    232.7  234.8  189.0  261.3  88.7   9740.9
``clock_enable``               350    163.4  165.5  147.9  128.5  184.5  9679.6
``out_tready``                 650    631.7  625.5  631.8  627.1  18.2   9665.9
Scan inputs (``scan_in``)      6000   5315.5 5475.1 5462.6 5401.4 524.9  9783.0
Egress outputs                 650    610.7  634.9  630.3  629.6  15.1   9679.4
Status outputs                 480    235.6  223.8  326.5  237.9  153.5  9592.5
Scan outputs (``scan_out``)    2700   471.9  478.5  427.5  2605.0 95.0   4798.8
============================== ====== ====== ====== ====== ====== ====== ======

Flat timing met every shift path across the boundary, with a setup slack of
2,206.6 ps or more at SS. The minimum budgets of shift were not measured, and
chain 8, which does not cross the slices, has no slice port.

8 Minimum side
==============

8.1 Definition
--------------

``make check-port-budgets`` measures the minimum side of every budgeted group
beside the maximum side, in modes ``func`` and ``shift``. It follows the hold
paths through each pin at SS and at FF, rising and falling, and counts each
corner from its own mean clock arrival at the slice registers, taken as in
section 1 over the same flops. The check passes only when both sides hold in
both modes.

An input uses the earliest arrival at its first cell inside the slice, less
the mean. An output uses the latest time at which the outside requires the
data held, moved back along the path to the last cell inside the slice. The
used delay is the capturing edge plus the mean plus the path's hold
uncertainty, less that required time, so the uncertainty drops out as it does
on the setup side. It is the least delay that the top adds after the edge,
net of the capturing register's hold time and of its clock offset from the
mean, which is what a minimum output delay stands for. A group uses the least
delay over its pins and the four instances, and its margin is that use less
its minimum budget. The floor is the least minimum budget at which the slice
layout keeps its hold slack, read as the use less the flat hold slack of the
same path.

``make test-port-budgets`` shows the check rejecting a case slice whose input
``d`` has a minimum budget of 35 ps (``tests/cases/port_budgets_hold.sdc``).
Its earliest arrival meets that at SS (50.1 ps) and misses it at FF (23.2 ps),
so the verdict names FF. The cases of the maximum side give ``q`` a minimum
budget of -40 ps, because the case's flop-to-flop link into gated flops needs
24.2 ps after the mean at SS.

8.2 Use on the 64-flow derivative
---------------------------------

The minimum side was measured on the derivative's recovered layouts at their
final stage, ``sab_slice_lp`` (40,361 cells) and ``sab_top_lp`` (26,166
cells), built from the sources of commit 3c764bf, with the parasitics that the
check extracts from each routed database and the constraints of that commit.
The mean clock arrival at the slice registers was 350.9, 349.7, 341.0 and
353.3 ps at SS and 230.2, 231.8, 221.6 and 232.8 ps at FF for ``u_slice0`` to
``u_slice3``.

The use in mode ``func`` is given in the next table, in ps, with the least
value over the four instances at each corner. Every minimum budget is 0 ps.

============================== ====== ====== ====== ====== ========================
Group                          Use SS Use FF Margin Floor  Worst pin (FF)
============================== ====== ====== ====== ====== ========================
Ingress inputs (``in_*``)      37.6   2.2    2.2    -22.2  ``u_slice0/in_data[57]``
Other inputs from the strip    48.1   8.8    8.8    -22.0  ``u_slice0/reg_wdata[4]``
``clock_enable``               73.4   20.5   20.5   -153.4 ``u_slice1/clock_enable``
``out_tready``                 14.0   1.7    1.7    -28.8  ``u_slice3/out_tready``
Egress outputs                 13.2   2.5    2.5    -33.5  ``u_slice2/out_tdata[165]``
Status outputs                 0.8    -3.7   -3.7   -49.1  ``u_slice2/idle``
============================== ====== ====== ====== ====== ========================

The use in mode ``shift`` is given in the next table, in ps. Every functional
group uses the same delay as in ``func``.

============================== ====== ====== ====== ======= ========================
Group                          Use SS Use FF Margin Floor   Worst pin (FF)
============================== ====== ====== ====== ======= ========================
Ingress inputs (``in_*``)      37.6   2.2    2.2    -22.2   ``u_slice0/in_data[57]``
Other inputs from the strip    48.1   8.8    8.8    -22.0   ``u_slice0/reg_wdata[4]``
``clock_enable``               73.4   20.5   20.5   -153.4  ``u_slice1/clock_enable``
``out_tready``                 14.0   1.7    1.7    -28.8   ``u_slice3/out_tready``
Scan inputs (``scan_in``)      5012.1 4991.7 4991.7 -26.8   ``u_slice0/scan_in[3]``
Egress outputs                 13.2   2.5    2.5    -33.5   ``u_slice2/out_tdata[165]``
Status outputs                 0.8    -3.7   -3.7   -49.1   ``u_slice2/idle``
Scan outputs (``scan_out``)    48.9   25.2   25.2   -5013.7 ``u_slice3/scan_out[2]``
============================== ====== ====== ====== ======= ========================

FF binds every group in both modes. The scan inputs arrive about half a period
after the mean because the lockup latch ahead of each chain launches on the
falling edge.

8.3 Status outputs of ``u_slice2``
----------------------------------

The check fails in both modes on two status outputs of ``u_slice2`` at FF::

    FAIL: port budgets: reg_rdata uses 3.3 ps under its minimum budget at FF at u_slice2/reg_rdata[0], idle uses 3.7 ps under its minimum budget at FF at u_slice2/idle

The two paths are listed in the next table, at FF.

========================== ============================================ ===== =========== ===========
Pin                        Capturing register                           Use   Flat hold   Clock at
                                                                              slack       capture
========================== ============================================ ===== =========== ===========
``u_slice2/idle``          ``u_port2.slice_clock_enable$_SDFF_PP1_``    -3.7  69.4        237.4
``u_slice2/reg_rdata[0]``  ``u_port2.reg_result[0]$_DFFE_PP_``          -3.3  61.4        238.9
========================== ============================================ ===== =========== ===========

Both leave the slice through an inverter and its output buffer, and cross
one top gate (``NAND2x1`` and ``AO32x1``) into a register of ``u_port2``,
about 11 to 14 ps outside the slice. ``u_slice2`` has the earliest mean of
the four instances, 221.6 ps at FF, while these registers are clocked 16 to
17 ps later. The hold time and that offset, less 7.0 ps of clock
reconvergence, exceed the delay outside. Flat timing still meets hold on
both paths by more than 60 ps, and the floor of the status outputs is
-49.1 ps, so the slice holds the data long enough. The budget of 0 ps is
left as it is.

The TT corner is not measured, and the floor comes from flat timing and not
from the slice timed alone.

8.4 The 48-flow design
----------------------

The check was run once on the 48-flow design's recovered layouts, those of
the clean build of commit 65bcbda, whose final DEFs are those of release
1.3, with the scripts of commit 21922eb. It fails in both modes on one
status output of ``u_slice2`` at FF::

    FAIL: port budgets: reg_rdata uses 7.9 ps under its minimum budget at FF at u_slice2/reg_rdata[11]

The floor of that group is -72.2 ps, so flat timing meets hold there. The
least margin of every other group is 0.8 ps (``out_tready`` of ``u_slice3``
at FF). As in the derivative, ``u_slice2`` has the earliest mean clock
arrival at FF (210.1 ps), and the cause is the same.

9 Speed grade
=============

9.1 Budgets at 0.909 ns
-----------------------

The 1.1 GHz speed grade (``VARIANT=f16g11``) runs ``core_clk`` at 909 ps in
mode ``func``. After the 30 ps setup uncertainty the slice and the top share
879 ps from register to register, 91 ps less than at 1.0 GHz. Mode ``shift``
keeps its 10 ns period and the budgets of section 7. The budgets still count
from the mean clock arrival at the slice registers, and the top's edge delays
(450 and 550 ps) stay as they are, because they belong to the neighbouring
blocks and not to this clock.

The speed grade sets its budgets in ``constraints/speed_g11.sdc``, which every
stage, sign-off and ``make check-port-budgets`` read ahead of
``constraints/sab_slice.sdc``. A group that the file does not name keeps its
1.0 GHz value. The ``[[timing.port]]`` entries of
``signoff/sab_slice_f16_g11.toml`` hold the same values. The maximum budgets
are listed in the next table, in ps, with the share that the slice keeps
(879 ps less the budget) beside its share at 1.0 GHz (970 ps less the
budget).

============================== ======= ======= =========== =========== ==========================================
Group                          1.0 GHz 1.1 GHz Slice share Slice share Reason
                                               1.0 GHz     1.1 GHz
============================== ======= ======= =========== =========== ==========================================
Ingress inputs (``in_*``)      450     450     520         429         Set by the top wire to the far slice
Other inputs from the strip    350     350     620         529         Top register below the slice, as before
Register inputs (``reg_*``)    350     380     620         499         Address registers of the register bus
``clock_enable``               350     350     620         529         As the other inputs, at the entry gate
``out_tready``                 650     400     320         479         Sent from the register slice's flag
Egress outputs                 650     500     320         379         Taken by the register slice's entries
Status outputs                 480     510     490         369         Read result of the register bus
============================== ======= ======= =========== =========== ==========================================

At 1.0 GHz ``out_tready`` and the egress outputs were budgeted from the top's
edge, 550 ps plus about 100 ps of strip wire and port buffer. In the speed
grade the top's register slice at the south pins ends both paths inside the
top. ``out_tready`` is its registered "entry free" flag, so it is launched
by a top register like the other inputs from the strip. The register slice
stands at the south pins, across the strip from the slice pins, and the
50 ps over those inputs covers that crossing and its buffer. The egress word is written into
the register slice's entries, and 500 ps covers the same crossing, the
entry's write select and its setup. The live ready at the south pin no
longer reaches the slice. The slice's path from ``out_tready`` into its
300-load hold tree, release 2.0's worst slice path, then has 479 ps in place
of 320 ps.

The register inputs and the status outputs were first kept at 350 and
480 ps. On the first recovered layouts of the speed grade the top used 352.8
ps on ``u_slice0/reg_addr[0]``, whose address register in ``u_port0`` drives
its wire with a single-strength flop, and 488.5 ps on ``u_slice2/reg_ready``,
which selects the 32 bits of the port's read result through two buffer
levels. The slice kept 472 and 607 ps of room on these groups, so they moved
to 380 and 510 ps and split the register inputs from the other inputs of the
strip. The other groups keep their budgets. Their outside paths are made of
top wire, top gates and the top's registers under each slice, and none of
these shortens with the clock. Each group leaves the slice 369 ps or more,
and the slice captures its inputs close to the pins.

9.2 Room on the release 2.0 layouts
-----------------------------------

The release 2.0 layouts give a first reading of both sides at 879 ps. The
delay used outside does not depend on the period, while the room of a path
falls by the 91 ps that its slack loses. The next table gives, in ps, the
worst use and the room of each group on the recovered layouts of release 2.0
at 1.0 ns (those of section 8.2), and the room less 91 ps against the speed
grade's budget. The outside paths of ``out_tready`` and the egress outputs
are new in the speed grade, so their use at 1.0 GHz does not apply.

============================== ======= ========= ===== ============ ===================
Group                          1.1 GHz Use at    Room  Room less    Slice slack
                               budget  1.0 GHz         91 ps        at 1.1 GHz budget
============================== ======= ========= ===== ============ ===================
Ingress inputs (``in_*``)      450     262.2     606.9 515.9        65.9
Other inputs from the strip    350     224.5     751.8 660.8        310.8
``clock_enable``               350     176.2     664.7 573.7        223.7
``out_tready``                 400     new path  666.9 575.9        175.9
Egress outputs                 500     new path  643.1 552.1        52.1
Status outputs                 510     323.7     663.8 572.8        62.8
============================== ======= ========= ===== ============ ===================

The register inputs are counted with the other inputs of the strip in this
table, as release 2.0 budgets them. Every group leaves the slice positive
slack on release 2.0's paths, and every outside use that carries over fits its
budget by 125.5 ps or more. The speed
grade's slice is retimed, so its own figures are read on its layouts
(section 9.4).

9.3 Minimum side
----------------

A minimum budget does not depend on the period, because the hold check
compares a launch and a capture at the same edge. The status outputs take
-20 ps, and the egress outputs take -20 ps as in every product (section
10), while ``out_tready``, which the top's register slice drives from a
register, keeps 0 ps.

The status outputs of ``u_slice2`` use less than 0 ps at FF in both products
(sections 8.3 and 8.4). ``u_slice2`` has the earliest mean of the four
instances, and in release 2.0 the top's status registers under it are
clocked 16 to 17 ps after that mean. Their hold time and that offset exceed
the one gate and short wire outside. A budget of -20 ps asks the slice to
keep the data 20 ps past the mean, and the slice's hold repair enforces that
on every speed grade layout. The value is the least use over both products
(-7.9 ps) less 10 ps for changes of the top's tree, rounded down to 10 ps.
The floor of the status group lies 22.8 ps or more below it in flat timing.
Timed alone with the speed grade's constraints at FF, the release 2.0 slice
kept a hold slack of 44.2 ps at ``reg_rdata[9]`` and 60.8 ps at ``idle``, so
it needs no padding for this budget. The top's capture is left as it is,
since flat hold holds on these paths by more than 60 ps.

The budget was checked on the layouts of releases 2.0 and 1.3 (those of
sections 8.2 and 8.4), which were not changed. The check read a settings
file that sets the status minimum alone, so the period and every other budget
kept their 1.0 GHz values. The use in mode ``func`` on release 2.0 is given
in the next table, in ps, with the least value over the four instances at
each corner. The margin is the use less the group's minimum budget.

============================== ====== ====== ====== ====== ====== ========================
Group                          Budget Use SS Use FF Margin Floor  Worst pin (FF)
============================== ====== ====== ====== ====== ====== ========================
Ingress inputs (``in_*``)      0      37.6   2.2    2.2    -22.2  ``u_slice0/in_data[57]``
Other inputs from the strip    0      48.1   8.8    8.8    -22.0  ``u_slice0/reg_wdata[4]``
``clock_enable``               0      73.4   20.5   20.5   -153.4 ``u_slice1/clock_enable``
``out_tready``                 0      14.0   1.7    1.7    -28.8  ``u_slice3/out_tready``
Egress outputs                 0      13.2   2.5    2.5    -33.5  ``u_slice2/out_tdata[165]``
Status outputs                 -20    0.8    -3.7   16.3   -49.1  ``u_slice2/idle``
============================== ====== ====== ====== ====== ====== ========================

The use on release 1.3 is given in the next table, in ps.

============================== ====== ====== ====== ====== ====== ========================
Group                          Budget Use SS Use FF Margin Floor  Worst pin (FF)
============================== ====== ====== ====== ====== ====== ========================
Ingress inputs (``in_*``)      0      55.5   14.8   14.8   -22.9  ``u_slice0/in_keep[10]``
Other inputs from the strip    0      49.3   15.6   15.6   -22.5  ``u_slice0/reg_wdata[24]``
``clock_enable``               0      58.6   19.5   19.5   -145.9 ``u_slice3/clock_enable``
``out_tready``                 0      12.7   0.8    0.8    -30.2  ``u_slice3/out_tready``
Egress outputs                 0      12.0   2.3    2.3    -35.6  ``u_slice2/out_tvalid``
Status outputs                 -20    15.5   -7.9   12.1   -42.8  ``u_slice2/reg_rdata[11]``
============================== ====== ====== ====== ====== ====== ========================

FF binds every group. In mode ``shift`` every functional group uses the same
delay as in ``func``, and the scan groups keep 4,991.7 and 25.2 ps of margin
on release 2.0 and 5,030.2 and 25.2 ps on release 1.3. The check passed in
both modes on both products. On release 2.0 it reported::

    PASS: port budgets hold at every slice, least margin 10.3 ps on out_tready, minimum side 1.7 ps on out_tready at FF

On release 1.3 the floor of the status group is that of ``u_slice1/idle``
(-42.8 ps), while ``reg_rdata`` alone has -72.2 ps. The TT corner was not
measured.

The egress outputs are now captured by the register slice's entries, as the
status outputs are by the top's status registers. Their minimum use is read
on the speed grade's layouts in 9.4.

9.4 Use on the speed grade's layouts
------------------------------------

The figures of the speed grade come from ``make check-port-budgets
VARIANT=f16g11`` on its recovered layouts (``sab_slice_lp`` and
``sab_top_lp`` of the closing run, ``runs/speed_2_1.rst``). The mean clock
arrival at the slice registers was 330.3, 322.3, 318.8 and 321.6 ps at SS
for ``u_slice0`` to ``u_slice3``. The maximum side is given in the next table,
in ps, with the least margin over the group's pins and the four instances and
the least room.

============================== ====== ========= ======= ====== ==========================
Group                          Budget Worst use Margin  Room   Worst pin
============================== ====== ========= ======= ====== ==========================
Ingress inputs (``in_*``)      450    289.8     160.2   462.1  ``u_slice0/in_valid``
Other inputs from the strip    350    244.5     105.5   369.9  ``u_slice0/meta_valid``
Register inputs (``reg_*``)    380    231.8     148.2   566.5  ``u_slice0/reg_valid``
``clock_enable``               350    258.1     91.9    573.3  ``u_slice0/clock_enable``
``out_tready``                 400    167.0     233.0   422.5  ``u_slice3/out_tready``
Egress outputs                 500    478.1     21.9    501.2  ``u_slice3/out_tvalid``
Status outputs                 510    363.3     146.7   571.0  ``u_slice0/reg_ready``
============================== ====== ========= ======= ====== ==========================

The egress outputs keep the least margin, at ``out_tvalid``, which enables
the write of the register slice's 300-bit entries. Every group keeps the
10 ps guard band. The minimum side is given in the next table, in ps.

============================== ====== ====== ====== ====== ====== ===========================
Group                          Budget Use SS Use FF Margin Floor  Worst pin (FF)
============================== ====== ====== ====== ====== ====== ===========================
Ingress inputs (``in_*``)      0      45.1   8.2    8.2    -24.5  ``u_slice0/in_data[39]``
Other inputs from the strip    0      55.0   15.5   15.5   -25.6  ``u_slice0/meta_time[2]``
Register inputs (``reg_*``)    0      65.3   21.5   21.5   -25.9  ``u_slice0/reg_wdata[19]``
``clock_enable``               0      94.5   39.9   39.9   -156.2 ``u_slice3/clock_enable``
``out_tready``                 0      72.0   25.5   25.5   -32.1  ``u_slice0/out_tready``
Egress outputs                 0      13.2   5.9    5.9    -42.5  ``u_slice2/out_tdata[64]``
Status outputs                 -20    -4.4   -5.3   14.7   -44.1  ``u_slice2/reg_rdata[19]``
============================== ====== ====== ====== ====== ====== ===========================

The status outputs of ``u_slice2`` again use less than 0 ps at FF, so the
budget of 9.3 is needed on the speed grade as well. The egress outputs, which
the register slice's entries capture below the slice, keep 5.9 ps at FF. In
mode ``shift`` every functional group uses the same delay as in ``func``, and
the check passed in both modes::

    PASS: port budgets hold at every slice, least margin 21.9 ps on out_tvalid, minimum side 5.9 ps on out_tdata at FF

The TT corner is not measured. The rooms of section 9.2 are derived from
release 2.0's paths and do not stand for the speed grade's slice.

10 Minimum budgets of the repaired products
===========================================

10.1 Budgets
------------

The minimum side of every group is measured on each product's recovered
layouts by ``make check-port-budgets`` (section 8.1). On the first layouts
of the repaired products three groups used less than their 0 ps minimum at
FF: ``out_tready`` of ``u_slice3`` by 5.7 ps and ``reg_rdata`` of
``u_slice2`` by 1.7 ps on the 48-flow design, and ``out_tdata`` of
``u_slice1`` by 0.7 ps on the derivative. The live ready and the egress
word cross the top strip with a few buffers, and the top's flops that
capture them, or its edge ports, are clocked up to about 20 ps after the
far slice's mean at FF, so their use moves by some picoseconds with each
layout of the top. The slice held its hold slack down to a floor of -24.4 ps
or below on each of those groups.

The egress and status outputs and ``out_tready`` therefore take a minimum
budget of -20 ps in every product, as the status outputs of the speed grade
did (section 9.3). The slice's hold repair enforces it, and the floors leave
room for it. The speed grade's ``out_tready`` keeps 0 ps: its top drives it
from the register slice's free flag, which reaches the slice 26 ps or more
after its mean at FF, and with -20 ps its slice's hold repair padded that
input, which took the egress margin from 21.9 to 10.4 ps on ``out_tvalid``.

10.2 Use on the repaired layouts
--------------------------------

The use at FF on the layouts of section 11 is given in the next table, in
ps, as the least value over the four instances and the group's pins, with
the margin over the group's budget and the highest floor of its pins.

=========== ============================ ======= ====== ====== ====== ===========================
Product     Group                        Budget  Use FF Margin Floor  Worst pin (FF)
=========== ============================ ======= ====== ====== ====== ===========================
48-flow     ``out_tready``               -20     2.7    22.7   -39.3  ``u_slice1/out_tready``
48-flow     Egress outputs               -20     -0.3   19.7   -36.6  ``u_slice2/out_tdata[104]``
48-flow     Status outputs               -20     -10.5  9.5    -31.4  ``u_slice1/reg_rdata[2]``
64-flow     ``out_tready``               -20     -6.4   13.6   -38.0  ``u_slice3/out_tready``
64-flow     Egress outputs               -20     2.0    22.0   -46.2  ``u_slice1/out_tdata[111]``
64-flow     Status outputs               -20     -1.1   18.9   -36.5  ``u_slice1/reg_rdata[16]``
1.1 GHz     ``out_tready``               0       26.0   26.0   -44.0  ``u_slice3/out_tready``
1.1 GHz     Egress outputs               -20     9.5    29.5   -44.9  ``u_slice1/out_tdata[25]``
1.1 GHz     Status outputs               -20     2.2    22.2   -48.9  ``u_slice1/reg_rdata[21]``
=========== ============================ ======= ====== ====== ====== ===========================

The derivative's ``out_tready`` of ``u_slice3`` and its status outputs of
``u_slice1`` and ``u_slice2`` used less than 0 ps, so the 0 ps minimum would
have failed there too, and so did the 48-flow design's egress and status
outputs of ``u_slice1`` and ``u_slice2``. The check, with its 10 ps guard
band on the maximum side, passed in both modes on every product's layouts of
section 11::

    48-flow:  PASS: port budgets hold at every slice, least margin 12.8 ps on out_tready, minimum side 9.5 ps on reg_rdata at FF
    64-flow:  PASS: port budgets hold at every slice, least margin 12.1 ps on out_tdata, minimum side 6.7 ps on in_keep at FF
    1.1 GHz:  PASS: port budgets hold at every slice, least margin 17.5 ps on out_tvalid, minimum side 9.3 ps on meta_time at FF

11 Egress budget of the 48-flow design
======================================

The 48-flow design's recovery moves the buffers of both levels' clock trees
that drive registers one class slower, which brings the slices' registers
about 5 ps later against the top's (``runs/repairs_1_4.rst``, section 4).
On its layouts of release 1.4 the top's side of ``out_tkeep`` of
``u_slice3`` then used 640.4 ps of its 650 ps budget, 9.6 ps inside it and
under the 10 ps guard band, while the slice kept at sign-off +120.4 ps on
``out_tkeep``, +134.9 on ``out_tuser``, +145.3 on ``out_tlast``, +80.6 on
``out_tvalid`` and +42.2 on ``out_tdata``.

The egress outputs of the 48-flow design therefore give the top's side
660 ps of the period, and the slice keeps the other 340 ps less the 30 ps setup
uncertainty
(``constraints/budgets_f12.sdc``, read ahead of the constraints by every
stage, check and sign-off configuration of that product, and the
``[[timing.port]]`` entry of ``signoff/sab_slice_f12.toml``). No other budget
of any product changed. On the product's layouts built with it, the maximum
side reads as the next table gives, in ps.

============================== ====== ========= ======= ====== ==========================
Group                          Budget Worst use Margin  Room   Worst pin
============================== ====== ========= ======= ====== ==========================
``out_tdata``                  660    629.5     30.5    672.2  ``u_slice3/out_tdata[232]``
``out_tkeep``                  660    634.4     25.6    734.4  ``u_slice2/out_tkeep[31]``
``out_tlast``                  660    626.4     33.6    756.1  ``u_slice2/out_tlast``
``out_tuser``                  660    630.3     29.7    766.3  ``u_slice2/out_tuser[0]``
``out_tvalid``                 660    618.0     42.0    711.7  ``u_slice3/out_tvalid``
``out_tready``                 650    637.2     12.8    670.7  ``u_slice2/out_tready``
============================== ====== ========= ======= ====== ==========================

``out_tready`` now keeps the least margin of the product. The minimum side of
the egress outputs is unchanged at -20 ps.
