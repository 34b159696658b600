.. ============================================================================
.. release_1_0.rst  Release 1.0 runs
.. ============================================================================

=====================================
Release 1.0
=====================================

1 Runs
======

Release 1.0 is commit 6dd415c, the commit of the closing run
(``closure.rst``). In the checkout of that run, after ``make signoff`` had
recorded both levels, the sign-off command was run with ``--release`` at both
levels, top first, with 10 jobs. The release bars allow nothing open, and the
run compares its figures with the record in ``runs/signoff.csv``. The layouts
were not rebuilt between the recorded runs and the release runs.

The verdicts are listed in the next table.

========== ============= ============ ================
Level      Verdict       Run time     Figures compared
========== ============= ============ ================
sab_top    SIGNOFF PASS  47 minutes   17 of 17
sab_slice  SIGNOFF PASS  17 minutes   16 of 16
========== ============= ============ ================

The last lines of the two runs read::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sab_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sab_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports mark the run as a release. The hand-off views were then built
in the same checkout by ``make handoff`` from the signed-off databases, and
``make check-handoff`` gave the read-back of ``doc/integration.rst``, section
7, again.

2 Not checked
=============

The project's own row ``handoff_readback`` stays in ``signoff/pending``: the
top's views differ from its layout by up to 16.8 ps at 126 west-edge inputs
(``doc/integration.rst``, section 7). The sign-off command does not read
rows of the project's own. Power and drop rest on the SRAMs' typical-only
views and are estimates.
