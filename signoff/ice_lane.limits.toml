kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 56% utilisation of the frozen lane
[[goal]]
figure = "die_area_um2"
max = 14400
