# ============================================================================
# sf_slice.toml
# Slice sign-off configuration
# ============================================================================

include = "signoff/sf_slice.limits.toml"
design  = "designs/sf_slice.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------
[files]
synth = "build/sf_slice/synth/sf_slice.v"
def   = "build/sf_slice/final/final.def"
gds   = "build/sf_slice/final/sf_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Link ports take 60% of the period outside the slice, scan ports half of it
[[timing.port]]
name      = "req*"
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rsp*"
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "init_done"
modes     = ["func"]
output_ns = [0.0, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan*"
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.357]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------
# The run-time Liberty copy carries the specified access and standby power
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
model = ["tb/models/fakeram7_64x256.sv"]
lib   = { slow = "build/lib/fakeram7_64x256.lib", typical = "build/lib/fakeram7_64x256.lib", fast = "build/lib/fakeram7_64x256.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The slice's own bench presents the full-load stream as one slice sees it,
# a request every two cycles and half of them updates
[power]
workload = "test=full_load,seed=1"
mode     = "func"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after synthesis"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain starts with a lockup latch, transparent low, so a chain entered from another level or clock branch holds its data for half a cycle"
