.. ============================================================================
.. slice_signoff_2.rst  Second whole sign-off run of the slice: PASS
.. ============================================================================

========================================
Run record: slice sign-off, run 2
========================================

The slice was rebuilt from synthesis with the rebudgeted port constraints of
commit 888bd3c (the RTL of commit 10e4aad) and signed off by one whole run of
the sign-off command at four jobs, with ``--record``. The layout is byte for
byte the one that commit 90fbbc9 rebuilds. The run took 40 minutes and ended
as follows::

    PASS  mutants      2 of 2 items passed, 2371 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sab_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The four failures of run 1 were closed: the unread write-data bits are listed
with their reason, the design's macro list names the top's flow-table macro
that the bench instantiates, the bench's new runs catch 26 of 30 drawn
mutants and 16 of 20 in control logic, and this run wrote the record. The
main figures are listed in the next table.

=============================== ===================== ====================
Figure                          Value                 Limit
=============================== ===================== ====================
Setup slack, SS                 +42.3 ps              0
Hold slack, FF / SS             +7.4 / +16.1 ps       0
Mean clock arrival, SS          196.7 ps              --
Clock skew / port skew          22.4 / 11.9 ps        --
Clock-pin slew, TT              33.0 ps               60 ps
Power (macros)                  45.6 mW (43.3 mW)     --
Static IR drop                  0.32%                 1.2%
DRC violations                  0                     0
Line / branch coverage          99.6% / 99.2%         90% / 90%
Mutants caught, all / control   86.7% / 80.0%         85% / 70%
Cells (synthesis)               24,955                72,000
=============================== ===================== ====================

The DRC deck ran on 62 of the die's 308 windows, and 26,825 markers lay in
eleven rules that stock blocks break too, which are not judged. The RTL
comparison rests on 20,000 random cycles for 608 of 23,660 compare points.
Power and drop rest on the macros' typical views and are estimates.

The slice mutants that the bench does not catch are kept as survivors, and
are listed with the reason found for each in the next table.

================================================ ====================================================
Mutant                                           Reason it survives
================================================ ====================================================
egress data reloads while ``out_tvalid`` is low  the interface sets no rule for data while valid is low
push register loses its reset                    it clears itself within two cycles of any legal reset
rewind in the cycle of a first word              undone by that packet's commit
write side ``busy`` stuck at 1                   keeps the clock gate open, so only power changes
result queue full test stuck at 1                only the open packet can have a result waiting
``DROPS`` saturation test stuck at 1             needs 65,535 drops of one flow, too long for a run
================================================ ====================================================

After this run, the ``release`` run gained a bank-collision sequence. Two-word
packets of ten flows are stored across the end of regions on bank 0 and read
in one burst, and a packet of an eleventh flow is written into the burst, so
that one word waits in the hold and one read waits a cycle. It catches the
hold-row compare and ``read_stall`` stuck at 0, which this run left alive. A
mutants-only run on the slice then caught 27 of 30 and 17 of 20.
