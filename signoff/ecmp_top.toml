# ==========================================================================
# ecmp_top.toml -- sign-off configuration of ecmp_top
# ==========================================================================

include = ["signoff/ecmp_top.limits.toml", "signoff/ecmp_top.common.toml"]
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

