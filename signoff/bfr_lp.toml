# ----------------------------------------------------------------------------
# bfr_lp.toml  Sign-off configuration of the low-power release
# ----------------------------------------------------------------------------
include = ["signoff/bfr.limits.toml", "signoff/bfr.bumps.toml"]
design  = "lowpower/design.json"

[vars]
lp = "build/lp"

[files]
synth = "$lp/synth/bfr.v"
def   = "$lp/final/bfr.def"
gds   = "$lp/final/bfr.gds"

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
# functions. The comparison's RTL reader stores the unpacked arrays
# real_down[4] and imag_down[4] with element 3-k at bit k, so it pairs the
# netlist's bit k with element 3-k. It also names part of the rotator's
# output register after the top-level net that it drives (rotated_data), so
# those bits find no partner, and the merger's registers that they feed
# (u_merge.carry, u_merge.pm_wr_data) are then left unpaired too. Which bits
# it takes so changed from 1.0 to 1.1, whose rotator RTL is the same. Paired
# by element and by name, all of them equal the RTL, and the equivalence job
# proves the final netlist equal to the RTL from reset.
[[retimed]]
registers = ["u_rot.real_down", "u_rot.imag_down", "u_rot.out_data", "rotated_data"]
reason    = "the RTL reader stores the unpacked arrays real_down[4] and imag_down[4] with element 3-k at bit k and names part of the rotator's output register after the top-level net rotated_data, so the comparison pairs these bits wrongly or not at all; paired by element and name they equal the RTL from any state, and synthesis kept them by name"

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

# ----------------------------------------------------------------------------
# Drop-in on the 1.0 outline and pins
# ----------------------------------------------------------------------------
# The release is a new layout, so only what the chip sees of it is held to the
# 1.0 database: the outline, the ports, and every pin's shape and order
[frozen]
start  = "build/flow/final/bfr.def"
keep   = ["pins", "pin_order", "outline", "ports"]

# ----------------------------------------------------------------------------
# Power on the workload at TT
# ----------------------------------------------------------------------------
# The release's aim: 1.1's 155.4 mW less the clock energy of the SRAMs that
# are not accessed, with the stated power of every macro kept in the figure
[[goal]]
figure = "power_mw"
max    = 110.0
