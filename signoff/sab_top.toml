# ============================================================================
# sab_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/sab_top.limits.toml"
design  = "designs/sab_top.json"

# The slice's views: those of the routed slice for sign-off, those of the
# placed slice for the early check in CI (-D slice_views=build/sab_top/views).
[vars]
slice_views = "build/sab_slice/views"

[files]
synth = "build/sab_top/synth/sab_top.v"
def   = "build/sab_top/final/sab_top.def"
gds   = "build/sab_top/final/sab_top.gds"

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
sdc  = ["constraints/sab_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sab_top.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "sab_slice"
lef  = "$slice_views/sab_slice.lef"
gds  = "build/sab_slice/final/sab_slice.gds"
lib  = { slow = "$slice_views/sab_slice_SS.lib", typical = "$slice_views/sab_slice_TT.lib", fast = "$slice_views/sab_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the scan flops, stitches the top's segments and chain 8, and adds the lockup latches"
