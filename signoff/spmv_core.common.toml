# ============================================================================
# spmv_core.common.toml
# Top-level sign-off settings shared by both revisions
# ============================================================================

design = "designs/spmv_core.json"

# The top reads four lane layouts flat, so every tool gets three times its
# usual time.
patience = 3

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/spmv_core.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/spmv_core.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan pins take 40% of their clock's period outside, and in shift mode every
# other pin does too.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4704]
output_ns = [0.0, 0.4704]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# The lane's memories, once more at this level
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "spmv_lane"
lef  = "build/flow/spmv_lane/views/spmv_lane.lef"
gds  = "build/flow/spmv_lane/6_final.gds"
lib  = { slow = "build/flow/spmv_lane/views/spmv_lane_SS.lib", typical = "build/flow/spmv_lane/views/spmv_lane_TT.lib", fast = "build/flow/spmv_lane/views/spmv_lane_FF.lib" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.ack", "u_config_sync.core_resync", "u_config_sync.request",
          "u_config_sync.resync_ack", "u_ingress.status"]
reason = "handshake and status levels between the core and ring clocks, each into its own bit_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.rst_n_out", "u_ring_reset_sync.rst_n_out"]
reason = "each domain's synchronized reset level, passed to the other domain through a bit_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.transfer"]
to     = ["u_config_sync.chain_head", "u_config_sync.status_clear"]
reason = "the ring side holds the transfer word while its request is high, and the core samples it only on the synchronized request"

# ============================================================================
# Scan
# ============================================================================

# Each lane chain runs through top flops before its lane, so the lanes'
# scan_in pins are rewired too. With scan_en at 0 they reach only the scan
# muxes inside the lane, as the lane's own equivalence shows.
[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched after synthesis, through top flops into each lane's scan_in"

[[retimed]]
registers = ["u_chain_adder.u_add.sum_special_value"]
reason    = "synthesis merges bits 23 to 30 of the chain adder's special-value register, which always hold one value, into bit 29"
