# ============================================================================
# argus_sf.toml
# Sign-off configuration of the argus_sf top level
# ============================================================================

include = ["signoff/argus_sf.limits.toml", "signoff/argus_sf.bumps.toml"]
design  = "design.json"

# Views built by the slice flow; an early run may point this elsewhere with -D
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Timing views on sign-off's extraction of the slice; the abstract is the one
# that the top's layout read
[[macro]]
name  = "sf_slice"
lef   = "$build/sf_slice/views/sf_slice.lef"
gds   = "$build/sf_slice/final/sf_slice.gds"
lib   = { slow = "$build/sf_slice/views_signoff/sf_slice_slow.lib", typical = "$build/sf_slice/views_signoff/sf_slice_typical.lib", fast = "$build/sf_slice/views_signoff/sf_slice_fast.lib" }
model = ["rtl/sf_slice_queue.sv", "rtl/sf_hash.sv", "rtl/sf_slice_ctrl.sv", "rtl/sf_merge.sv", "rtl/sf_probe.sv", "rtl/sf_slice.sv"]

# The Liberty copy carries the SRAM's access and standby power
[[macro]]
name  = "fakeram7_64x256"
lib   = { slow = "$build/lib/fakeram7_64x256.lib", typical = "$build/lib/fakeram7_64x256.lib", fast = "$build/lib/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/argus_sf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/argus_sf.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------

# The functional ports carry nothing while shifting, so they take half of the
# 10 ns tester period, as the scan ports do.
[[timing.port]]
name      = "req*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "rsp*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "cfg*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In function the scan ports carry nothing and are held to half a period.
[[timing.port]]
name      = "scan*"
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]

# The resets and test_mode are driven straight from the tester in shift.
[[timing.port]]
name      = "rst*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Shift mode only shifts the chains and is not searched, so every entry is
# for function mode

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "outside pin, released through the clk_core sf_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
modes  = ["func"]
reason = "outside pin, released through the clk_cfg sf_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_reset.stage_2"]
to     = ["u_counters.u_cfg_active.stage_1", "u_counters.u_cfg_active.stage_2"]
modes  = ["func"]
reason = "register side's reset state, asserted asynchronously into the two stages of the clk_core sf_reset_sync of sf_counters"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.broadcast*", "u_regs.snap_req*", "u_regs.clr_req*"]
reason = "CTRL.broadcast level and the snapshot and clear requests, each through sf_sync into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_counters.init_done*", "u_counters.core_reset_seen*", "u_counters.reserved_error*", "u_counters.snap_ack*", "u_counters.clr_ack*"]
reason = "STATUS levels and the handshake acknowledges, each through sf_sync into clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.held_lookup*", "u_counters.held_update*"]
reason = "held counters change only on a new snapshot request and are copied when the synchronised acknowledge toggles"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the RTL links the slices' chains; the layout inserts the top's own scan segment between the last slice and scan_out"

[[allow]]
what   = "unread_input"
names  = ["cfg_penable", "cfg_pwdata[1]", "cfg_pwdata[3]", "cfg_pwdata[4]", "cfg_pwdata[5]",
          "cfg_pwdata[6]", "cfg_pwdata[7]", "cfg_pwdata[8]", "cfg_pwdata[9]", "cfg_pwdata[10]",
          "cfg_pwdata[11]", "cfg_pwdata[12]", "cfg_pwdata[13]", "cfg_pwdata[14]", "cfg_pwdata[15]",
          "cfg_pwdata[16]", "cfg_pwdata[17]", "cfg_pwdata[18]", "cfg_pwdata[19]", "cfg_pwdata[20]",
          "cfg_pwdata[21]", "cfg_pwdata[22]", "cfg_pwdata[23]", "cfg_pwdata[24]", "cfg_pwdata[25]",
          "cfg_pwdata[26]", "cfg_pwdata[27]", "cfg_pwdata[28]", "cfg_pwdata[29]", "cfg_pwdata[30]",
          "cfg_pwdata[31]"]
reason = "the register map writes only bits 0 and 2, and every transfer takes one access cycle with pready raised from psel alone, so PENABLE and the other write-data bits are not needed"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches start each scan segment behind a change of clock or level"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=full_load,seed=1"
mode     = "func"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/argus_sf/synth/argus_sf.v"
def   = "build/argus_sf/final/final.def"
gds   = "build/argus_sf/final/argus_sf.gds"
