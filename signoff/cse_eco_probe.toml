# Figurine-CSE, a probe of the timing ECO with real edits on a scratch copy
# of the base. Only frozen, equiv, rtl, drc, lvs, antenna and the timing
# checks are run with it (make eco-probe).
include = "signoff/cse.limits.toml"
name = "cse-eco-probe"
design = "design.json"

[vars]
base = "build/eco-probe/base"
eco = "build/cse-eco-probe"

[files]
synth = "$base/synth/cse_top.v"
def = "$eco/final/cse_top.def"
gds = "$eco/final/cse_top.gds"

# The stage rewires placed spares in metal only, so every start cell keeps
# its master and place.
[frozen]
start = "$base/final/cse_top.def"
keep = ["clock_tree", "logic", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 8.138

# The kit's SRAM Liberty gives A_DOUT the 0.064 pF that the macro drives.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# core_clk at 122.88 MHz. The functional constraints take the period from
# cse_core_period, and the second file keeps the locked setup uncertainty.
[[mode]]
name = "func"
sdc = ["constraints/cse_func.sdc", "constraints/cse_func_eco.sdc"]
vars = { cse_core_period = "8.138" }

[[mode]]
name = "shift"
sdc = ["constraints/cse_shift.sdc"]

# Scan capture: one scan_clk pulse on the core and rf trees
[[mode]]
name = "capture"
sdc = ["constraints/cse_capture.sdc"]

# Clock, reset and test ports, which the specification's port table leaves
# without a budget, are driven and loaded like every other port.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# The tester's budget in the test modes: a fifth of the 20 ns scan_clk period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Under test_mode the reset synchronizers are bypassed, so in capture the
# tester's resets reach every flop directly, as the specification intends.
[[crossing]]
scheme = "other"
from = ["rf_rst_n", "core_rst_n"]
modes = ["capture"]
reason = "test mode: the tester drives both resets straight to the flops, past the bypassed synchronizers"

# Crossings between rf_clk and core_clk, all inside the sample crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_cdc.write_gray", "u_sample_cdc.core_live", "u_sample_cdc.rf_ack", "u_sample_cdc.rf_live"]
reason = "the FIFO's Gray write pointer and the reset handshake flags, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_cdc.entry_i", "u_sample_cdc.entry_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written and stable"

[[crossing]]
scheme = "reset"
from = ["rf_rst_n"]
reason = "the rf reset asserts at once and is released through its own three-flop chain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset is sampled by a three-flop chain, so it asserts and releases on core_clk edges"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the rf tree to the core tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"
