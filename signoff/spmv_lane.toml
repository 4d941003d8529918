# ============================================================================
# spmv_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/spmv_lane.limits.toml"
design  = "designs/spmv_lane.json"

[files]
synth = "build/flow/spmv_lane/1_synth.v"
odb   = "build/flow/spmv_lane/6_final.odb"
gds   = "build/flow/spmv_lane/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/spmv_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/spmv_lane.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The lane's pins are flop to flop with the top across the channel, and the
# outside takes 0.55 of the period in the functional mode and 40% of the
# shift period.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6468]
output_ns = [0.0, 0.6468]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The lane is tested where it stands, so the top's vector banks are simulated too
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# ============================================================================
# Power
# ============================================================================

# Power is that of the top's workload run, over its sustained SpMV window.
[power]
from_ns = "spmv_start_ns"
to_ns   = "spmv_end_ns"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched after synthesis"
