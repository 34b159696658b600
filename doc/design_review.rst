.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

==========================================
Stream alignment buffer: design review
==========================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: ordinary traffic, limits and error cases, mode changes, and its budgets.
Every finding below held for the plan and changed it, except finding 17,
which holds for releases 1.0 and 1.1 and is fixed in release 1.2 by an ECO
(``runs/eco_1_2.rst``). Findings 18 and 19 hold for the plan of the 64-flow
derivative (specification, section 10), and findings 20 to 23 hold for the
plan of the 1.1 GHz speed grade (specification, section 11). The tests named are runs of the top-level testbench
(``tb/sab_tb.sv``, run ``+test=NAME``) or checks of the sign-off and the
project's scripts.

The findings are listed in the next table.

== ============================================= ======== ============================================= ===========================================
#  Failing case                                  Severity Fix                                           Test or run
== ============================================= ======== ============================================= ===========================================
1  A registered egress ready loses a word when   High     The live ``out_tready`` holds the output      ``test=ready`` (random one-cycle pulses, a
   ``out_tready`` falls for one cycle and                 register; the registered copy only paces the  10,000-cycle stall, hold assertion); slice
   repeats one when it rises.                             read engine.                                  setup at SS from ``out_tready``
2  A one-cycle pick mask against a two-cycle     High     The pick clears head-valid at its own edge;   ``test=release`` (three due packets of one
   head refill releases one packet twice.                 the flow stays out until its refill lands;    flow, push against refill)
                                                          the previous pick is masked too.
3  The state write-back collides with a later    High     One-entry write-back buffer writing in the    ``test=small`` (two- and three-word packets
   packet's read, and in-flight values are not            next cycle without a read; bypass from the    in every order, same-flow packets two
   yet computed at the read.                              stage that computes each value.               cycles apart)
4  At 24 flows the equal region is 42 words, so  High     Region base and size are registers; the       ``test=large`` (1,460- and 2,047-byte
   every 1,460-byte packet is dropped.                    largest packet is stated for the chosen       packets, reconfigured regions)
                                                          FLOWS.
5  A packet dropped in the slice does not        High     Every packet that reaches a slice consumes    ``test=large`` (two flows interleaved with
   consume its result, so pairing slips.                  one result; ``meta_flow`` is compared.        one region full)
6  The unreset state SRAM gives the first        High     Unwrap against the time base on every         ``test=unwrap`` (random SRAM words,
   packet random high bits (an error of hours).           packet; mapped and filter-valid bits in       present-day time base)
                                                          flops, cleared by reset and mapping writes.
7  The slice entry gate blocks the core reset    High     The gate is held open during reset and four   ``test=core_reset``; the four-state reset
   when there is no traffic.                              cycles after, and while a response is due.    check
8  A core reset in mid-packet takes the rest of  High     ``in_tready`` falls with the raw reset; the   ``test=core_reset`` (reset at each word of a
   the packet as a new packet.                            ingress discards until the next ``start``.    40-word packet)
9  The egress budget counted from the top's own  High     The top's flops are balanced to the slice     Top timing at SS on ``outN_tdata``, flat
   mean arrival fails by about 65 ps.                     registers; slice pin branches are early.      timing across both levels
10 The insertion budget of 300 + 250 ps is a     Medium   Budget the latest flop: 280 ps to the slice   The project's insertion script on flat SS
   mean; the latest flop reaches 618 ps.                  pins, 260 ps inside the slice.                timing
11 The 48-bit time base is 218.45 RTP wraps, so  High     ``TB_EPOCH`` extends the time base and is     ``test=unwrap`` (time base wrap, present-day
   after its wrap every presentation time is              incremented at each wrap; unwrap against      time base)
   six hours off.                                         the extended value.
12 The read engine waited for the registered     High     The engine issues against free places in the  ``test=ready`` (receiver that raises ready
   ready, so a receiver that waits for                    egress path and never waits for ready.        only after valid)
   ``out_tvalid`` deadlocks.
13 One far-future packet becomes its flow's      Medium   ``MAX_OFFSET``: a packet above it gets the    ``test=tags`` (far-future packet)
   head and blocks the flow for hours.                    discard tag, and the slice drops and counts
                                                          it.
14 The filter takes every packet of a video      High     Only frame starts update the filter; no tag   ``test=tags`` (video frame spread over its
   frame, so on-time frames are tagged repeat.            before the first frame start after mapping.   period)
15 Audio flows (marker always 0) never get a     High     Every packet of a 48 kHz flow is a frame      ``test=tags`` (drifting audio flow)
   tag.                                                   start.
16 A ring reset asserted near a ``ring_clk``     High     Reset assertion is synchronized as well as    ``test=ring_reset`` (reset swept over the
   edge can clear the payload and not the                 release, in both domains.                     handshake)
   request, so the core writes 0 to address 0.
17 One far-past packet at a frame start moves    Medium   From release 1.2 a packet below               ``test=far_past`` of the release 1.2 bench
   its flow's filter by seconds, and the flow is          ``-MAX_OFFSET`` is discarded as a far-future  (``eco/bench.patch``, run after
   tagged repeat for many frames after it.                one is (section 4.4 of the interface).        ``test=tags``)
18 The slice's size limit was raised to twice    High     The limit stays at 48,000 cells, twice the    Cells at the first synthesis of
   the 16-flow synthesis estimate, so the size            planned 24,000; the synthesized count is      ``sab_slice_f16`` (28,566), in
   check would admit 85,800 cells against a               recorded against the plan, neither padded     ``runs/derivative_2_0.rst``
   plan of 24,000.                                        nor cut.
19 The derivative's flow named no source of the  High     Both levels build from a copy of the RTL,     ``make test-far-past-source-f16`` (the
   far-past discard, which exists only as                 model and bench with the release 1.2          far-past runs fail on a copy without
   patches of the locked RTL, so a top                    patches and one patch that sets ``FLOWS``;    ``eco/rtl.patch``), the far-past run on
   synthesized from ``rtl/`` would keep                   their design files name that copy.            the derivative's copy
   far-past packets.
20 A register slice at the south pins still      High     A two-entry buffer written only on arrival;   ``test=ready`` on the speed grade's copy
   needs the live ready. Registered, a one-cycle          the live ready moves only a registered read   (random ready drops, a 10,000-cycle stall,
   ready drop loses a word and repeats the next;          pointer in 16 copies and the valid flag; the  ready after valid, hold assertion at the
   passed through as the slice's ready, a                 slice's ``out_tready`` is a registered free   pin); flat timing at SS from
   receiver that raises ready only after valid            flag; entries gated by a registered busy      ``outN_tready`` and to ``outN_t*``
   deadlocks. Built plainly, the pin's ready              flag (specification, section 11.1).           (``make check-flat-timing VARIANT=f16g11``)
   loads 301 hold flops with 329 ps.
21 The 288 west word registers load on an        High     The word registers load on ``in_tvalid``      Flat timing at SS from every west input
   enable formed from ``in_tvalid``,                      alone; framing stays in ``word_valid`` and    (``runs/speed_2_1.rst``); ``test=small``
   ``in_tuser[39]`` and the packet state, about           ``word_first`` (section 11.2).                and ``test=core_reset`` on the copy
   -22 ps flat at 0.909 ns.
22 SLVT against idle power: near 11.6% at 1.1    High     Retiming, floorplan and LVT before SLVT;      ``make check-idle-power VARIANT=f16g11``
   GHz, 12.0% holds only to about 6 to 7% SLVT,           the register-slice entries gated; 12.0%       at SS and TT with ``make check-slvt``
   and 15% SLVT reaches the 15% limit.                    held where the clock allows (section 11.4).   beside it (``runs/speed_2_1.rst``)
23 The drop-in outline is one width step from    High     The slice's synthesized cell area stays       ``make check-dropin`` (outline and every
   moving: above 4,605 um2 of slice cells the             between 4,285 and 4,605 um2; pins are placed  pin of both levels against release 2.0)
   rule gives 103 steps and every slice pin               from release 2.0's layouts; the check fails   and ``make test-dropin``
   moves.                                                 if the outline or a pin moves.
== ============================================= ======== ============================================= ===========================================
