# Lane partition limits from the specification

kind = "block"
kit  = "asap7"

# twice the planned 20,000 cells of one lane
cells = 40000

[limits]
# 3% a rail in all, shared as 1.0% in the lane and 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64     = 2.5
macro_mw.fakeram7_256x32    = 1.5
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the lane at 54%, 148.824 x 60.48 um, with one
# 8-site column of width to spare
[[goal]]
figure = "die_area_um2"
max    = 9030
