# ---------------------------------------------------------------------------
# dpd_branch.toml : sign-off configuration of the hardened branch
# ---------------------------------------------------------------------------

include = "signoff/dpd_branch.limits.toml"
design = "designs/dpd_branch.json"

[files]
synth = "build/dpd_branch/synth.v"
def   = "build/dpd_branch/final.def"
gds   = "build/dpd_branch/final.gds"

# ==== Modes ====
[[mode]]
name = "func"
sdc  = ["constraints/dpd_branch/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_branch/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dpd_branch/capture.sdc"]

# ==== Port budgets ====
# Every input is registered inside the branch and every output leaves from a
# register, so each side of the boundary takes half of the period.
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift", "capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ==== Macros ====
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# The top's other memories, for the testbench that runs around the branch
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ==== Scan ====
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chain segments are stitched after placement, and the RTL ties the scan outputs low"

# ==== Crossings ====
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "the chip's test controller holds both for a whole test, and changes them only while the clocks are low"

# ==== Structure ====
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches where a chain segment passes from tx_clk to orx_clk flops, so that shift holds across the two trees"
