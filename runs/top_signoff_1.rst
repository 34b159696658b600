.. ============================================================================
.. top_signoff_1.rst  Top layout to GDS and its first whole sign-off run
.. ============================================================================

======================================
Run record: first top sign-off
======================================

The top was taken from placement to a merged GDS on the views of the routed
slice of commit b7d4b16, and signed off by one whole run of the sign-off
command. The layout and the runs after it are listed in the next table.

=== ============================================ ========= ========= ============ =========
Run Change                                       WNS (ps)  Hold (ps) Router DRC   Cells
=== ============================================ ========= ========= ============ =========
1   slice's own abstract                         +29.1     +18.4     12,453       --
2   abstract with edge detail, merged shapes     +9.8      +8.6      57           --
3   routing blocked over the slices, ring region +24.1     +8.6      60           --
4   unmerged abstract                            +42.9     +8.1      0            --
9   pin wires in pins, wider M8/M9, bumps, slew  +27.4     +9.4      0            29,892
=== ============================================ ========= ========= ============ =========

The slice's own LEF blocks every layer over its whole outline, its pins
included, so the top's wires shorted at the slice pins in run 1. The top now
writes its own abstract from the routed slice, with the drawn metal kept
within 1 um of the pin edge and unmerged, since merged shapes read as wide
metal and asked for more spacing (runs 2 and 3). Routing is blocked on M2 to
M4 and M6 over the slices, so every slice pin is reached on M5.

The whole run on layout 4 gave SIGNOFF FAIL. The failing items of its report
were these, shortened::

    equiv       macros: 8 of 1928 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...
    rtl         registers: 70 of 5772 registers' next states are undecided, ...: u_timestamp.low_4[29], ...
    crossings   reset/core_rst_n: ring_rst_n to u_cdc.ring_done: stage 1 of 2 (u_cdc.ring_done) must feed
                one flip-flop of its own clock and nothing else, ...
    routing     rules/Lef58EolKeepOut/M5: 2064 in .../routing/violations.txt: _05714_ and inst:u_slice0 ...
    ir          drop/VDD: 2.4349 % (at most 1.8); drop/VSS: 3.2746 % (at most 1.8), 22.9 mV at
                u_flow_table.u_map_sram.u_macro
    electrical  slew/func/SS: 1 pins over; worst rebuffer1633/A 0.3336 ns (at most 0.32);
                port_buffers: 3 ports meet logic with no buffer or pad between: in_tlast, in_tuser[39], in_tvalid
    levels      sab_slice: build/signoff/sab_slice/report.json says FAIL
    record      run: runs/signoff.csv has no row for sab_top

The fixes followed on layouts 5 to 9, each checked by an ``--only`` run of the
failing groups. Routing passed once the pin wires moved into the pins. The
drop fell to 1.23% with 2 um M8 and M9 straps and a bump array of 16 um pads
on a 43.2 um grid for each rail, VDD at (14.4 + 43.2i, 32.4 + 43.2j) and VSS
at (32.4 + 43.2i, 10.8 + 43.2j). Electrical passed once the ECO repaired slew
with case analysis lifted from the test controls, and the three ingress
ports got their buffers back. Equivalence passed after the slice's scan
inputs were held, since the top stitches its own segment ahead of them. The crossing, the RTL comparison, the
levels check and the record remain open and stand in the pending list.

The top's own flops arrived at 424.6 ps mean, 28 ps after the slice
registers, with the slice clock pins at 158 to 173 ps. The whole run read
setup +46.3 ps at SS, hold +7.0 ps at FF, 41 ps of clock skew and 0 DRC
violations on 314 of 1,566 windows. DRC, LVS and grid were not rerun on
layout 9.
