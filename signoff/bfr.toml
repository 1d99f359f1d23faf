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

# ----------------------------------------------------------------------------
# Scan inserted in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and the scan output gating are added after synthesis"

# ----------------------------------------------------------------------------
# Registers that the register-by-register comparison cannot pair
# ----------------------------------------------------------------------------
# Synthesis keeps these registers by name with the RTL's next-state
# functions. The comparison's RTL reader stores the unpacked array
# real_down[4] with element 3-k at bit k, so it pairs the netlist's
# real_down[k] with element 3-k, and finds the four tie bits and the 48 real
# output bits that subtract them apart. Paired by element, all 52 equal the
# RTL from any state, and the equivalence job proves the netlist equal.
[[retimed]]
registers = ["u_rot.real_down", "u_rot.out_data"]
reason    = "the RTL reader stores the unpacked array real_down[4] with element 3-k at bit k, so the comparison pairs the netlist's real_down[k] with element 3-k; paired by element, the tie bits and the real outputs that subtract them equal the RTL from any state, and synthesis kept them by name"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_core tree to the clk_apb tree"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core.meta_n", "u_rst_core.sync_n", "u_rst_core_apb.meta_n", "u_rst_core_apb.sync_n"]
modes  = ["func"]
reason = "core reset port, asserted asynchronously and released through a two-stage synchronizer in each clock"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
to     = ["u_rst_apb.meta_n", "u_rst_apb.sync_n"]
modes  = ["func"]
reason = "APB reset port, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_bridge.u_core_reset_sync.meta"]
modes  = ["func"]
reason = "the core reset as seen in clk_apb asserts asynchronously, so two more clk_apb stages bring its edge onto one clk_apb edge for the whole bridge"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_ingress.rpt_tready", "u_pcd.pcd_req_ready"]
modes  = ["func"]
reason = "the two ready flip-flops are cleared asynchronously by the synchronized core reset so that no port accepts a transfer in reset; the clear is released on a clk_core edge"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the synchronized core reset asserts asynchronously and reaches the synchronous resets of the core; it is held at least two clk_core edges, so a metastable first sample is overwritten before release"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["shift"]
reason = "in scan mode each synchronizer output follows its reset port, and the tester holds both resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.reset_seen", "u_bridge.ack", "u_regs.irq"]
reason = "bridge request and reset report into clk_core, acknowledge and interrupt into clk_apb, each a level held until answered"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata"]
reason = "transfer held on the APB side from before the request rises until after the acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_rdata", "u_bridge.hold_slverr"]
reason = "response held on the core side while the acknowledge is high, read after the synchronized acknowledge"
