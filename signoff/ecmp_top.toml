# ==========================================================================
# ecmp_top.toml -- sign-off configuration of ecmp_top
# ==========================================================================

include = "signoff/ecmp_top.limits.toml"
design  = "designs/ecmp_top.json"

[files]
synth = "build/ecmp_top/1_synth.v"
odb   = "build/ecmp_top/final/ecmp_top.odb"
gds   = "build/ecmp_top/final/ecmp_top.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/ecmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecmp_top.shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# hardened partitions: abstracts, GDS and timing views of the routed
# partitions, each view written in a session with one corner loaded
[[macro]]
name = "ecmp_lane"
lef  = "build/ecmp_lane/final/ecmp_lane.lef"
gds  = "build/ecmp_lane/final/ecmp_lane.gds"
lib  = { slow = "build/ecmp_lane/final/ecmp_lane.SS.lib", typical = "build/ecmp_lane/final/ecmp_lane.TT.lib", fast = "build/ecmp_lane/final/ecmp_lane.FF.lib" }

[[macro]]
name = "ecmp_maint"
lef  = "build/ecmp_maint/final/ecmp_maint.lef"
gds  = "build/ecmp_maint/final/ecmp_maint.gds"
lib  = { slow = "build/ecmp_maint/final/ecmp_maint.SS.lib", typical = "build/ecmp_maint/final/ecmp_maint.TT.lib", fast = "build/ecmp_maint/final/ecmp_maint.FF.lib" }

# ---------------------------------------------------------------- port budgets

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# ---------------------------------------------------------------- inserted logic

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the flow swaps the top's own flops for their scan twins at the floorplan and stitches chains 5 to 7 by location after global placement, where the RTL passes scan_in[7:5] straight to scan_out[7:5]; chains 0 to 4 run through the partitions, whose scan is inserted alike; scan_en and test_mode are 0 in functional mode"
