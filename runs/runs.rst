.. ============================================================================
.. runs.rst  Table of layout and sign-off runs
.. ============================================================================

==============
Runs
==============

Each run that reached a layout stage is listed in the next table with the
figures of its last stage, at SS with 5% derates and 30 ps setup uncertainty.
Slacks are in ps, areas are cell areas in um2, and a dash marks a figure that
the stage does not give. The records beside this table give the causes and
fixes.

==== ========= ========== =========== ====== ===== ====== ======== ===== ======= =========================
#    Commit    Level      Stage       WNS    TNS   Hold   Overflow DRC   Area    Record
==== ========= ========== =========== ====== ===== ====== ======== ===== ======= =========================
1    10e4aad   sab_slice  synthesis   --     --    --     --       --    15,577  flows_choice.rst
2    173ce11   sab_slice  placement   -1.1   -1.1  +13.5  --       --    16,701  slice_first_layout.rst
3    173ce11   sab_slice  clock tree  +1.8   0.0   +11.3  --       --    16,868  slice_first_layout.rst
4    173ce11   sab_slice  routing     +18.1  0.0   +18.8  22       0     16,898  slice_first_layout.rst
5    ce7e440   sab_top    placement   -0.3   -0.3  +27.7  --       --    --      top_first_placement.rst
==== ========= ========== =========== ====== ===== ====== ======== ===== ======= =========================
