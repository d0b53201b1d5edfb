kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.8 }   # SRAM power for IR analysis, estimates

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.02, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rc_*"]
modes = ["func"]
input_ns = [0.02, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["gm_*"]
modes = ["func"]
input_ns = [0.02, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.02, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.445]
output_ns = [0.0, 0.445]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lane_blocks_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_verdict_latency_cycles"
max = 12
