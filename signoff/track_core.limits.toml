# Top level limits
kind = "block"
kit = "sky130hd"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 7.2
clock_pll = 4.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.792
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 47.169
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["hit_data*", "hit_valid", "hit_start"]
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["west_rx_data*", "east_rx_data*"]
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = ["west_tx_data*", "east_tx_data*"]
modes = ["func"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["trk_data*", "trk_valid*", "trk_start"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_crossing_cycles"
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "bench_lost_crossings"
max = 0
