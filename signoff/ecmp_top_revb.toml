# ==========================================================================
# ecmp_top_revb.toml -- sign-off configuration of ecmp_top, revision B
# ==========================================================================

include = ["signoff/ecmp_top.limits.toml", "signoff/ecmp_top.common.toml"]
design  = "designs/ecmp_top.json"

[files]
synth = "build/ecmp_top/1_synth.v"
odb   = "build/ecmp_top_revb/final/ecmp_top.odb"
gds   = "build/ecmp_top_revb/final/ecmp_top.gds"

# ---------------------------------------------------------------- modes

# The revision B budgets are read after the functional SDC and replace
# its request and result delays.
[[mode]]
name = "func"
sdc  = ["constraints/ecmp_top.func.sdc", "constraints/ecmp_top_revb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecmp_top.shift.sdc"]

# ---------------------------------------------------------------- port budgets

[[timing.port]]
name      = "req_*"            # request bus, west edge
modes     = ["func"]
input_ns  = [0.0, 0.520]

[[timing.port]]
name      = "res_*"            # result bus, east half of the north edge
modes     = ["func"]
output_ns = [0.0, 0.500]

# ---------------------------------------------------------------- frozen

[frozen]
start  = "build/ecmp_top/final/ecmp_top.odb"
keep   = ["ports", "clock_tree", "logic", "outline"]
reason = "the chip-floorplan ECO runs on the routed revision A top: the clock tree and the partitions stay as signed off, and only sizes and buffers may change in the logic"
