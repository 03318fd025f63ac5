# Figurine-CSE cell search engine, compact derivative: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# the requirements estimate about 32,000 cells; this is a ceiling of twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core_clk at 122.88 MHz from the first placement, setup uncertainty 3% of the period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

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

# outline: 1.5:1 at 65% starting utilization with revision A's 563.22 um
# keep-out, core 2,256.96 x 1,504.44 um, die 2,267.04 x 1,515.78 um
[[goal]]
figure = "die_area_um2"
max = 3436400

# power at the workload run no higher than revision B's 14.40 mW
[[goal]]
figure = "power_mw"
max = 14.40

# memory test: March C- with solid and checkerboard backgrounds, 20 x 512
# macro cycles and the pipeline, from the synchronized start to done
[[goal]]
figure = "bench_mbist_cycles"
max = 10400
