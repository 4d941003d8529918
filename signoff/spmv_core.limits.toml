# Top-level limits from the specification

kind = "block"
kit  = "asap7"

# twice the planned 17,000 cells of the top's own logic
cells = 34000

[limits]
# 3% a rail in all, shared as 1.0% in the lane and 2.0% at the top
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "elem_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "chain_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.0]

# Throughput and fixed latencies, from the testbench's FIGURE lines

[[goal]]
figure = "spmv_nonzeros_per_cycle"
value  = "bench_spmv_nonzeros / bench_spmv_cycles"
min    = 3.2

[[goal]]
figure = "bench_accumulate_loop_cycles"
max    = 7

[[goal]]
figure = "bench_chain_hop_cycles"
max    = 6

# Outline at RTL freeze: the four lanes and the top region at 48%,
# 206.928 x 264.6 um, with one 8-site column of width to spare
[[goal]]
figure = "die_area_um2"
max    = 54870
