# Sector partition limits
kind = "block"
kit = "sky130hd"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.792
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# Outline fixed at RTL freeze: 587.52 um square (345,180 um2) at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 345200
