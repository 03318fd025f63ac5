# Figurine-CSE revision B: the stepping field and test_mode's port diode
# made from the routed base's spare cells in metal only, signed off at
# 122.88 MHz
include = "signoff/cse.limits.toml"
name = "cse-eco"
design = "$revb/design.json"

# The ECO's outputs, the signed-off base it starts from, and the patched
# RTL and bench with their synthesis (eco/eco.mk). -D base=... points the
# start at another copy of the base.
[vars]
base = "build/cse"
eco = "build/cse-eco"
revb = "build/cse-revb"

[files]
synth = "$revb/synth/cse_top.v"
def = "$eco/final/cse_top.def"
gds = "$eco/final/cse_top.gds"

# A metal-only change of the base's routed layout: no cell added, removed,
# moved or resized, the tree and the pins untouched. logic and netlist are
# not kept, because the function changes by design (CAPABILITY's stepping
# field), which equiv and rtl judge against the patched RTL instead.
[frozen]
start = "$base/final/cse_top.def"
keep = ["clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revision B is a metal-only stepping of revision A's routed database"

[[goal]]
figure = "period_ns"
max = 8.138

# The kit's SRAM Liberty gives A_DOUT the 0.064 pF that the macro drives.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Feed points for the static drop: where the chip's TopMetal2 straps, one
# VDD and one VSS every 300 um (VDD at y = 150 + 300k um, VSS at
# y = 300 + 300k um), cross the block's TopMetal1 straps. flow/feed_points.py
# writes them from the routed DEF. The workload runs core_clk at the
# revision's period.
[power]
workload = "test=workload,stepping=1 +period_ns=8.138"
sources.VDD = [
    ["TopMetal1", 66.78, 150.00], ["TopMetal1", 142.38, 150.00], ["TopMetal1", 217.98, 150.00], ["TopMetal1", 293.58, 150.00], ["TopMetal1", 369.18, 150.00], ["TopMetal1", 444.78, 150.00], ["TopMetal1", 520.38, 150.00], ["TopMetal1", 595.98, 150.00], ["TopMetal1", 671.58, 150.00], ["TopMetal1", 747.18, 150.00], ["TopMetal1", 822.78, 150.00], ["TopMetal1", 898.38, 150.00], ["TopMetal1", 973.98, 150.00], ["TopMetal1", 1049.58, 150.00], ["TopMetal1", 1125.18, 150.00], ["TopMetal1", 1200.78, 150.00], ["TopMetal1", 1276.38, 150.00], ["TopMetal1", 1351.98, 150.00], ["TopMetal1", 1427.58, 150.00], ["TopMetal1", 1503.18, 150.00], ["TopMetal1", 1578.78, 150.00], ["TopMetal1", 1654.38, 150.00], ["TopMetal1", 1729.98, 150.00], ["TopMetal1", 1805.58, 150.00], ["TopMetal1", 1881.18, 150.00], ["TopMetal1", 1956.78, 150.00], ["TopMetal1", 2032.38, 150.00], ["TopMetal1", 2107.98, 150.00], ["TopMetal1", 2183.58, 150.00], ["TopMetal1", 2259.18, 150.00], ["TopMetal1", 2334.78, 150.00], ["TopMetal1", 2410.38, 150.00], ["TopMetal1", 2485.98, 150.00],
    ["TopMetal1", 66.78, 450.00], ["TopMetal1", 142.38, 450.00], ["TopMetal1", 217.98, 450.00], ["TopMetal1", 293.58, 450.00], ["TopMetal1", 369.18, 450.00], ["TopMetal1", 444.78, 450.00], ["TopMetal1", 520.38, 450.00], ["TopMetal1", 595.98, 450.00], ["TopMetal1", 671.58, 450.00], ["TopMetal1", 747.18, 450.00], ["TopMetal1", 822.78, 450.00], ["TopMetal1", 898.38, 450.00], ["TopMetal1", 973.98, 450.00], ["TopMetal1", 1049.58, 450.00], ["TopMetal1", 1125.18, 450.00], ["TopMetal1", 1200.78, 450.00], ["TopMetal1", 1276.38, 450.00], ["TopMetal1", 1351.98, 450.00], ["TopMetal1", 1427.58, 450.00], ["TopMetal1", 1503.18, 450.00], ["TopMetal1", 1578.78, 450.00], ["TopMetal1", 1654.38, 450.00], ["TopMetal1", 1729.98, 450.00], ["TopMetal1", 1805.58, 450.00], ["TopMetal1", 1881.18, 450.00], ["TopMetal1", 1956.78, 450.00], ["TopMetal1", 2032.38, 450.00], ["TopMetal1", 2107.98, 450.00], ["TopMetal1", 2183.58, 450.00], ["TopMetal1", 2259.18, 450.00], ["TopMetal1", 2334.78, 450.00], ["TopMetal1", 2410.38, 450.00], ["TopMetal1", 2485.98, 450.00],
    ["TopMetal1", 66.78, 750.00], ["TopMetal1", 142.38, 750.00], ["TopMetal1", 217.98, 750.00], ["TopMetal1", 293.58, 750.00], ["TopMetal1", 369.18, 750.00], ["TopMetal1", 444.78, 750.00], ["TopMetal1", 520.38, 750.00], ["TopMetal1", 595.98, 750.00], ["TopMetal1", 671.58, 750.00], ["TopMetal1", 747.18, 750.00], ["TopMetal1", 822.78, 750.00], ["TopMetal1", 898.38, 750.00], ["TopMetal1", 973.98, 750.00], ["TopMetal1", 1049.58, 750.00], ["TopMetal1", 1125.18, 750.00], ["TopMetal1", 1200.78, 750.00], ["TopMetal1", 1276.38, 750.00], ["TopMetal1", 1351.98, 750.00], ["TopMetal1", 1427.58, 750.00], ["TopMetal1", 1503.18, 750.00], ["TopMetal1", 1578.78, 750.00], ["TopMetal1", 1654.38, 750.00], ["TopMetal1", 1729.98, 750.00], ["TopMetal1", 1805.58, 750.00], ["TopMetal1", 1881.18, 750.00], ["TopMetal1", 1956.78, 750.00], ["TopMetal1", 2032.38, 750.00], ["TopMetal1", 2107.98, 750.00], ["TopMetal1", 2183.58, 750.00], ["TopMetal1", 2259.18, 750.00], ["TopMetal1", 2334.78, 750.00], ["TopMetal1", 2410.38, 750.00], ["TopMetal1", 2485.98, 750.00],
    ["TopMetal1", 66.78, 1050.00], ["TopMetal1", 142.38, 1050.00], ["TopMetal1", 217.98, 1050.00], ["TopMetal1", 293.58, 1050.00], ["TopMetal1", 369.18, 1050.00], ["TopMetal1", 444.78, 1050.00], ["TopMetal1", 520.38, 1050.00], ["TopMetal1", 595.98, 1050.00], ["TopMetal1", 671.58, 1050.00], ["TopMetal1", 747.18, 1050.00], ["TopMetal1", 822.78, 1050.00], ["TopMetal1", 898.38, 1050.00], ["TopMetal1", 973.98, 1050.00], ["TopMetal1", 1049.58, 1050.00], ["TopMetal1", 1125.18, 1050.00], ["TopMetal1", 1200.78, 1050.00], ["TopMetal1", 1276.38, 1050.00], ["TopMetal1", 1351.98, 1050.00], ["TopMetal1", 1427.58, 1050.00], ["TopMetal1", 1503.18, 1050.00], ["TopMetal1", 1578.78, 1050.00], ["TopMetal1", 1654.38, 1050.00], ["TopMetal1", 1729.98, 1050.00], ["TopMetal1", 1805.58, 1050.00], ["TopMetal1", 1881.18, 1050.00], ["TopMetal1", 1956.78, 1050.00], ["TopMetal1", 2032.38, 1050.00], ["TopMetal1", 2107.98, 1050.00], ["TopMetal1", 2183.58, 1050.00], ["TopMetal1", 2259.18, 1050.00], ["TopMetal1", 2334.78, 1050.00], ["TopMetal1", 2410.38, 1050.00], ["TopMetal1", 2485.98, 1050.00],
    ["TopMetal1", 66.78, 1350.00], ["TopMetal1", 142.38, 1350.00], ["TopMetal1", 217.98, 1350.00], ["TopMetal1", 293.58, 1350.00], ["TopMetal1", 369.18, 1350.00], ["TopMetal1", 444.78, 1350.00], ["TopMetal1", 520.38, 1350.00], ["TopMetal1", 595.98, 1350.00], ["TopMetal1", 671.58, 1350.00], ["TopMetal1", 747.18, 1350.00], ["TopMetal1", 822.78, 1350.00], ["TopMetal1", 898.38, 1350.00], ["TopMetal1", 973.98, 1350.00], ["TopMetal1", 1049.58, 1350.00], ["TopMetal1", 1125.18, 1350.00], ["TopMetal1", 1200.78, 1350.00], ["TopMetal1", 1276.38, 1350.00], ["TopMetal1", 1351.98, 1350.00], ["TopMetal1", 1427.58, 1350.00], ["TopMetal1", 1503.18, 1350.00], ["TopMetal1", 1578.78, 1350.00], ["TopMetal1", 1654.38, 1350.00], ["TopMetal1", 1729.98, 1350.00], ["TopMetal1", 1805.58, 1350.00], ["TopMetal1", 1881.18, 1350.00], ["TopMetal1", 1956.78, 1350.00],
    ["TopMetal1", 66.78, 1650.00], ["TopMetal1", 142.38, 1650.00], ["TopMetal1", 217.98, 1650.00], ["TopMetal1", 293.58, 1650.00], ["TopMetal1", 369.18, 1650.00], ["TopMetal1", 444.78, 1650.00], ["TopMetal1", 520.38, 1650.00], ["TopMetal1", 595.98, 1650.00], ["TopMetal1", 671.58, 1650.00], ["TopMetal1", 747.18, 1650.00], ["TopMetal1", 822.78, 1650.00], ["TopMetal1", 898.38, 1650.00], ["TopMetal1", 973.98, 1650.00], ["TopMetal1", 1049.58, 1650.00], ["TopMetal1", 1125.18, 1650.00], ["TopMetal1", 1200.78, 1650.00], ["TopMetal1", 1276.38, 1650.00], ["TopMetal1", 1351.98, 1650.00], ["TopMetal1", 1427.58, 1650.00], ["TopMetal1", 1503.18, 1650.00], ["TopMetal1", 1578.78, 1650.00], ["TopMetal1", 1654.38, 1650.00], ["TopMetal1", 1729.98, 1650.00], ["TopMetal1", 1805.58, 1650.00], ["TopMetal1", 1881.18, 1650.00], ["TopMetal1", 1956.78, 1650.00],
]
sources.VSS = [
    ["TopMetal1", 28.98, 300.00], ["TopMetal1", 104.58, 300.00], ["TopMetal1", 180.18, 300.00], ["TopMetal1", 255.78, 300.00], ["TopMetal1", 331.38, 300.00], ["TopMetal1", 406.98, 300.00], ["TopMetal1", 482.58, 300.00], ["TopMetal1", 558.18, 300.00], ["TopMetal1", 633.78, 300.00], ["TopMetal1", 709.38, 300.00], ["TopMetal1", 784.98, 300.00], ["TopMetal1", 860.58, 300.00], ["TopMetal1", 936.18, 300.00], ["TopMetal1", 1011.78, 300.00], ["TopMetal1", 1087.38, 300.00], ["TopMetal1", 1162.98, 300.00], ["TopMetal1", 1238.58, 300.00], ["TopMetal1", 1314.18, 300.00], ["TopMetal1", 1389.78, 300.00], ["TopMetal1", 1465.38, 300.00], ["TopMetal1", 1540.98, 300.00], ["TopMetal1", 1616.58, 300.00], ["TopMetal1", 1692.18, 300.00], ["TopMetal1", 1767.78, 300.00], ["TopMetal1", 1843.38, 300.00], ["TopMetal1", 1918.98, 300.00], ["TopMetal1", 1994.58, 300.00], ["TopMetal1", 2070.18, 300.00], ["TopMetal1", 2145.78, 300.00], ["TopMetal1", 2221.38, 300.00], ["TopMetal1", 2296.98, 300.00], ["TopMetal1", 2372.58, 300.00], ["TopMetal1", 2448.18, 300.00], ["TopMetal1", 2523.78, 300.00],
    ["TopMetal1", 28.98, 600.00], ["TopMetal1", 104.58, 600.00], ["TopMetal1", 180.18, 600.00], ["TopMetal1", 255.78, 600.00], ["TopMetal1", 331.38, 600.00], ["TopMetal1", 406.98, 600.00], ["TopMetal1", 482.58, 600.00], ["TopMetal1", 558.18, 600.00], ["TopMetal1", 633.78, 600.00], ["TopMetal1", 709.38, 600.00], ["TopMetal1", 784.98, 600.00], ["TopMetal1", 860.58, 600.00], ["TopMetal1", 936.18, 600.00], ["TopMetal1", 1011.78, 600.00], ["TopMetal1", 1087.38, 600.00], ["TopMetal1", 1162.98, 600.00], ["TopMetal1", 1238.58, 600.00], ["TopMetal1", 1314.18, 600.00], ["TopMetal1", 1389.78, 600.00], ["TopMetal1", 1465.38, 600.00], ["TopMetal1", 1540.98, 600.00], ["TopMetal1", 1616.58, 600.00], ["TopMetal1", 1692.18, 600.00], ["TopMetal1", 1767.78, 600.00], ["TopMetal1", 1843.38, 600.00], ["TopMetal1", 1918.98, 600.00], ["TopMetal1", 1994.58, 600.00], ["TopMetal1", 2070.18, 600.00], ["TopMetal1", 2145.78, 600.00], ["TopMetal1", 2221.38, 600.00], ["TopMetal1", 2296.98, 600.00], ["TopMetal1", 2372.58, 600.00], ["TopMetal1", 2448.18, 600.00], ["TopMetal1", 2523.78, 600.00],
    ["TopMetal1", 28.98, 900.00], ["TopMetal1", 104.58, 900.00], ["TopMetal1", 180.18, 900.00], ["TopMetal1", 255.78, 900.00], ["TopMetal1", 331.38, 900.00], ["TopMetal1", 406.98, 900.00], ["TopMetal1", 482.58, 900.00], ["TopMetal1", 558.18, 900.00], ["TopMetal1", 633.78, 900.00], ["TopMetal1", 709.38, 900.00], ["TopMetal1", 784.98, 900.00], ["TopMetal1", 860.58, 900.00], ["TopMetal1", 936.18, 900.00], ["TopMetal1", 1011.78, 900.00], ["TopMetal1", 1087.38, 900.00], ["TopMetal1", 1162.98, 900.00], ["TopMetal1", 1238.58, 900.00], ["TopMetal1", 1314.18, 900.00], ["TopMetal1", 1389.78, 900.00], ["TopMetal1", 1465.38, 900.00], ["TopMetal1", 1540.98, 900.00], ["TopMetal1", 1616.58, 900.00], ["TopMetal1", 1692.18, 900.00], ["TopMetal1", 1767.78, 900.00], ["TopMetal1", 1843.38, 900.00], ["TopMetal1", 1918.98, 900.00], ["TopMetal1", 1994.58, 900.00], ["TopMetal1", 2070.18, 900.00], ["TopMetal1", 2145.78, 900.00], ["TopMetal1", 2221.38, 900.00], ["TopMetal1", 2296.98, 900.00], ["TopMetal1", 2372.58, 900.00], ["TopMetal1", 2448.18, 900.00], ["TopMetal1", 2523.78, 900.00],
    ["TopMetal1", 28.98, 1200.00], ["TopMetal1", 104.58, 1200.00], ["TopMetal1", 180.18, 1200.00], ["TopMetal1", 255.78, 1200.00], ["TopMetal1", 331.38, 1200.00], ["TopMetal1", 406.98, 1200.00], ["TopMetal1", 482.58, 1200.00], ["TopMetal1", 558.18, 1200.00], ["TopMetal1", 633.78, 1200.00], ["TopMetal1", 709.38, 1200.00], ["TopMetal1", 784.98, 1200.00], ["TopMetal1", 860.58, 1200.00], ["TopMetal1", 936.18, 1200.00], ["TopMetal1", 1011.78, 1200.00], ["TopMetal1", 1087.38, 1200.00], ["TopMetal1", 1162.98, 1200.00], ["TopMetal1", 1238.58, 1200.00], ["TopMetal1", 1314.18, 1200.00], ["TopMetal1", 1389.78, 1200.00], ["TopMetal1", 1465.38, 1200.00], ["TopMetal1", 1540.98, 1200.00], ["TopMetal1", 1616.58, 1200.00], ["TopMetal1", 1692.18, 1200.00], ["TopMetal1", 1767.78, 1200.00], ["TopMetal1", 1843.38, 1200.00], ["TopMetal1", 1918.98, 1200.00],
    ["TopMetal1", 28.98, 1500.00], ["TopMetal1", 104.58, 1500.00], ["TopMetal1", 180.18, 1500.00], ["TopMetal1", 255.78, 1500.00], ["TopMetal1", 331.38, 1500.00], ["TopMetal1", 406.98, 1500.00], ["TopMetal1", 482.58, 1500.00], ["TopMetal1", 558.18, 1500.00], ["TopMetal1", 633.78, 1500.00], ["TopMetal1", 709.38, 1500.00], ["TopMetal1", 784.98, 1500.00], ["TopMetal1", 860.58, 1500.00], ["TopMetal1", 936.18, 1500.00], ["TopMetal1", 1011.78, 1500.00], ["TopMetal1", 1087.38, 1500.00], ["TopMetal1", 1162.98, 1500.00], ["TopMetal1", 1238.58, 1500.00], ["TopMetal1", 1314.18, 1500.00], ["TopMetal1", 1389.78, 1500.00], ["TopMetal1", 1465.38, 1500.00], ["TopMetal1", 1540.98, 1500.00], ["TopMetal1", 1616.58, 1500.00], ["TopMetal1", 1692.18, 1500.00], ["TopMetal1", 1767.78, 1500.00], ["TopMetal1", 1843.38, 1500.00], ["TopMetal1", 1918.98, 1500.00],
]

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

[[fault]]
patch = "tests/faults/floorplan_macro_orientation.patch"
command = "make check-floorplan"
says = "FAILED"

[[fault]]
patch = "tests/faults/floorplan_outline.patch"
command = "make check-floorplan"
says = "FAILED"

[[fault]]
name = "scan_chain_short"
build = "python3 tests/faults/scan_chain_fault.py build/cse/place/cse_top.v build/cse/place/scan_chains.txt 5 600 skip"
command = "make scan-check"
says = "scan-check FAILED"
needs = ["build/cse/place/cse_top.v", "build/cse/place/scan_chains.txt"]

[[fault]]
name = "scan_chain_tied"
build = "python3 tests/faults/scan_chain_fault.py build/cse/place/cse_top.v build/cse/place/scan_chains.txt 2 300 tie"
command = "make scan-check"
says = "scan-check FAILED"
needs = ["build/cse/place/cse_top.v", "build/cse/place/scan_chains.txt"]

[[fault]]
patch = "tests/faults/xcheck_status_reset.patch"
command = "make xcheck-rtl"
says = "xcheck on the rtl FAILED"

[[fault]]
name = "eco_changes_flipped"
build = "python3 tests/faults/eco_changes_flip.py build/cse-eco/changes.txt"
command = "make eco-guard"
says = "eco-guard FAILED"
needs = ["build/cse-eco/changes.txt"]

[[fault]]
name = "xcheck_netlist_reset"
build = "python3 tests/faults/netlist_pin.py build/cse/synth/cse_top.v u_status.reg_pending RESET_B high"
command = "make xcheck-netlist"
says = "xcheck on the netlist FAILED"
needs = ["build/cse/synth/cse_top.v"]

# Hand-off views of revision B, committed and confirmed against a fresh build
[[rebuilt]]
committed = "views/eco/cse_top.lef"
built = "$eco/views/cse_top.lef"

[[rebuilt]]
committed = "views/eco/cse_top_*.lib"
built = "$eco/views/cse_top_*.lib"

[[rebuilt]]
committed = "views/eco/cse_top.sdc"
built = "$eco/views/cse_top.sdc"
