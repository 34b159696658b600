.. ============================================================================
.. closure.rst  Closure of both levels and the closing run
.. ============================================================================

=====================================
Closure of both levels
=====================================

1 Starting point
================

The rebuild of commit 90fbbc9 (``rebudget_rebuild.rst``) met each level's own
timing but failed the project's flat checks. Flat setup missed by 28.2 ps at
``out3_tkeep[0]``, flat hold by 38.9 ps (SS) and 19.9 ps (FF) at
``u_ingress.word_data[178]``, and the egress outputs used up to 785 ps of
their 650 ps budget. The top's sign-off run 1 had failed its reset crossing
and its RTL comparison.

2 Causes and fixes
==================

2.1 Clock balance
-----------------

The flat hold path showed the top's ingress register clocked 119 ps after the
reference flop that the port delays take, a slice register near the mean::

    364.7 ^ u_slice2/in_data_q[122]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  364.7 v input external delay
    483.7 ^ u_ingress.word_data[178]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
           -38.9   slack (VIOLATED)

The tree builder balances a block's clock pin by the clock tree path of its
model, which the slice view gives as its latest register (max 269 to 277 ps
at SS). The slice's registers have a mean latency of 190 ps (p10 184, p90
197), measured with extracted wires in a session of the slice alone. The
top's flops were therefore balanced about 80 ps late. Each slice view session
now writes its corner's mean register latency, and the top's clock stage
reads a copy of the slow view whose clock tree path holds that mean
(``flow/sab_top/tree_view.py``). With the top's tree of LVT buffers, the
top's flops then sat 18 ps early at SS and 28 ps early at FF, because the
slice's SLVT tree speeds up less from SS to FF. The top's tree now uses the
slice's SLVT buffers.

2.2 Slice port buffers
----------------------

With the clocks balanced, the egress outputs still used up to 769 ps. The
slice's port buffers stood up to 130 um inside the slice (``output462`` at
y = 131.8 um for a pin at y = 0), so each egress output left the slice
through a 30 fF wire on a BUFx2::

    30.2  173.2   50.6  586.8 ^ u_slice0/output462/Y (BUFx2_ASAP7_75t_SL)
     1.1   22.1  145.0  731.8 ^ wire7428/Y (BUFx3_ASAP7_75t_R)

The slice views also gave those outputs up to 33 fF of pin capacitance. The
port buffers are now moved onto their pins after timing-driven placement,
and the wire behind each is repaired inside the slice. Output pin capacitance
in the slow view fell to 2.7 fF at most.

2.3 Reference flop of the port delays
-------------------------------------

``at_mean_arrival`` picks the reference flop of the port delays when the
constraints are read. Every post-tree stage read them before any wire was
extracted or estimated, so the reference could lie 15 to 30 ps after the
mean at FF, and the hold repair of the clock, routing and ECO stages padded
egress and ``out_tready`` nets whose flat hold slack was over 30 ps (up to
two BUFx4 on ``out2_tkeep[16]``). Each stage now reads the constraints after
its parasitics (``flow/lib/constraints.tcl``). With both corners loaded, the
ECO's reference still lay up to 10 ps later at the slow corner than the one
picked with that corner alone, so the ECO keeps 15 ps of setup margin.

2.4 Reset crossing and RTL comparison
-------------------------------------

Synthesis had folded the ring reset synchronizer's test bypass into an OA222
with a consensus term, which case analysis on ``test_mode`` cannot cut. The
bypass is now an AO22 with an inverted select, instantiated from the kit. The
70 undecided register states of run 1 came from a real difference at the
first slice's scan inputs, which the hold of ``u_slice0/scan_in*`` already
cured. On the rebuilt top, ``--only crossings,rtl`` passed with nothing
failing under either pending row, and both rows were removed.

3 Steps
=======

Each step was judged on both levels laid out again from the same scripts and
measured by the flat checks, as the next table gives in ps. Use is the
largest egress use, balance the offset of the top's mean flop arrival from
the mean of all flops at SS and FF.

==== ======================================== ====== ============ ======= =========== =================================
Step Change                                   Setup  Hold SS/FF   Use     Balance     Port budgets
==== ======================================== ====== ============ ======= =========== =================================
0    Rebuild of 90fbbc9                       -28.2  -38.9/-19.9  785.1   --          fail
1    Tree balanced to the slice mean (LVT)    12.1   27.9/8.3     769.2   --          fail, ``out_tdata`` -119.2
2    Slice port buffers at their pins         22.9   28.0/9.4     647.2   -24/-28     fail, ``out_tready`` -23.5
3    SLVT buffers in the top's tree           40.1   28.0/7.9     673.9   -15/-14     fail, ``out_tkeep`` -23.9
4    Constraints read after extraction        40.1   27.9/9.9     685.0   -11/-7      fail, ``out_tkeep`` -35.0
5    Constraints read after estimation        19.5   25.8/8.3     643.6   -21/-16     pass, 6.4 ps least margin
6    Top port buffers at their pins           19.5   25.8/8.2     675.9   -11/-7      fail, ``out_tkeep`` -25.9
==== ======================================== ====== ============ ======= =========== =================================

The balance of step 2 counted the ring clock's flops in the top's mean and
is lower than the others for that reason. Step 6 was tried to bring the top's
views closer to its layout at the west-edge inputs (``make check-handoff``).
It did so (17 to 11 ps), but hold repair padded an egress net again, and the
step was taken back. Step 5 is the state of the closing run.

4 Closing run
=============

The closing run was made on a clean checkout of commit 6dd415c. ``make
signoff`` was first called with ``--release`` beside ``--record``, which the
sign-off command refuses (the record must be written in a run of its own).
The layouts and every check of the project's own were built and passed in
that call, and ``make signoff`` was then called again in the same checkout
with ``--record``. It rebuilt nothing and ran both sign-off runs and the
project's checks again. A second build of the same commit outside that
checkout gave identical DEFs for both levels.

The verdicts and figures of the run are listed in the next table.

=========================== ==================== ====================
Item                        sab_slice            sab_top
=========================== ==================== ====================
Verdict                     SIGNOFF PASS         SIGNOFF PASS
Setup slack, SS             +27.6 ps             +86.4 ps
Hold slack, FF              +8.0 ps              +5.8 ps
Static IR drop (VDD, VSS)   0.30%, 0.31%         1.23%, 1.20%
Mutants, all and control    27 of 30, 17 of 20   29 of 30, 20 of 20
Run time                    31 minutes           75 minutes
=========================== ==================== ====================

The project's own checks of the run all passed:

=================== ==========================================================
Check               Result
=================== ==========================================================
Flat timing         func and shift, setup +19.5 ps (SS), hold +25.8 ps (SS)
                    and +8.3 ps (FF), every instance
Port budgets        every group, least margin 6.4 ps (``out_tkeep``)
Insertion           382.0 ps (SS), level means within 21.4 ps (SS) and
                    16.1 ps (FF) of the mean of all flops
SLVT share          slice 6.1%, top 8.5%
Idle power          13.8% at SS, 8.5% at TT
Scan shift          8 slice chains, 9 top chains
Four-state reset    270 checks
Floorplan           slice outline, macros, pins, scan; slice row and channels
=================== ==========================================================

The worst setup path of the slice at SS runs through the scheduler's
eligible vector::

    Startpoint: u_context.head[425]$_DFFE_PP_
    Endpoint: u_scheduler.eligible[6]$_SDFF_PP0_
        0.2351 ^ u_context.head[425]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        1.1226 ^ u_scheduler.eligible[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
        1.1502   data required time
        0.0276   slack (MET)

Its worst hold path at FF is a scan link (``hold/func/FF`` 8.0 ps). The
worst setup path of the top's own core paths at SS enters ``out2_tready`` and
ends at the slice's pin::

    Startpoint: out2_tready (input port clocked by core_clk)
    Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
        0.3471 ^ u_port0.slice_in_data[59]$_DFFE_PP_/CLK (reference flop)
        0.9500 ^ u_slice2/out_tready (sab_slice)
        1.0364   data required time
        0.0864   slack (MET)

Its worst hold path at FF is a scan link between two port registers::

    Startpoint: u_port2.slice_in_data[110]$_DFFE_PP_
    Endpoint: u_port2.slice_reg_wdata[29]$_DFFE_PP_
        0.2401 v u_port2.slice_reg_wdata[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
        0.2344   data required time
        0.0058   slack (MET)

The top's one surviving mutant holds the test enable of the slices' entry
clock gate at 1, which keeps that gate open and changes only power. The
slice's survivors are those of ``slice_signoff_2.rst`` less the two
that the bank-collision sequence now catches. The DRC deck ran its 258 rules
on both levels with no failing class, LVS found no short or open, and every
pin and wire of each database is in its GDS.

5 Not checked
=============

Mode ``shift`` port budgets were not measured. The SRAMs have typical views
only, so every figure that rests on them is an estimate. The balance of the
two trees rests on the tree builder's estimate; it was measured after
routing, not steered by it.
