# ==========================================================================
# ecmp_lane.toml -- sign-off configuration of ecmp_lane
# ==========================================================================

include = "signoff/ecmp_lane.limits.toml"
design  = "designs/ecmp_lane.json"

[files]
synth = "build/ecmp_lane/1_synth.v"
odb   = "build/ecmp_lane/final/ecmp_lane.odb"
gds   = "build/ecmp_lane/final/ecmp_lane.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/ecmp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecmp_lane.shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# used by the rest of the design that the bench builds around the lane
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# ---------------------------------------------------------------- port budgets

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------- inserted logic

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the chain by location after global placement, so the synthesised netlist has neither; scan_en and test_mode are 0 in functional mode"
