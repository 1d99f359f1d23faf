# ----------------------------------------------------------------------------
# bfr.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = ["signoff/bfr.limits.toml", "signoff/bfr.bumps.toml"]
design  = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bfr.v"
def   = "$flow/final/bfr.def"
gds   = "$flow/final/bfr.gds"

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

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------
# The specification budgets the scan ports only in shift. In the functional
# mode they carry no data, and are held to the report stream's budget so that
# their paths stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.310]
