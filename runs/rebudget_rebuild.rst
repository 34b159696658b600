.. ============================================================================
.. rebudget_rebuild.rst  Both levels rebuilt on the rebudgeted slice
.. ============================================================================

==============================================
Run record: rebuild after the rebudget
==============================================

Both levels were rebuilt from an empty build folder at commit 90fbbc9, with
the slice ports rebudgeted once from flat timing (ingress inputs 450 ps,
status outputs 480 ps), and the project's own checks ran on them. The slice
came out as before, byte for byte the same as the layout of slice sign-off
run 2. The figures are listed in the next table.

========== ========= ========= ========== ============ ========
Level      WNS (ps)  TNS (ps)  Hold (ps)  Router DRC   Cells
========== ========= ========= ========== ============ ========
sab_slice  +29.5     0.0       +27.9      0            36,590
sab_top    -1.2      -1.2      +26.8      0            30,627
========== ========= ========= ========== ============ ========

The first attempt built the top against the placed slice's views, because one
make call decided the view stage before the slice was routed. Those views
carry no slice insertion, so the tree put the slice pins at 325 ps and the
top's flops at 331 ps, far from the slice registers. The rules now take the
routed slice's views by default.

On the corrected rebuild the top's flops arrive at 485.2 ps mean and the
slice registers at 463 to 482 ps, so the top sits up to 20 ps late, where the
top of the first sign-off sat 28 ps late with the slice pins 130 ps earlier.
Flat timing then failed::

    setup  SS   -28.2   -298.3   45  out3_tkeep[0]
    hold   SS   -38.9   -730.2   81  u_ingress.word_data[178]$_DFFE_PP_/D
    hold   FF   -19.9   -221.4   83  u_ingress.word_data[178]$_DFFE_PP_/D

The slice instances themselves met (+47.5 ps setup, +8.3 ps hold at FF). The
misses are on the top's egress outputs and on its ingress registers, whose
hold padding the top's ECO judged by the signed-off constraints and flat
timing reads otherwise. The port budget check failed on the egress groups
(up to 167 ps over) and on ``reg_addr`` (136 ps over). Insertion (500.4 ps),
SLVT share (4.8% and 5.1%), idle power (13.3% at SS), scan shift on all
chains and the channel check passed. The next step is to balance the top's
flops to the slice registers again and take the egress hold padding out, and
it was not run in this session.
