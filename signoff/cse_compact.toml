# Figurine-CSE compact derivative: revision B's function on the compact
# outline, built for core_clk at 122.88 MHz from the first placement
include = "signoff/cse_compact.limits.toml"
name = "cse_compact"
design = "$revb/design.json"

# The build and the patched RTL and bench (make compact-src); -D build=...
# and -D revb=... judge another build of the same settings
[vars]
build = "build/cse_compact"
revb = "build/cse_compact-revb"

[files]
synth = "$build/synth/cse_top.v"
def = "$build/final/cse_top.def"
gds = "$build/final/cse_top.gds"

# The kit's SRAM Liberty gives A_DOUT the 0.064 pF that the macro drives.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Feed points for the static drop: where the chip's TopMetal2 straps, one
# VDD and one VSS every 300 um (VDD at y = 150 + 300k um, VSS at
# y = 300 + 300k um), cross the block's TopMetal1 straps. flow/feed_points.py
# writes them from the routed DEF. The workload runs core_clk at 8.138 ns.
[power]
workload = "test=workload,stepping=1 +period_ns=8.138"
sources.VDD = [
    ["TopMetal1", 61.98, 150.00], ["TopMetal1", 137.58, 150.00], ["TopMetal1", 213.18, 150.00], ["TopMetal1", 288.78, 150.00], ["TopMetal1", 364.38, 150.00], ["TopMetal1", 439.98, 150.00], ["TopMetal1", 515.58, 150.00], ["TopMetal1", 591.18, 150.00], ["TopMetal1", 666.78, 150.00], ["TopMetal1", 742.38, 150.00], ["TopMetal1", 817.98, 150.00], ["TopMetal1", 893.58, 150.00], ["TopMetal1", 969.18, 150.00], ["TopMetal1", 1044.78, 150.00], ["TopMetal1", 1120.38, 150.00], ["TopMetal1", 1195.98, 150.00], ["TopMetal1", 1271.58, 150.00], ["TopMetal1", 1347.18, 150.00], ["TopMetal1", 1422.78, 150.00], ["TopMetal1", 1498.38, 150.00], ["TopMetal1", 1573.98, 150.00], ["TopMetal1", 1649.58, 150.00], ["TopMetal1", 1725.18, 150.00], ["TopMetal1", 1800.78, 150.00], ["TopMetal1", 1876.38, 150.00], ["TopMetal1", 1951.98, 150.00], ["TopMetal1", 2027.58, 150.00], ["TopMetal1", 2103.18, 150.00], ["TopMetal1", 2178.78, 150.00], ["TopMetal1", 2254.38, 150.00],
    ["TopMetal1", 61.98, 450.00], ["TopMetal1", 137.58, 450.00], ["TopMetal1", 213.18, 450.00], ["TopMetal1", 288.78, 450.00], ["TopMetal1", 364.38, 450.00], ["TopMetal1", 439.98, 450.00], ["TopMetal1", 515.58, 450.00], ["TopMetal1", 591.18, 450.00], ["TopMetal1", 666.78, 450.00], ["TopMetal1", 742.38, 450.00], ["TopMetal1", 817.98, 450.00], ["TopMetal1", 893.58, 450.00], ["TopMetal1", 969.18, 450.00], ["TopMetal1", 1044.78, 450.00], ["TopMetal1", 1120.38, 450.00], ["TopMetal1", 1195.98, 450.00], ["TopMetal1", 1271.58, 450.00], ["TopMetal1", 1347.18, 450.00], ["TopMetal1", 1422.78, 450.00], ["TopMetal1", 1498.38, 450.00], ["TopMetal1", 1573.98, 450.00], ["TopMetal1", 1649.58, 450.00], ["TopMetal1", 1725.18, 450.00], ["TopMetal1", 1800.78, 450.00], ["TopMetal1", 1876.38, 450.00], ["TopMetal1", 1951.98, 450.00], ["TopMetal1", 2027.58, 450.00], ["TopMetal1", 2103.18, 450.00], ["TopMetal1", 2178.78, 450.00], ["TopMetal1", 2254.38, 450.00],
    ["TopMetal1", 61.98, 750.00], ["TopMetal1", 137.58, 750.00], ["TopMetal1", 213.18, 750.00], ["TopMetal1", 288.78, 750.00], ["TopMetal1", 364.38, 750.00], ["TopMetal1", 439.98, 750.00], ["TopMetal1", 515.58, 750.00], ["TopMetal1", 591.18, 750.00], ["TopMetal1", 666.78, 750.00], ["TopMetal1", 742.38, 750.00], ["TopMetal1", 817.98, 750.00], ["TopMetal1", 893.58, 750.00], ["TopMetal1", 969.18, 750.00], ["TopMetal1", 1044.78, 750.00], ["TopMetal1", 1120.38, 750.00], ["TopMetal1", 1195.98, 750.00], ["TopMetal1", 1271.58, 750.00], ["TopMetal1", 1347.18, 750.00], ["TopMetal1", 1422.78, 750.00], ["TopMetal1", 1498.38, 750.00], ["TopMetal1", 1573.98, 750.00], ["TopMetal1", 1649.58, 750.00], ["TopMetal1", 1725.18, 750.00], ["TopMetal1", 1800.78, 750.00], ["TopMetal1", 1876.38, 750.00], ["TopMetal1", 1951.98, 750.00], ["TopMetal1", 2027.58, 750.00], ["TopMetal1", 2103.18, 750.00], ["TopMetal1", 2178.78, 750.00], ["TopMetal1", 2254.38, 750.00],
    ["TopMetal1", 61.98, 1050.00], ["TopMetal1", 137.58, 1050.00], ["TopMetal1", 213.18, 1050.00], ["TopMetal1", 288.78, 1050.00], ["TopMetal1", 364.38, 1050.00], ["TopMetal1", 439.98, 1050.00], ["TopMetal1", 515.58, 1050.00], ["TopMetal1", 591.18, 1050.00], ["TopMetal1", 666.78, 1050.00], ["TopMetal1", 742.38, 1050.00], ["TopMetal1", 817.98, 1050.00], ["TopMetal1", 893.58, 1050.00], ["TopMetal1", 969.18, 1050.00], ["TopMetal1", 1044.78, 1050.00], ["TopMetal1", 1120.38, 1050.00], ["TopMetal1", 1195.98, 1050.00], ["TopMetal1", 1271.58, 1050.00], ["TopMetal1", 1347.18, 1050.00], ["TopMetal1", 1422.78, 1050.00], ["TopMetal1", 1498.38, 1050.00], ["TopMetal1", 1573.98, 1050.00], ["TopMetal1", 1649.58, 1050.00],
    ["TopMetal1", 61.98, 1350.00], ["TopMetal1", 137.58, 1350.00], ["TopMetal1", 213.18, 1350.00], ["TopMetal1", 288.78, 1350.00], ["TopMetal1", 364.38, 1350.00], ["TopMetal1", 439.98, 1350.00], ["TopMetal1", 515.58, 1350.00], ["TopMetal1", 591.18, 1350.00], ["TopMetal1", 666.78, 1350.00], ["TopMetal1", 742.38, 1350.00], ["TopMetal1", 817.98, 1350.00], ["TopMetal1", 893.58, 1350.00], ["TopMetal1", 969.18, 1350.00], ["TopMetal1", 1044.78, 1350.00], ["TopMetal1", 1120.38, 1350.00], ["TopMetal1", 1195.98, 1350.00], ["TopMetal1", 1271.58, 1350.00], ["TopMetal1", 1347.18, 1350.00], ["TopMetal1", 1422.78, 1350.00], ["TopMetal1", 1498.38, 1350.00], ["TopMetal1", 1573.98, 1350.00], ["TopMetal1", 1649.58, 1350.00],
]
sources.VSS = [
    ["TopMetal1", 24.18, 300.00], ["TopMetal1", 99.78, 300.00], ["TopMetal1", 175.38, 300.00], ["TopMetal1", 250.98, 300.00], ["TopMetal1", 326.58, 300.00], ["TopMetal1", 402.18, 300.00], ["TopMetal1", 477.78, 300.00], ["TopMetal1", 553.38, 300.00], ["TopMetal1", 628.98, 300.00], ["TopMetal1", 704.58, 300.00], ["TopMetal1", 780.18, 300.00], ["TopMetal1", 855.78, 300.00], ["TopMetal1", 931.38, 300.00], ["TopMetal1", 1006.98, 300.00], ["TopMetal1", 1082.58, 300.00], ["TopMetal1", 1158.18, 300.00], ["TopMetal1", 1233.78, 300.00], ["TopMetal1", 1309.38, 300.00], ["TopMetal1", 1384.98, 300.00], ["TopMetal1", 1460.58, 300.00], ["TopMetal1", 1536.18, 300.00], ["TopMetal1", 1611.78, 300.00], ["TopMetal1", 1687.38, 300.00], ["TopMetal1", 1762.98, 300.00], ["TopMetal1", 1838.58, 300.00], ["TopMetal1", 1914.18, 300.00], ["TopMetal1", 1989.78, 300.00], ["TopMetal1", 2065.38, 300.00], ["TopMetal1", 2140.98, 300.00], ["TopMetal1", 2216.58, 300.00],
    ["TopMetal1", 24.18, 600.00], ["TopMetal1", 99.78, 600.00], ["TopMetal1", 175.38, 600.00], ["TopMetal1", 250.98, 600.00], ["TopMetal1", 326.58, 600.00], ["TopMetal1", 402.18, 600.00], ["TopMetal1", 477.78, 600.00], ["TopMetal1", 553.38, 600.00], ["TopMetal1", 628.98, 600.00], ["TopMetal1", 704.58, 600.00], ["TopMetal1", 780.18, 600.00], ["TopMetal1", 855.78, 600.00], ["TopMetal1", 931.38, 600.00], ["TopMetal1", 1006.98, 600.00], ["TopMetal1", 1082.58, 600.00], ["TopMetal1", 1158.18, 600.00], ["TopMetal1", 1233.78, 600.00], ["TopMetal1", 1309.38, 600.00], ["TopMetal1", 1384.98, 600.00], ["TopMetal1", 1460.58, 600.00], ["TopMetal1", 1536.18, 600.00], ["TopMetal1", 1611.78, 600.00], ["TopMetal1", 1687.38, 600.00], ["TopMetal1", 1762.98, 600.00], ["TopMetal1", 1838.58, 600.00], ["TopMetal1", 1914.18, 600.00], ["TopMetal1", 1989.78, 600.00], ["TopMetal1", 2065.38, 600.00], ["TopMetal1", 2140.98, 600.00], ["TopMetal1", 2216.58, 600.00],
    ["TopMetal1", 24.18, 900.00], ["TopMetal1", 99.78, 900.00], ["TopMetal1", 175.38, 900.00], ["TopMetal1", 250.98, 900.00], ["TopMetal1", 326.58, 900.00], ["TopMetal1", 402.18, 900.00], ["TopMetal1", 477.78, 900.00], ["TopMetal1", 553.38, 900.00], ["TopMetal1", 628.98, 900.00], ["TopMetal1", 704.58, 900.00], ["TopMetal1", 780.18, 900.00], ["TopMetal1", 855.78, 900.00], ["TopMetal1", 931.38, 900.00], ["TopMetal1", 1006.98, 900.00], ["TopMetal1", 1082.58, 900.00], ["TopMetal1", 1158.18, 900.00], ["TopMetal1", 1233.78, 900.00], ["TopMetal1", 1309.38, 900.00], ["TopMetal1", 1384.98, 900.00], ["TopMetal1", 1460.58, 900.00], ["TopMetal1", 1536.18, 900.00], ["TopMetal1", 1611.78, 900.00], ["TopMetal1", 1687.38, 900.00], ["TopMetal1", 1762.98, 900.00], ["TopMetal1", 1838.58, 900.00], ["TopMetal1", 1914.18, 900.00], ["TopMetal1", 1989.78, 900.00], ["TopMetal1", 2065.38, 900.00], ["TopMetal1", 2140.98, 900.00], ["TopMetal1", 2216.58, 900.00],
    ["TopMetal1", 24.18, 1200.00], ["TopMetal1", 99.78, 1200.00], ["TopMetal1", 175.38, 1200.00], ["TopMetal1", 250.98, 1200.00], ["TopMetal1", 326.58, 1200.00], ["TopMetal1", 402.18, 1200.00], ["TopMetal1", 477.78, 1200.00], ["TopMetal1", 553.38, 1200.00], ["TopMetal1", 628.98, 1200.00], ["TopMetal1", 704.58, 1200.00], ["TopMetal1", 780.18, 1200.00], ["TopMetal1", 855.78, 1200.00], ["TopMetal1", 931.38, 1200.00], ["TopMetal1", 1006.98, 1200.00], ["TopMetal1", 1082.58, 1200.00], ["TopMetal1", 1158.18, 1200.00], ["TopMetal1", 1233.78, 1200.00], ["TopMetal1", 1309.38, 1200.00], ["TopMetal1", 1384.98, 1200.00], ["TopMetal1", 1460.58, 1200.00], ["TopMetal1", 1536.18, 1200.00], ["TopMetal1", 1611.78, 1200.00], ["TopMetal1", 1687.38, 1200.00],
    ["TopMetal1", 24.18, 1500.00], ["TopMetal1", 99.78, 1500.00], ["TopMetal1", 175.38, 1500.00], ["TopMetal1", 250.98, 1500.00], ["TopMetal1", 326.58, 1500.00], ["TopMetal1", 402.18, 1500.00], ["TopMetal1", 477.78, 1500.00], ["TopMetal1", 553.38, 1500.00], ["TopMetal1", 628.98, 1500.00], ["TopMetal1", 704.58, 1500.00], ["TopMetal1", 780.18, 1500.00], ["TopMetal1", 855.78, 1500.00], ["TopMetal1", 931.38, 1500.00], ["TopMetal1", 1006.98, 1500.00], ["TopMetal1", 1082.58, 1500.00], ["TopMetal1", 1158.18, 1500.00], ["TopMetal1", 1233.78, 1500.00], ["TopMetal1", 1309.38, 1500.00], ["TopMetal1", 1384.98, 1500.00], ["TopMetal1", 1460.58, 1500.00], ["TopMetal1", 1536.18, 1500.00], ["TopMetal1", 1611.78, 1500.00], ["TopMetal1", 1687.38, 1500.00],
]

# core_clk at 122.88 MHz: the functional constraints take the period from
# cse_core_period, and their setup uncertainty of 3% rounds up to 0.245 ns
[[mode]]
name = "func"
sdc = ["constraints/cse_func.sdc"]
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

[[fault]]
patch = "tests/faults/compact_floorplan_outline.patch"
command = "make compact-check-floorplan"
says = "FAILED"

[[fault]]
patch = "tests/faults/compact_floorplan_utilization.patch"
command = "make compact-outline"
says = "is outside 66% to 67%"
needs = ["build/cse_compact/synth/cse_top.v"]

# A spare grid that leaves the band between PSS banks 2 and 3 out of reach
[[fault]]
name = "spare_grid_missing_band"
build = "python3 tests/faults/spare_grid_missing_band.py build/cse_compact/place/cse_top.def"
command = "make compact-check-floorplan-as-built"
says = "FAIL  spare reach"
needs = ["build/cse_compact/place/cse_top.def", "build/cse_compact/place/scan_chains.txt", "build/cse_compact/synth/cse_top.v"]

[[fault]]
name = "port_diode_missing"
build = "python3 tests/faults/port_diode_missing.py build/cse_compact/final/cse_top.def test_mode"
command = "make compact-diode-check"
says = "diode-check FAILED"
needs = ["build/cse_compact/final/cse_top.def"]

[[fault]]
patch = "tests/faults/xcheck_status_reset.patch"
command = "make compact-xcheck-rtl"
says = "xcheck on the rtl FAILED"

[[fault]]
name = "scan_chain_short"
build = "python3 tests/faults/scan_chain_fault.py build/cse_compact/place/cse_top.v build/cse_compact/place/scan_chains.txt 5 600 skip"
command = "make compact-scan-check"
says = "scan-check FAILED"
needs = ["build/cse_compact/place/cse_top.v", "build/cse_compact/place/scan_chains.txt"]

[[fault]]
name = "xcheck_netlist_reset"
build = "python3 tests/faults/netlist_pin.py build/cse_compact/synth/cse_top.v u_status.reg_pending RESET_B high"
command = "make compact-xcheck-netlist"
says = "xcheck on the netlist FAILED"
needs = ["build/cse_compact/synth/cse_top.v"]

# Hand-off views, committed and confirmed against a fresh build
[[rebuilt]]
committed = "views/compact/cse_top.lef"
built = "$build/views/cse_top.lef"

[[rebuilt]]
committed = "views/compact/cse_top_*.lib"
built = "$build/views/cse_top_*.lib"

[[rebuilt]]
committed = "views/compact/cse_top.sdc"
built = "$build/views/cse_top.sdc"
