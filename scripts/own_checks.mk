# Checks beside sign-off, each a target that fails on a failure

include tools/sim.mk

CHECK_DIR      ?= $(BUILD)/checks
CHECK_TIMEOUT  ?= 900
SCAN_NETLIST   ?= $(BUILD)/place/cse_top.v
SCAN_CHAINS    ?= $(BUILD)/place/scan_chains.txt
XCHECK_NETLIST ?= $(BUILD)/synth/cse_top.v
CLOCK_DEF      ?= $(BUILD)/cts/cse_top.def
CLOCK_SPEF     ?=
# The router's SPEF names cells as its database does, so a routed layout is
# timed in the router from its database
CLOCK_ODB      ?=
TIMER          ?= openroad -no_init -no_splash -exit
MODEL_TIMER    ?= sta -no_init -exit
ANTENNA_GDS    ?= $(FINAL_GDS)
ANTENNA_TOP    ?= cse_top
ANTENNA_REPORT ?=
ANTENNA_TIMEOUT ?= 7200
HOLD_LAYOUT    ?= $(FINAL_DIR)/cse_top.odb
HOLD_SPEF      ?= $(FINAL_DIR)/cse_top.spef

# Open OpenROAD reads neither the router's database nor its SPEF, whose
# instance names hold the SPEF's divider, so the router times them.
HOLD_TIMER     ?= $(PNR_RUN)

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS  := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: own-checks scan-check xcheck xcheck-rtl xcheck-netlist clock-check model-check antenna-check diode-check reset-report hold-report

# Every check runs, and any failure fails the whole
own-checks:
	@failed=""; \
	for check in scan-check xcheck-rtl xcheck-netlist clock-check model-check antenna-check; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAILED:$$failed"; exit 1; fi; \
	echo "own checks PASSED"

# Scan shift through all eight chains
scan-check:
	@test -f $(SCAN_NETLIST) || { echo "scan-check: no netlist at $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan
	@python3 scripts/scan_lengths.py $(SCAN_CHAINS) > $(CHECK_DIR)/scan/lengths.txt
	@printf '%s\n' tests/scan/cse_scan_tb.sv $(SCAN_NETLIST) $(KIT_MODELS) > $(CHECK_DIR)/scan/files.f
	@timeout $(CHECK_TIMEOUT) $(call SIM_RUN,cse_scan_tb,$(CHECK_DIR)/scan/files.f,$(SIM_GATES) $$(cat $(CHECK_DIR)/scan/lengths.txt),$(CHECK_DIR)/scan/shift.log); \
	status=$$?; \
	grep -E '^(chain|SCAN PASS)|ERROR|FATAL|rror:' $(CHECK_DIR)/scan/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(CHECK_DIR)/scan/shift.log; then \
	    echo "scan-check FAILED (exit $$status, $(CHECK_DIR)/scan/shift.log)"; exit 1; \
	fi

# Four-state run on the RTL and on the synthesized netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(CHECK_DIR)/xcheck
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) > $(CHECK_DIR)/xcheck/rtl.f
	@printf '%s\n' tests/xcheck/cse_xcheck_tb.sv $(KIT_MODELS) >> $(CHECK_DIR)/xcheck/rtl.f
	@$(call xcheck_run,rtl,)

xcheck-netlist:
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/xcheck
	@printf '%s\n' tests/xcheck/cse_xcheck_tb.sv $(XCHECK_NETLIST) $(KIT_MODELS) > $(CHECK_DIR)/xcheck/netlist.f
	@$(call xcheck_run,netlist,$(SIM_GATES) $$(grep -Eq '^ *input +\[7:0\] +scan_in *;' $(XCHECK_NETLIST) && echo -DSCAN_PORTS))

#   $(1) rtl or netlist, $(2) more options
define xcheck_run
timeout $(CHECK_TIMEOUT) $(call SIM_RUN,cse_xcheck_tb,$(CHECK_DIR)/xcheck/$(1).f,$(2),$(CHECK_DIR)/xcheck/$(1).log); \
status=$$?; \
grep -E ' ns: re_ready|XCHECK PASS|ERROR|FATAL|rror:' $(CHECK_DIR)/xcheck/$(1).log; \
if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck/$(1).log; then \
    echo "xcheck on the $(1) FAILED (exit $$status, $(CHECK_DIR)/xcheck/$(1).log)"; exit 1; \
fi
endef

# Clock insertion, skew and SRAM clock advance at both corners
clock-check:
	@test -f $(CLOCK_DEF) || { echo "clock-check: no layout with a clock tree at $(CLOCK_DEF)"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || test -f $(CLOCK_SPEF) || { echo "clock-check: no parasitics at $(CLOCK_SPEF)"; exit 1; }
	@test -z "$(CLOCK_ODB)" || test -f $(CLOCK_ODB) || { echo "clock-check: no database at $(CLOCK_ODB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/clock
	@failed=0; \
	for corner in slow fast; do \
	    CLOCK_DEF=$(CLOCK_DEF) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	        timeout $(CHECK_TIMEOUT) $(if $(CLOCK_ODB),$(PNR_RUN),$(TIMER)) scripts/clock_figures.tcl > $(CHECK_DIR)/clock/$$corner.log 2>&1 || failed=1; \
	    grep -E '^(corner|core_clk|rf_clk|u_|utilization|PASS|FAIL|Error)|^ +earliest' $(CHECK_DIR)/clock/$$corner.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock-check FAILED ($(CHECK_DIR)/clock)"; exit 1; fi

# Each corner's timing model against the routed block at that corner. The
# block is timed in the router, which reads its own parasitics, and the model
# alone in OpenSTA, as the chip will time it.
MODEL_INPUTS = $(VIEW_FROM)/cse_top.def $(VIEW_SDC) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cse_top_$(corner).lib $(VIEW_DIR)/cse_top_$(corner).spef)

model-check:
	@for file in $(MODEL_INPUTS); do \
	    test -f $$file || { echo "model-check: no $$file"; echo "model-check FAILED"; exit 1; }; \
	done
	@mkdir -p $(CHECK_DIR)/model
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	    out=$(CHECK_DIR)/model/$$corner; \
	    MODEL_CORNER=$$corner MODEL_DEF=$(VIEW_FROM)/cse_top.def MODEL_SPEF=$(VIEW_DIR)/cse_top_$$corner.spef \
	    MODEL_SDC=$(VIEW_SDC) FIGURES_OUT=$$out.block.txt \
	        timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/model_figures.tcl > $$out.block.log 2>&1 \
	        || { echo "model-check $$corner: the block was not timed ($$out.block.log)"; failed=1; continue; }; \
	    python3 scripts/model_check.py wrapper --model $(VIEW_DIR)/cse_top_$$corner.lib --out $$out.model_top.v \
	        > $$out.model.log 2>&1 || { cat $$out.model.log; failed=1; continue; }; \
	    MODEL_LIB=$(VIEW_DIR)/cse_top_$$corner.lib MODEL_WRAPPER=$$out.model_top.v MODEL_SDC=$(VIEW_SDC) \
	    FIGURES_OUT=$$out.model.txt timeout $(CHECK_TIMEOUT) $(MODEL_TIMER) scripts/model_figures.tcl >> $$out.model.log 2>&1 \
	        || { echo "model-check $$corner: the model was not timed ($$out.model.log)"; failed=1; continue; }; \
	    python3 scripts/model_check.py compare --corner $$corner --block $$out.block.txt --model $$out.model.txt \
	        > $$out.txt || failed=1; \
	    grep -v '^'$$corner': ' $$out.txt; grep -m5 '^'$$corner': ' $$out.txt; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model-check FAILED ($(CHECK_DIR)/model)"; exit 1; fi

# Antenna ratios with a diode counted only from the layer that joins it.
# The kit's deck credits a diode that only a higher metal reaches, so a
# stricter copy is made on each run, and a deck that took no edit stops it.
# The deck resolves a relative report path from the GDS folder and exits
# with 0 when it cannot write the report, so paths are absolute and the
# log is searched.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-check:
	@mkdir -p $(CHECK_DIR)/antenna
	@rm -f $(CHECK_DIR)/antenna/antenna.txt
	@report=$(if $(ANTENNA_REPORT),$(ANTENNA_REPORT),$(abspath $(CHECK_DIR))/antenna/antenna.lyrdb); \
	if [ -z "$(ANTENNA_REPORT)" ]; then \
	    test -f $(ANTENNA_GDS) || { echo "antenna-check FAILED: no GDS at $(ANTENNA_GDS)"; exit 1; }; \
	    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	        -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	        $(ANTENNA_DECKS)/antenna.drc > $(CHECK_DIR)/antenna/strict.drc; \
	    for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$(ANTENNA_DECKS)'"; do \
	        grep -qF "$$edit" $(CHECK_DIR)/antenna/strict.drc || { echo "antenna-check FAILED: the kit's deck took no edit to $$edit"; exit 1; }; \
	    done; \
	    rm -f $$report; \
	    echo "antenna-check: strict deck on $(ANTENNA_GDS), top cell $(ANTENNA_TOP)"; \
	    timeout $(ANTENNA_TIMEOUT) klayout -b -r $(CHECK_DIR)/antenna/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	        -rd topcell=$(ANTENNA_TOP) -rd report=$$report -rd threads=4 > $(CHECK_DIR)/antenna/antenna.log 2>&1 \
	        || { echo "antenna-check FAILED: the deck stopped with exit $$? ($(CHECK_DIR)/antenna/antenna.log)"; exit 1; }; \
	    ! grep -m 1 '^ERROR' $(CHECK_DIR)/antenna/antenna.log || { echo "antenna-check FAILED ($(CHECK_DIR)/antenna/antenna.log)"; exit 1; }; \
	fi; \
	python3 scripts/antenna_table.py --deck $(ANTENNA_DECKS)/antenna.drc --report $$report --table $(CHECK_DIR)/antenna/antenna.txt \
	    || { echo "antenna-check FAILED ($(CHECK_DIR)/antenna/antenna.txt)"; exit 1; }

# A diode on each input port's own net
DIODE_DEF ?= $(FINAL_DEF)

diode-check:
	@python3 scripts/check_port_diodes.py $(DIODE_DEF) || { echo "diode-check FAILED ($(DIODE_DEF))"; exit 1; }

# Depth, insertion delay and recovery and removal slack of the synchronized
# resets at slow and fast. Both corners read the routed folder's nominal
# parasitics, as clock-check does.
RESET_ODB    ?= $(FINAL_DIR)/cse_top.odb
RESET_SPEF   ?= $(FINAL_DIR)/cse_top.spef
RESET_PERIOD ?= 8.138

reset-report:
	@for file in $(RESET_ODB) $(RESET_SPEF); do \
	    test -f $$file || { echo "reset-report FAILED: no $$file"; exit 1; }; \
	done
	@mkdir -p $(CHECK_DIR)/reset
	@rm -f $(CHECK_DIR)/reset/figures.txt
	@failed=""; \
	for corner in slow fast; do \
	    RESET_CORNER=$$corner RESET_ODB=$(RESET_ODB) RESET_SPEF=$(RESET_SPEF) RESET_PERIOD=$(RESET_PERIOD) \
	        timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/reset_figures.tcl > $(CHECK_DIR)/reset/$$corner.log 2>&1 \
	        && grep -q "^$$corner " $(CHECK_DIR)/reset/$$corner.log || failed="$$failed $$corner"; \
	    grep -E '^Error|\[ERROR' $(CHECK_DIR)/reset/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-report FAILED:$$failed ($(CHECK_DIR)/reset)"; exit 1; fi; \
	{ grep -E '^(# |corner )' $(CHECK_DIR)/reset/slow.log; \
	  grep -hE '^(slow|fast) ' $(CHECK_DIR)/reset/slow.log $(CHECK_DIR)/reset/fast.log; } > $(CHECK_DIR)/reset/figures.txt; \
	cat $(CHECK_DIR)/reset/figures.txt

# Ten worst hold endpoints of each mode at the fast corner, one session a mode
hold-report:
	@for file in $(HOLD_LAYOUT) $(HOLD_SPEF); do \
	    test -f $$file || { echo "hold-report FAILED: no $$file"; exit 1; }; \
	done
	@mkdir -p $(CHECK_DIR)/hold
	@rm -f $(CHECK_DIR)/hold/*.txt
	@failed=""; \
	for mode in func shift capture; do \
	    HOLD_MODE=$$mode HOLD_SDC=constraints/cse_$$mode.sdc HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_SPEF=$(HOLD_SPEF) \
	        HOLD_TABLE=$(CHECK_DIR)/hold/$$mode.txt timeout $(CHECK_TIMEOUT) $(HOLD_TIMER) scripts/hold_endpoints.tcl \
	        > $(CHECK_DIR)/hold/$$mode.log 2>&1; \
	    status=$$?; \
	    grep -E '^(mode|Error)|\[ERROR' $(CHECK_DIR)/hold/$$mode.log; \
	    if [ $$status -ne 0 ] || [ ! -s $(CHECK_DIR)/hold/$$mode.txt ]; then failed="$$failed $$mode"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-report FAILED:$$failed ($(CHECK_DIR)/hold)"; exit 1; fi; \
	cat $(CHECK_DIR)/hold/func.txt $(CHECK_DIR)/hold/shift.txt $(CHECK_DIR)/hold/capture.txt > $(CHECK_DIR)/hold/hold_fast.txt; \
	cat $(CHECK_DIR)/hold/hold_fast.txt

# Share of flops behind a clock gate and power by unit, of a netlist and, if
# given, sign-off's power table of the same layout (GATING_POWER) and an
# earlier netlist with its table (GATING_BASELINE="NETLIST TABLE")
GATING_NETLIST  ?= $(FINAL_DIR)/cse_top.v
GATING_POWER    ?=
GATING_BASELINE ?=
GATING_LIBS     := --lib $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   --macro-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

# Spread of the flops behind each clock gate with more than
# SPREAD_MIN_FLOPS flops in a layout: their bounding box, the gate's
# distance from their centre, and the share of the core that the box covers
SPREAD_ODB       ?= $(FINAL_DIR)/cse_top.odb
SPREAD_MIN_FLOPS ?= 32

.PHONY: gate-spread
gate-spread:
	@test -f $(SPREAD_ODB) || { echo "gate-spread: no layout at $(SPREAD_ODB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/gating
	SPREAD_ODB=$(SPREAD_ODB) SPREAD_MIN_FLOPS=$(SPREAD_MIN_FLOPS) $(PNR_RUN) scripts/clock_gate_spread.tcl \
	    > $(CHECK_DIR)/gating/spread.log 2>&1 || { tail -n 3 $(CHECK_DIR)/gating/spread.log; exit 1; }
	@sed -n '/^gate /,/^core /p' $(CHECK_DIR)/gating/spread.log | tee $(CHECK_DIR)/gating/spread.txt

.PHONY: gating-report gating-report-refuses

gating-report:
	@mkdir -p $(CHECK_DIR)/gating
	python3 scripts/clock_gating_report.py --netlist $(GATING_NETLIST) $(GATING_LIBS) \
	    $(if $(GATING_POWER),--power $(GATING_POWER)) $(if $(GATING_BASELINE),--baseline $(GATING_BASELINE)) \
	    | tee $(CHECK_DIR)/gating/report.txt

# The report must fail on a netlist that it cannot read: here the
# synthesized netlist cut off inside its first module
gating-report-refuses:
	@test -f $(NETLIST) || { echo "gating-report-refuses: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/gating
	@head -c 200000 $(NETLIST) > $(CHECK_DIR)/gating/cut.v
	@if python3 scripts/clock_gating_report.py --netlist $(CHECK_DIR)/gating/cut.v $(GATING_LIBS) \
	    > $(CHECK_DIR)/gating/cut.log 2>&1; then \
	    echo "gating-report-refuses FAILED: a cut netlist was read"; exit 1; \
	fi; \
	cat $(CHECK_DIR)/gating/cut.log; echo "gating-report-refuses PASSED"
