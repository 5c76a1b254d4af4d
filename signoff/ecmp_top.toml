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

# hardened partitions, views as their own flows write them
[[macro]]
name = "ecmp_lane"
lef  = "build/ecmp_lane/final/ecmp_lane.lef"
gds  = "build/ecmp_lane/final/ecmp_lane.gds"
lib  = "build/ecmp_lane/final/ecmp_lane.lib"

[[macro]]
name = "ecmp_maint"
lef  = "build/ecmp_maint/final/ecmp_maint.lef"
gds  = "build/ecmp_maint/final/ecmp_maint.gds"
lib  = "build/ecmp_maint/final/ecmp_maint.lib"
