# Sepik-SMG: the specification's limits for the flat block sepik_smg.

kind = "block"
kit = "ihp-sg13g2"

# About 110,000 placed cells are planned; this is a ceiling of twice that.
cells = 220000

[limits]
# 2% per rail at 1.25 times the virus power. Static drop is linear in the
# current, so the run at 1.0 times the virus power is held to 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"

# CLOCKS
# 153.6 MHz core clock and the 40 MHz asynchronous register-port clock in the
# functional and memory BIST modes; both run at 25 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# PORTS
# Each bus's delay holds for every signal of that bus, in both directions.
[[timing.port]]
name = "est_*"
modes = ["func", "bist"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "gram_*"
modes = ["func", "bist"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "resp_*"
modes = ["func", "bist"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]
load_ff = 50

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.1, 3.25]
output_ns = [0.0, 3.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
# One carrier-slot in at most 36,000 / LANES cycles, from the virus run.
[[goal]]
figure = "slot_lane_cycles"
value = "bench_slot_cycles * bench_lanes"
max = 36000

# The outline at RTL freeze: a 3:2 die of 3004.32 x 2010.96 um, the core at
# 62% starting utilization, inside the 7 mm2 that the chip floorplan holds.
[[goal]]
figure = "die_area_um2"
max = 6041600
