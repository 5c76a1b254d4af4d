# ==========================================================================
# ecmp_maint.toml -- sign-off configuration of ecmp_maint
# ==========================================================================

include = "signoff/ecmp_maint.limits.toml"
design  = "designs/ecmp_maint.json"

[files]
synth = "build/ecmp_maint/1_synth.v"
odb   = "build/ecmp_maint/final/ecmp_maint.odb"
gds   = "build/ecmp_maint/final/ecmp_maint.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/ecmp_maint.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecmp_maint.shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
