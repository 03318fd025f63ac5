# Figurine-CSE cell search engine, the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# the requirements estimate about 32,000 cells; this is a ceiling of twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core_clk at 118.75 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.421
uncertainty_ns = [0.05, 0.253]

[[timing.clock]]
name = ["rf_clk"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# sample port on rf_clk
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 20

# RE link, both directions
[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

# status and soft-bit links, both directions
[[timing.port]]
name = ["st_*", "sb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# correlator throughput: cycles per 0.96 Msps sample times lanes is 192 at most
[[goal]]
figure = "pss_lane_cycles"
value = "bench_pss_sample_cycles * bench_pss_lanes"
max = 192

# one PBCH copy of 120 words folds in 240 cycles
[[goal]]
figure = "bench_pbch_fold_cycles"
max = 240

# outline fixed at RTL freeze: die 2,543.52 x 1,704.78 um (core 2,523.36 x
# 1,682.10 um), 1.5:1, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4336100
max = 4336200
