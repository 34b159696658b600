# ============================================================================
# sab_top_f12.toml  Sign-off configuration of the 48-flow design's top
# ============================================================================

include = "signoff/sab_top.limits.toml"
design  = "designs/sab_top_f12.json"

# The recovered slice's views as the top's recovery read them
[vars]
slice_views = "build/f12/sab_top_lp/views"

# The synthesis of the 48-flow design's copy, which equivalence compares
# with the recovered layout
[files]
synth = "build/f12/sab_top/synth/sab_top.v"
def   = "build/f12/sab_top_lp/final/sab_top.def"
gds   = "build/f12/sab_top_lp/final/sab_top.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The routed top is the start of the leakage recovery, which only swaps cells
# to a slower threshold class of the same footprint. It moves the buffers of
# the top's tree that drive registers one class slower as well, so the tree's
# nets, sinks and places stay, but not its cells' classes, and the clock tree
# is not among the frozen items.
[frozen]
start = "build/f12/sab_top/final/sab_top.def"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "placement"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The release's guard bands at sign-off: setup at least +15 ps at SS and hold
# at least +5 ps at FF.
[[goal]]
figure = "setup_slack_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# Neighbouring blocks drive every input from a buffer and load every output
# with one input pin and a short stub; the locked edge budgets tighten this.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[mode]]
name = "func"
sdc  = ["constraints/budgets_f12.sdc", "constraints/sab_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/budgets_f12.sdc", "constraints/sab_top.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

# The recovered slice: its abstract and views, its GDS, and its own run,
# whose power counts for each copy
[[macro]]
name   = "sab_slice"
lef    = "$slice_views/sab_slice.lef"
gds    = "build/f12/sab_slice_lp/final/sab_slice.gds"
lib    = { slow = "$slice_views/sab_slice_SS.lib", typical = "$slice_views/sab_slice_TT.lib", fast = "$slice_views/sab_slice_FF.lib" }
report = "build/f12/signoff/sab_slice_f12/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the scan flops, stitches the top's segments ahead of the first slice's chains and chain 8, and adds the lockup latches. The first slice reads its scan inputs only with its scan enable high, so they are held for the comparison"

# Each chain ends in a latch on its last flop's clock, so that the first
# slice's chain takes its first bit on the same edge.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the ends of the top's chain segments and of chain 8"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.ring_request", "u_cdc.core_ack"]
reason = "four-phase request and acknowledge between the ring and core clocks, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.payload_write", "u_cdc.payload_addr", "u_cdc.payload_wdata", "u_cdc.response_hold"]
reason = "request payload and response are held while the handshake is open and taken on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop synchronizer of its own domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Flip-chip bumps of 16 um square on M9, each rail on a 43.2 um grid, the
# VSS grid set off by 18 um east and 21.6 um south, so that a VSS row runs
# through the strip. Each pad is centred between two M9 straps of its rail
# and feeds each at three points under the pad. The slices count with
# their own run's power.
[power]
mode     = "func"
macro_mw = { fakeram7_128x64 = 1.5 }
sources.VDD = [
    ["M9", 9.0, 26.4], ["M9", 9.0, 32.4], ["M9", 9.0, 38.4], ["M9", 19.8, 26.4], ["M9", 19.8, 32.4], ["M9", 19.8, 38.4],
    ["M9", 52.2, 26.4], ["M9", 52.2, 32.4], ["M9", 52.2, 38.4], ["M9", 63.0, 26.4], ["M9", 63.0, 32.4], ["M9", 63.0, 38.4],
    ["M9", 95.4, 26.4], ["M9", 95.4, 32.4], ["M9", 95.4, 38.4], ["M9", 106.2, 26.4], ["M9", 106.2, 32.4], ["M9", 106.2, 38.4],
    ["M9", 138.6, 26.4], ["M9", 138.6, 32.4], ["M9", 138.6, 38.4], ["M9", 149.4, 26.4], ["M9", 149.4, 32.4], ["M9", 149.4, 38.4],
    ["M9", 181.8, 26.4], ["M9", 181.8, 32.4], ["M9", 181.8, 38.4], ["M9", 192.6, 26.4], ["M9", 192.6, 32.4], ["M9", 192.6, 38.4],
    ["M9", 225.0, 26.4], ["M9", 225.0, 32.4], ["M9", 225.0, 38.4], ["M9", 235.8, 26.4], ["M9", 235.8, 32.4], ["M9", 235.8, 38.4],
    ["M9", 268.2, 26.4], ["M9", 268.2, 32.4], ["M9", 268.2, 38.4], ["M9", 279.0, 26.4], ["M9", 279.0, 32.4], ["M9", 279.0, 38.4],
    ["M9", 311.4, 26.4], ["M9", 311.4, 32.4], ["M9", 311.4, 38.4], ["M9", 322.2, 26.4], ["M9", 322.2, 32.4], ["M9", 322.2, 38.4],
    ["M9", 354.6, 26.4], ["M9", 354.6, 32.4], ["M9", 354.6, 38.4], ["M9", 365.4, 26.4], ["M9", 365.4, 32.4], ["M9", 365.4, 38.4],
    ["M9", 397.8, 26.4], ["M9", 397.8, 32.4], ["M9", 397.8, 38.4], ["M9", 408.6, 26.4], ["M9", 408.6, 32.4], ["M9", 408.6, 38.4],
    ["M9", 441.0, 26.4], ["M9", 441.0, 32.4], ["M9", 441.0, 38.4], ["M9", 451.8, 26.4], ["M9", 451.8, 32.4], ["M9", 451.8, 38.4],
    ["M9", 484.2, 26.4], ["M9", 484.2, 32.4], ["M9", 484.2, 38.4], ["M9", 495.0, 26.4], ["M9", 495.0, 32.4], ["M9", 495.0, 38.4],
    ["M9", 527.4, 26.4], ["M9", 527.4, 32.4], ["M9", 527.4, 38.4], ["M9", 538.2, 26.4], ["M9", 538.2, 32.4], ["M9", 538.2, 38.4],
    ["M9", 9.0, 69.6], ["M9", 9.0, 75.6], ["M9", 9.0, 81.6], ["M9", 19.8, 69.6], ["M9", 19.8, 75.6], ["M9", 19.8, 81.6],
    ["M9", 52.2, 69.6], ["M9", 52.2, 75.6], ["M9", 52.2, 81.6], ["M9", 63.0, 69.6], ["M9", 63.0, 75.6], ["M9", 63.0, 81.6],
    ["M9", 95.4, 69.6], ["M9", 95.4, 75.6], ["M9", 95.4, 81.6], ["M9", 106.2, 69.6], ["M9", 106.2, 75.6], ["M9", 106.2, 81.6],
    ["M9", 138.6, 69.6], ["M9", 138.6, 75.6], ["M9", 138.6, 81.6], ["M9", 149.4, 69.6], ["M9", 149.4, 75.6], ["M9", 149.4, 81.6],
    ["M9", 181.8, 69.6], ["M9", 181.8, 75.6], ["M9", 181.8, 81.6], ["M9", 192.6, 69.6], ["M9", 192.6, 75.6], ["M9", 192.6, 81.6],
    ["M9", 225.0, 69.6], ["M9", 225.0, 75.6], ["M9", 225.0, 81.6], ["M9", 235.8, 69.6], ["M9", 235.8, 75.6], ["M9", 235.8, 81.6],
    ["M9", 268.2, 69.6], ["M9", 268.2, 75.6], ["M9", 268.2, 81.6], ["M9", 279.0, 69.6], ["M9", 279.0, 75.6], ["M9", 279.0, 81.6],
    ["M9", 311.4, 69.6], ["M9", 311.4, 75.6], ["M9", 311.4, 81.6], ["M9", 322.2, 69.6], ["M9", 322.2, 75.6], ["M9", 322.2, 81.6],
    ["M9", 354.6, 69.6], ["M9", 354.6, 75.6], ["M9", 354.6, 81.6], ["M9", 365.4, 69.6], ["M9", 365.4, 75.6], ["M9", 365.4, 81.6],
    ["M9", 397.8, 69.6], ["M9", 397.8, 75.6], ["M9", 397.8, 81.6], ["M9", 408.6, 69.6], ["M9", 408.6, 75.6], ["M9", 408.6, 81.6],
    ["M9", 441.0, 69.6], ["M9", 441.0, 75.6], ["M9", 441.0, 81.6], ["M9", 451.8, 69.6], ["M9", 451.8, 75.6], ["M9", 451.8, 81.6],
    ["M9", 484.2, 69.6], ["M9", 484.2, 75.6], ["M9", 484.2, 81.6], ["M9", 495.0, 69.6], ["M9", 495.0, 75.6], ["M9", 495.0, 81.6],
    ["M9", 527.4, 69.6], ["M9", 527.4, 75.6], ["M9", 527.4, 81.6], ["M9", 538.2, 69.6], ["M9", 538.2, 75.6], ["M9", 538.2, 81.6],
    ["M9", 9.0, 112.8], ["M9", 9.0, 118.8], ["M9", 9.0, 124.8], ["M9", 19.8, 112.8], ["M9", 19.8, 118.8], ["M9", 19.8, 124.8],
    ["M9", 52.2, 112.8], ["M9", 52.2, 118.8], ["M9", 52.2, 124.8], ["M9", 63.0, 112.8], ["M9", 63.0, 118.8], ["M9", 63.0, 124.8],
    ["M9", 95.4, 112.8], ["M9", 95.4, 118.8], ["M9", 95.4, 124.8], ["M9", 106.2, 112.8], ["M9", 106.2, 118.8], ["M9", 106.2, 124.8],
    ["M9", 138.6, 112.8], ["M9", 138.6, 118.8], ["M9", 138.6, 124.8], ["M9", 149.4, 112.8], ["M9", 149.4, 118.8], ["M9", 149.4, 124.8],
    ["M9", 181.8, 112.8], ["M9", 181.8, 118.8], ["M9", 181.8, 124.8], ["M9", 192.6, 112.8], ["M9", 192.6, 118.8], ["M9", 192.6, 124.8],
    ["M9", 225.0, 112.8], ["M9", 225.0, 118.8], ["M9", 225.0, 124.8], ["M9", 235.8, 112.8], ["M9", 235.8, 118.8], ["M9", 235.8, 124.8],
    ["M9", 268.2, 112.8], ["M9", 268.2, 118.8], ["M9", 268.2, 124.8], ["M9", 279.0, 112.8], ["M9", 279.0, 118.8], ["M9", 279.0, 124.8],
    ["M9", 311.4, 112.8], ["M9", 311.4, 118.8], ["M9", 311.4, 124.8], ["M9", 322.2, 112.8], ["M9", 322.2, 118.8], ["M9", 322.2, 124.8],
    ["M9", 354.6, 112.8], ["M9", 354.6, 118.8], ["M9", 354.6, 124.8], ["M9", 365.4, 112.8], ["M9", 365.4, 118.8], ["M9", 365.4, 124.8],
    ["M9", 397.8, 112.8], ["M9", 397.8, 118.8], ["M9", 397.8, 124.8], ["M9", 408.6, 112.8], ["M9", 408.6, 118.8], ["M9", 408.6, 124.8],
    ["M9", 441.0, 112.8], ["M9", 441.0, 118.8], ["M9", 441.0, 124.8], ["M9", 451.8, 112.8], ["M9", 451.8, 118.8], ["M9", 451.8, 124.8],
    ["M9", 484.2, 112.8], ["M9", 484.2, 118.8], ["M9", 484.2, 124.8], ["M9", 495.0, 112.8], ["M9", 495.0, 118.8], ["M9", 495.0, 124.8],
    ["M9", 527.4, 112.8], ["M9", 527.4, 118.8], ["M9", 527.4, 124.8], ["M9", 538.2, 112.8], ["M9", 538.2, 118.8], ["M9", 538.2, 124.8],
    ["M9", 9.0, 156.0], ["M9", 9.0, 162.0], ["M9", 9.0, 168.0], ["M9", 19.8, 156.0], ["M9", 19.8, 162.0], ["M9", 19.8, 168.0],
    ["M9", 52.2, 156.0], ["M9", 52.2, 162.0], ["M9", 52.2, 168.0], ["M9", 63.0, 156.0], ["M9", 63.0, 162.0], ["M9", 63.0, 168.0],
    ["M9", 95.4, 156.0], ["M9", 95.4, 162.0], ["M9", 95.4, 168.0], ["M9", 106.2, 156.0], ["M9", 106.2, 162.0], ["M9", 106.2, 168.0],
    ["M9", 138.6, 156.0], ["M9", 138.6, 162.0], ["M9", 138.6, 168.0], ["M9", 149.4, 156.0], ["M9", 149.4, 162.0], ["M9", 149.4, 168.0],
    ["M9", 181.8, 156.0], ["M9", 181.8, 162.0], ["M9", 181.8, 168.0], ["M9", 192.6, 156.0], ["M9", 192.6, 162.0], ["M9", 192.6, 168.0],
    ["M9", 225.0, 156.0], ["M9", 225.0, 162.0], ["M9", 225.0, 168.0], ["M9", 235.8, 156.0], ["M9", 235.8, 162.0], ["M9", 235.8, 168.0],
    ["M9", 268.2, 156.0], ["M9", 268.2, 162.0], ["M9", 268.2, 168.0], ["M9", 279.0, 156.0], ["M9", 279.0, 162.0], ["M9", 279.0, 168.0],
    ["M9", 311.4, 156.0], ["M9", 311.4, 162.0], ["M9", 311.4, 168.0], ["M9", 322.2, 156.0], ["M9", 322.2, 162.0], ["M9", 322.2, 168.0],
    ["M9", 354.6, 156.0], ["M9", 354.6, 162.0], ["M9", 354.6, 168.0], ["M9", 365.4, 156.0], ["M9", 365.4, 162.0], ["M9", 365.4, 168.0],
    ["M9", 397.8, 156.0], ["M9", 397.8, 162.0], ["M9", 397.8, 168.0], ["M9", 408.6, 156.0], ["M9", 408.6, 162.0], ["M9", 408.6, 168.0],
    ["M9", 441.0, 156.0], ["M9", 441.0, 162.0], ["M9", 441.0, 168.0], ["M9", 451.8, 156.0], ["M9", 451.8, 162.0], ["M9", 451.8, 168.0],
    ["M9", 484.2, 156.0], ["M9", 484.2, 162.0], ["M9", 484.2, 168.0], ["M9", 495.0, 156.0], ["M9", 495.0, 162.0], ["M9", 495.0, 168.0],
    ["M9", 527.4, 156.0], ["M9", 527.4, 162.0], ["M9", 527.4, 168.0], ["M9", 538.2, 156.0], ["M9", 538.2, 162.0], ["M9", 538.2, 168.0],
    ["M9", 9.0, 199.2], ["M9", 9.0, 205.2], ["M9", 9.0, 211.2], ["M9", 19.8, 199.2], ["M9", 19.8, 205.2], ["M9", 19.8, 211.2],
    ["M9", 52.2, 199.2], ["M9", 52.2, 205.2], ["M9", 52.2, 211.2], ["M9", 63.0, 199.2], ["M9", 63.0, 205.2], ["M9", 63.0, 211.2],
    ["M9", 95.4, 199.2], ["M9", 95.4, 205.2], ["M9", 95.4, 211.2], ["M9", 106.2, 199.2], ["M9", 106.2, 205.2], ["M9", 106.2, 211.2],
    ["M9", 138.6, 199.2], ["M9", 138.6, 205.2], ["M9", 138.6, 211.2], ["M9", 149.4, 199.2], ["M9", 149.4, 205.2], ["M9", 149.4, 211.2],
    ["M9", 181.8, 199.2], ["M9", 181.8, 205.2], ["M9", 181.8, 211.2], ["M9", 192.6, 199.2], ["M9", 192.6, 205.2], ["M9", 192.6, 211.2],
    ["M9", 225.0, 199.2], ["M9", 225.0, 205.2], ["M9", 225.0, 211.2], ["M9", 235.8, 199.2], ["M9", 235.8, 205.2], ["M9", 235.8, 211.2],
    ["M9", 268.2, 199.2], ["M9", 268.2, 205.2], ["M9", 268.2, 211.2], ["M9", 279.0, 199.2], ["M9", 279.0, 205.2], ["M9", 279.0, 211.2],
    ["M9", 311.4, 199.2], ["M9", 311.4, 205.2], ["M9", 311.4, 211.2], ["M9", 322.2, 199.2], ["M9", 322.2, 205.2], ["M9", 322.2, 211.2],
    ["M9", 354.6, 199.2], ["M9", 354.6, 205.2], ["M9", 354.6, 211.2], ["M9", 365.4, 199.2], ["M9", 365.4, 205.2], ["M9", 365.4, 211.2],
    ["M9", 397.8, 199.2], ["M9", 397.8, 205.2], ["M9", 397.8, 211.2], ["M9", 408.6, 199.2], ["M9", 408.6, 205.2], ["M9", 408.6, 211.2],
    ["M9", 441.0, 199.2], ["M9", 441.0, 205.2], ["M9", 441.0, 211.2], ["M9", 451.8, 199.2], ["M9", 451.8, 205.2], ["M9", 451.8, 211.2],
    ["M9", 484.2, 199.2], ["M9", 484.2, 205.2], ["M9", 484.2, 211.2], ["M9", 495.0, 199.2], ["M9", 495.0, 205.2], ["M9", 495.0, 211.2],
    ["M9", 527.4, 199.2], ["M9", 527.4, 205.2], ["M9", 527.4, 211.2], ["M9", 538.2, 199.2], ["M9", 538.2, 205.2], ["M9", 538.2, 211.2],
    ["M9", 9.0, 242.4], ["M9", 9.0, 248.4], ["M9", 9.0, 254.4], ["M9", 19.8, 242.4], ["M9", 19.8, 248.4], ["M9", 19.8, 254.4],
    ["M9", 52.2, 242.4], ["M9", 52.2, 248.4], ["M9", 52.2, 254.4], ["M9", 63.0, 242.4], ["M9", 63.0, 248.4], ["M9", 63.0, 254.4],
    ["M9", 95.4, 242.4], ["M9", 95.4, 248.4], ["M9", 95.4, 254.4], ["M9", 106.2, 242.4], ["M9", 106.2, 248.4], ["M9", 106.2, 254.4],
    ["M9", 138.6, 242.4], ["M9", 138.6, 248.4], ["M9", 138.6, 254.4], ["M9", 149.4, 242.4], ["M9", 149.4, 248.4], ["M9", 149.4, 254.4],
    ["M9", 181.8, 242.4], ["M9", 181.8, 248.4], ["M9", 181.8, 254.4], ["M9", 192.6, 242.4], ["M9", 192.6, 248.4], ["M9", 192.6, 254.4],
    ["M9", 225.0, 242.4], ["M9", 225.0, 248.4], ["M9", 225.0, 254.4], ["M9", 235.8, 242.4], ["M9", 235.8, 248.4], ["M9", 235.8, 254.4],
    ["M9", 268.2, 242.4], ["M9", 268.2, 248.4], ["M9", 268.2, 254.4], ["M9", 279.0, 242.4], ["M9", 279.0, 248.4], ["M9", 279.0, 254.4],
    ["M9", 311.4, 242.4], ["M9", 311.4, 248.4], ["M9", 311.4, 254.4], ["M9", 322.2, 242.4], ["M9", 322.2, 248.4], ["M9", 322.2, 254.4],
    ["M9", 354.6, 242.4], ["M9", 354.6, 248.4], ["M9", 354.6, 254.4], ["M9", 365.4, 242.4], ["M9", 365.4, 248.4], ["M9", 365.4, 254.4],
    ["M9", 397.8, 242.4], ["M9", 397.8, 248.4], ["M9", 397.8, 254.4], ["M9", 408.6, 242.4], ["M9", 408.6, 248.4], ["M9", 408.6, 254.4],
    ["M9", 441.0, 242.4], ["M9", 441.0, 248.4], ["M9", 441.0, 254.4], ["M9", 451.8, 242.4], ["M9", 451.8, 248.4], ["M9", 451.8, 254.4],
    ["M9", 484.2, 242.4], ["M9", 484.2, 248.4], ["M9", 484.2, 254.4], ["M9", 495.0, 242.4], ["M9", 495.0, 248.4], ["M9", 495.0, 254.4],
    ["M9", 527.4, 242.4], ["M9", 527.4, 248.4], ["M9", 527.4, 254.4], ["M9", 538.2, 242.4], ["M9", 538.2, 248.4], ["M9", 538.2, 254.4],
]
sources.VSS = [
    ["M9", 27.0, 4.8], ["M9", 27.0, 10.8], ["M9", 27.0, 16.8], ["M9", 37.8, 4.8], ["M9", 37.8, 10.8], ["M9", 37.8, 16.8],
    ["M9", 70.2, 4.8], ["M9", 70.2, 10.8], ["M9", 70.2, 16.8], ["M9", 81.0, 4.8], ["M9", 81.0, 10.8], ["M9", 81.0, 16.8],
    ["M9", 113.4, 4.8], ["M9", 113.4, 10.8], ["M9", 113.4, 16.8], ["M9", 124.2, 4.8], ["M9", 124.2, 10.8], ["M9", 124.2, 16.8],
    ["M9", 156.6, 4.8], ["M9", 156.6, 10.8], ["M9", 156.6, 16.8], ["M9", 167.4, 4.8], ["M9", 167.4, 10.8], ["M9", 167.4, 16.8],
    ["M9", 199.8, 4.8], ["M9", 199.8, 10.8], ["M9", 199.8, 16.8], ["M9", 210.6, 4.8], ["M9", 210.6, 10.8], ["M9", 210.6, 16.8],
    ["M9", 243.0, 4.8], ["M9", 243.0, 10.8], ["M9", 243.0, 16.8], ["M9", 253.8, 4.8], ["M9", 253.8, 10.8], ["M9", 253.8, 16.8],
    ["M9", 286.2, 4.8], ["M9", 286.2, 10.8], ["M9", 286.2, 16.8], ["M9", 297.0, 4.8], ["M9", 297.0, 10.8], ["M9", 297.0, 16.8],
    ["M9", 329.4, 4.8], ["M9", 329.4, 10.8], ["M9", 329.4, 16.8], ["M9", 340.2, 4.8], ["M9", 340.2, 10.8], ["M9", 340.2, 16.8],
    ["M9", 372.6, 4.8], ["M9", 372.6, 10.8], ["M9", 372.6, 16.8], ["M9", 383.4, 4.8], ["M9", 383.4, 10.8], ["M9", 383.4, 16.8],
    ["M9", 415.8, 4.8], ["M9", 415.8, 10.8], ["M9", 415.8, 16.8], ["M9", 426.6, 4.8], ["M9", 426.6, 10.8], ["M9", 426.6, 16.8],
    ["M9", 459.0, 4.8], ["M9", 459.0, 10.8], ["M9", 459.0, 16.8], ["M9", 469.8, 4.8], ["M9", 469.8, 10.8], ["M9", 469.8, 16.8],
    ["M9", 502.2, 4.8], ["M9", 502.2, 10.8], ["M9", 502.2, 16.8], ["M9", 513.0, 4.8], ["M9", 513.0, 10.8], ["M9", 513.0, 16.8],
    ["M9", 545.4, 4.8], ["M9", 545.4, 10.8], ["M9", 545.4, 16.8], ["M9", 556.2, 4.8], ["M9", 556.2, 10.8], ["M9", 556.2, 16.8],
    ["M9", 27.0, 48.0], ["M9", 27.0, 54.0], ["M9", 27.0, 60.0], ["M9", 37.8, 48.0], ["M9", 37.8, 54.0], ["M9", 37.8, 60.0],
    ["M9", 70.2, 48.0], ["M9", 70.2, 54.0], ["M9", 70.2, 60.0], ["M9", 81.0, 48.0], ["M9", 81.0, 54.0], ["M9", 81.0, 60.0],
    ["M9", 113.4, 48.0], ["M9", 113.4, 54.0], ["M9", 113.4, 60.0], ["M9", 124.2, 48.0], ["M9", 124.2, 54.0], ["M9", 124.2, 60.0],
    ["M9", 156.6, 48.0], ["M9", 156.6, 54.0], ["M9", 156.6, 60.0], ["M9", 167.4, 48.0], ["M9", 167.4, 54.0], ["M9", 167.4, 60.0],
    ["M9", 199.8, 48.0], ["M9", 199.8, 54.0], ["M9", 199.8, 60.0], ["M9", 210.6, 48.0], ["M9", 210.6, 54.0], ["M9", 210.6, 60.0],
    ["M9", 243.0, 48.0], ["M9", 243.0, 54.0], ["M9", 243.0, 60.0], ["M9", 253.8, 48.0], ["M9", 253.8, 54.0], ["M9", 253.8, 60.0],
    ["M9", 286.2, 48.0], ["M9", 286.2, 54.0], ["M9", 286.2, 60.0], ["M9", 297.0, 48.0], ["M9", 297.0, 54.0], ["M9", 297.0, 60.0],
    ["M9", 329.4, 48.0], ["M9", 329.4, 54.0], ["M9", 329.4, 60.0], ["M9", 340.2, 48.0], ["M9", 340.2, 54.0], ["M9", 340.2, 60.0],
    ["M9", 372.6, 48.0], ["M9", 372.6, 54.0], ["M9", 372.6, 60.0], ["M9", 383.4, 48.0], ["M9", 383.4, 54.0], ["M9", 383.4, 60.0],
    ["M9", 415.8, 48.0], ["M9", 415.8, 54.0], ["M9", 415.8, 60.0], ["M9", 426.6, 48.0], ["M9", 426.6, 54.0], ["M9", 426.6, 60.0],
    ["M9", 459.0, 48.0], ["M9", 459.0, 54.0], ["M9", 459.0, 60.0], ["M9", 469.8, 48.0], ["M9", 469.8, 54.0], ["M9", 469.8, 60.0],
    ["M9", 502.2, 48.0], ["M9", 502.2, 54.0], ["M9", 502.2, 60.0], ["M9", 513.0, 48.0], ["M9", 513.0, 54.0], ["M9", 513.0, 60.0],
    ["M9", 545.4, 48.0], ["M9", 545.4, 54.0], ["M9", 545.4, 60.0], ["M9", 556.2, 48.0], ["M9", 556.2, 54.0], ["M9", 556.2, 60.0],
    ["M9", 27.0, 91.2], ["M9", 27.0, 97.2], ["M9", 27.0, 103.2], ["M9", 37.8, 91.2], ["M9", 37.8, 97.2], ["M9", 37.8, 103.2],
    ["M9", 70.2, 91.2], ["M9", 70.2, 97.2], ["M9", 70.2, 103.2], ["M9", 81.0, 91.2], ["M9", 81.0, 97.2], ["M9", 81.0, 103.2],
    ["M9", 113.4, 91.2], ["M9", 113.4, 97.2], ["M9", 113.4, 103.2], ["M9", 124.2, 91.2], ["M9", 124.2, 97.2], ["M9", 124.2, 103.2],
    ["M9", 156.6, 91.2], ["M9", 156.6, 97.2], ["M9", 156.6, 103.2], ["M9", 167.4, 91.2], ["M9", 167.4, 97.2], ["M9", 167.4, 103.2],
    ["M9", 199.8, 91.2], ["M9", 199.8, 97.2], ["M9", 199.8, 103.2], ["M9", 210.6, 91.2], ["M9", 210.6, 97.2], ["M9", 210.6, 103.2],
    ["M9", 243.0, 91.2], ["M9", 243.0, 97.2], ["M9", 243.0, 103.2], ["M9", 253.8, 91.2], ["M9", 253.8, 97.2], ["M9", 253.8, 103.2],
    ["M9", 286.2, 91.2], ["M9", 286.2, 97.2], ["M9", 286.2, 103.2], ["M9", 297.0, 91.2], ["M9", 297.0, 97.2], ["M9", 297.0, 103.2],
    ["M9", 329.4, 91.2], ["M9", 329.4, 97.2], ["M9", 329.4, 103.2], ["M9", 340.2, 91.2], ["M9", 340.2, 97.2], ["M9", 340.2, 103.2],
    ["M9", 372.6, 91.2], ["M9", 372.6, 97.2], ["M9", 372.6, 103.2], ["M9", 383.4, 91.2], ["M9", 383.4, 97.2], ["M9", 383.4, 103.2],
    ["M9", 415.8, 91.2], ["M9", 415.8, 97.2], ["M9", 415.8, 103.2], ["M9", 426.6, 91.2], ["M9", 426.6, 97.2], ["M9", 426.6, 103.2],
    ["M9", 459.0, 91.2], ["M9", 459.0, 97.2], ["M9", 459.0, 103.2], ["M9", 469.8, 91.2], ["M9", 469.8, 97.2], ["M9", 469.8, 103.2],
    ["M9", 502.2, 91.2], ["M9", 502.2, 97.2], ["M9", 502.2, 103.2], ["M9", 513.0, 91.2], ["M9", 513.0, 97.2], ["M9", 513.0, 103.2],
    ["M9", 545.4, 91.2], ["M9", 545.4, 97.2], ["M9", 545.4, 103.2], ["M9", 556.2, 91.2], ["M9", 556.2, 97.2], ["M9", 556.2, 103.2],
    ["M9", 27.0, 134.4], ["M9", 27.0, 140.4], ["M9", 27.0, 146.4], ["M9", 37.8, 134.4], ["M9", 37.8, 140.4], ["M9", 37.8, 146.4],
    ["M9", 70.2, 134.4], ["M9", 70.2, 140.4], ["M9", 70.2, 146.4], ["M9", 81.0, 134.4], ["M9", 81.0, 140.4], ["M9", 81.0, 146.4],
    ["M9", 113.4, 134.4], ["M9", 113.4, 140.4], ["M9", 113.4, 146.4], ["M9", 124.2, 134.4], ["M9", 124.2, 140.4], ["M9", 124.2, 146.4],
    ["M9", 156.6, 134.4], ["M9", 156.6, 140.4], ["M9", 156.6, 146.4], ["M9", 167.4, 134.4], ["M9", 167.4, 140.4], ["M9", 167.4, 146.4],
    ["M9", 199.8, 134.4], ["M9", 199.8, 140.4], ["M9", 199.8, 146.4], ["M9", 210.6, 134.4], ["M9", 210.6, 140.4], ["M9", 210.6, 146.4],
    ["M9", 243.0, 134.4], ["M9", 243.0, 140.4], ["M9", 243.0, 146.4], ["M9", 253.8, 134.4], ["M9", 253.8, 140.4], ["M9", 253.8, 146.4],
    ["M9", 286.2, 134.4], ["M9", 286.2, 140.4], ["M9", 286.2, 146.4], ["M9", 297.0, 134.4], ["M9", 297.0, 140.4], ["M9", 297.0, 146.4],
    ["M9", 329.4, 134.4], ["M9", 329.4, 140.4], ["M9", 329.4, 146.4], ["M9", 340.2, 134.4], ["M9", 340.2, 140.4], ["M9", 340.2, 146.4],
    ["M9", 372.6, 134.4], ["M9", 372.6, 140.4], ["M9", 372.6, 146.4], ["M9", 383.4, 134.4], ["M9", 383.4, 140.4], ["M9", 383.4, 146.4],
    ["M9", 415.8, 134.4], ["M9", 415.8, 140.4], ["M9", 415.8, 146.4], ["M9", 426.6, 134.4], ["M9", 426.6, 140.4], ["M9", 426.6, 146.4],
    ["M9", 459.0, 134.4], ["M9", 459.0, 140.4], ["M9", 459.0, 146.4], ["M9", 469.8, 134.4], ["M9", 469.8, 140.4], ["M9", 469.8, 146.4],
    ["M9", 502.2, 134.4], ["M9", 502.2, 140.4], ["M9", 502.2, 146.4], ["M9", 513.0, 134.4], ["M9", 513.0, 140.4], ["M9", 513.0, 146.4],
    ["M9", 545.4, 134.4], ["M9", 545.4, 140.4], ["M9", 545.4, 146.4], ["M9", 556.2, 134.4], ["M9", 556.2, 140.4], ["M9", 556.2, 146.4],
    ["M9", 27.0, 177.6], ["M9", 27.0, 183.6], ["M9", 27.0, 189.6], ["M9", 37.8, 177.6], ["M9", 37.8, 183.6], ["M9", 37.8, 189.6],
    ["M9", 70.2, 177.6], ["M9", 70.2, 183.6], ["M9", 70.2, 189.6], ["M9", 81.0, 177.6], ["M9", 81.0, 183.6], ["M9", 81.0, 189.6],
    ["M9", 113.4, 177.6], ["M9", 113.4, 183.6], ["M9", 113.4, 189.6], ["M9", 124.2, 177.6], ["M9", 124.2, 183.6], ["M9", 124.2, 189.6],
    ["M9", 156.6, 177.6], ["M9", 156.6, 183.6], ["M9", 156.6, 189.6], ["M9", 167.4, 177.6], ["M9", 167.4, 183.6], ["M9", 167.4, 189.6],
    ["M9", 199.8, 177.6], ["M9", 199.8, 183.6], ["M9", 199.8, 189.6], ["M9", 210.6, 177.6], ["M9", 210.6, 183.6], ["M9", 210.6, 189.6],
    ["M9", 243.0, 177.6], ["M9", 243.0, 183.6], ["M9", 243.0, 189.6], ["M9", 253.8, 177.6], ["M9", 253.8, 183.6], ["M9", 253.8, 189.6],
    ["M9", 286.2, 177.6], ["M9", 286.2, 183.6], ["M9", 286.2, 189.6], ["M9", 297.0, 177.6], ["M9", 297.0, 183.6], ["M9", 297.0, 189.6],
    ["M9", 329.4, 177.6], ["M9", 329.4, 183.6], ["M9", 329.4, 189.6], ["M9", 340.2, 177.6], ["M9", 340.2, 183.6], ["M9", 340.2, 189.6],
    ["M9", 372.6, 177.6], ["M9", 372.6, 183.6], ["M9", 372.6, 189.6], ["M9", 383.4, 177.6], ["M9", 383.4, 183.6], ["M9", 383.4, 189.6],
    ["M9", 415.8, 177.6], ["M9", 415.8, 183.6], ["M9", 415.8, 189.6], ["M9", 426.6, 177.6], ["M9", 426.6, 183.6], ["M9", 426.6, 189.6],
    ["M9", 459.0, 177.6], ["M9", 459.0, 183.6], ["M9", 459.0, 189.6], ["M9", 469.8, 177.6], ["M9", 469.8, 183.6], ["M9", 469.8, 189.6],
    ["M9", 502.2, 177.6], ["M9", 502.2, 183.6], ["M9", 502.2, 189.6], ["M9", 513.0, 177.6], ["M9", 513.0, 183.6], ["M9", 513.0, 189.6],
    ["M9", 545.4, 177.6], ["M9", 545.4, 183.6], ["M9", 545.4, 189.6], ["M9", 556.2, 177.6], ["M9", 556.2, 183.6], ["M9", 556.2, 189.6],
    ["M9", 27.0, 220.8], ["M9", 27.0, 226.8], ["M9", 27.0, 232.8], ["M9", 37.8, 220.8], ["M9", 37.8, 226.8], ["M9", 37.8, 232.8],
    ["M9", 70.2, 220.8], ["M9", 70.2, 226.8], ["M9", 70.2, 232.8], ["M9", 81.0, 220.8], ["M9", 81.0, 226.8], ["M9", 81.0, 232.8],
    ["M9", 113.4, 220.8], ["M9", 113.4, 226.8], ["M9", 113.4, 232.8], ["M9", 124.2, 220.8], ["M9", 124.2, 226.8], ["M9", 124.2, 232.8],
    ["M9", 156.6, 220.8], ["M9", 156.6, 226.8], ["M9", 156.6, 232.8], ["M9", 167.4, 220.8], ["M9", 167.4, 226.8], ["M9", 167.4, 232.8],
    ["M9", 199.8, 220.8], ["M9", 199.8, 226.8], ["M9", 199.8, 232.8], ["M9", 210.6, 220.8], ["M9", 210.6, 226.8], ["M9", 210.6, 232.8],
    ["M9", 243.0, 220.8], ["M9", 243.0, 226.8], ["M9", 243.0, 232.8], ["M9", 253.8, 220.8], ["M9", 253.8, 226.8], ["M9", 253.8, 232.8],
    ["M9", 286.2, 220.8], ["M9", 286.2, 226.8], ["M9", 286.2, 232.8], ["M9", 297.0, 220.8], ["M9", 297.0, 226.8], ["M9", 297.0, 232.8],
    ["M9", 329.4, 220.8], ["M9", 329.4, 226.8], ["M9", 329.4, 232.8], ["M9", 340.2, 220.8], ["M9", 340.2, 226.8], ["M9", 340.2, 232.8],
    ["M9", 372.6, 220.8], ["M9", 372.6, 226.8], ["M9", 372.6, 232.8], ["M9", 383.4, 220.8], ["M9", 383.4, 226.8], ["M9", 383.4, 232.8],
    ["M9", 415.8, 220.8], ["M9", 415.8, 226.8], ["M9", 415.8, 232.8], ["M9", 426.6, 220.8], ["M9", 426.6, 226.8], ["M9", 426.6, 232.8],
    ["M9", 459.0, 220.8], ["M9", 459.0, 226.8], ["M9", 459.0, 232.8], ["M9", 469.8, 220.8], ["M9", 469.8, 226.8], ["M9", 469.8, 232.8],
    ["M9", 502.2, 220.8], ["M9", 502.2, 226.8], ["M9", 502.2, 232.8], ["M9", 513.0, 220.8], ["M9", 513.0, 226.8], ["M9", 513.0, 232.8],
    ["M9", 545.4, 220.8], ["M9", 545.4, 226.8], ["M9", 545.4, 232.8], ["M9", 556.2, 220.8], ["M9", 556.2, 226.8], ["M9", 556.2, 232.8],
]
