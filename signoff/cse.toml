# Figurine-CSE, one flat level
include = "signoff/cse.limits.toml"
design = "design.json"

[files]
synth = "build/cse/synth/cse_top.v"
def = "build/cse/final/cse_top.def"
gds = "build/cse/final/cse_top.gds"

# The kit's SRAM Liberty gives A_DOUT the 0.064 pF that the macro drives.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cse_func.sdc"]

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

# Runs of the top-level bench beyond the twelve that design.json holds
[[extra_bench]]
top = "cse_stress_tb"
files = ["tb/cse_stress_tb.sv", "tb/cse_tb.sv"]
plusargs = ["+test=nco"]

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
name = "xcheck_netlist_reset"
build = "python3 tests/faults/netlist_pin.py build/cse/synth/cse_top.v u_status.reg_pending RESET_B high"
command = "make xcheck-netlist"
says = "xcheck on the netlist FAILED"
needs = ["build/cse/synth/cse_top.v"]
