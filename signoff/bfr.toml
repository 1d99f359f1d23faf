# ----------------------------------------------------------------------------
# bfr.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = ["signoff/bfr.limits.toml", "signoff/bfr.bumps.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/bfr.v"
def   = "build/flow/final/bfr.def"
gds   = "build/flow/final/bfr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bfr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
