# ============================================================================
# sab_slice_f12.toml  Sign-off configuration of the 48-flow design's slice
# ============================================================================

include = "signoff/sab_slice.limits.toml"
design  = "designs/sab_slice_f12.json"

# The synthesis of the 48-flow design's copy, which equivalence compares
# with the recovered layout
[files]
synth = "build/f12/sab_slice/synth/sab_slice.v"
def   = "build/f12/sab_slice_lp/final/sab_slice.def"
gds   = "build/f12/sab_slice_lp/final/sab_slice.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The routed slice is the start of the leakage recovery, which only swaps
# cells to a slower threshold class of the same footprint. clock_tree is left
# out because the recovery moves the buffers that drive the tree's sinks from
# SLVT to LVT in place, which that item counts as a change of each buffer.
[frozen]
start = "build/f12/sab_slice/final/sab_slice.def"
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

[[mode]]
name = "func"
sdc  = ["constraints/budgets_f12.sdc", "constraints/sab_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/budgets_f12.sdc", "constraints/sab_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, one set for all four instances
# ----------------------------------------------------------------------------

# Every port is driven by a buffer of the top below the slice and loads one
# register input of the top; the named entries below tighten the delays.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name     = ["meta_*", "time_base*", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*", "core_rst_n", "clock_enable"]
modes    = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name     = ["out_tready"]
modes    = ["func"]
input_ns = [-0.02, 0.65]

# The egress outputs give the top's side 660 ps (constraints/budgets_f12.sdc).
[[timing.port]]
name      = ["out_tdata*", "out_tkeep*", "out_tlast", "out_tvalid", "out_tuser*"]
modes     = ["func"]
output_ns = [-0.02, 0.66]

[[timing.port]]
name      = ["idle", "reg_ready", "reg_rdata*"]
modes     = ["func"]
output_ns = [-0.02, 0.48]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

# The top's flow-table macro, for the bench that tests the slice in place
[[macro]]
name  = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
          "reg_wdata[15]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
          "reg_wdata[31]"]
reason = "write data bits that no slice register field holds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain ends in a latch on its last flop's clock, so that the next
# slice's chain can take its first bit on the same edge.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the chain ends"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the scan flops, stitches the chains and adds the lockup latches"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }
