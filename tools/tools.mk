# Tool commands for every make file of the project

SIM   := poppy sim
SYNTH := gatesyn
PNR   := laypnr
EQUIV := eqcheck

# Four-state simulation, compiled and run at once; exits 1 on $error or a failed assertion
SIM_FLAGS := -DFUNCTIONAL --timescale 1ns/1ps

# Synthesis and layout runs
SYNTH_RUN := $(SYNTH) tools/synth.tcl
PNR_RUN   := $(PNR) -no_init -no_splash -exit

# Equivalence of a layout netlist with the RTL, in the real folder behind
# build/, since the checker refuses a path through a link. The reference
# holds x where the RTL reads past the end of a table (the findings name
# them), so an x of the golden may take any value.
#   $(1) work folder, $(2) netlist, $(3) source list, $(4) CORR_LANES,
#   $(5) synthesis stages, $(6) Liberty files
define EQUIV_RUN
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	cp -r $(5) $(1)/stages
	cp $(2) $(1)/candidate/cse_top.v
	$(SYNTH) ref --top cse_top $(foreach lib,$(6),--lib $(lib)) -G CORR_LANES=$(4) \
	    --findings $(1)/golden/findings.txt -o $(1)/golden/cse_top.v $$(cat $(3)) > $(1)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['golden/cse_top.v', 'golden/cse_top.v.boxes']"; \
	  echo "  - ['candidate/cse_top.v', 'golden/cse_top.v.boxes']"; \
	  echo "verilog_design1_top: 'cse_top'"; \
	  echo "verilog_design2_top: 'cse_top'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(6),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, rf_clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1
endef
comma := ,

# Equivalence of two layout netlists of the block, register by register,
# both with the scan ports already taken off. Flops and the clock tree are
# frozen in an ECO, so registers must pair one to one.
#   $(1) work folder, $(2) golden netlist, $(3) candidate netlist, $(4) Liberty files
define EQUIV_NETLIST_RUN
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	cp $(2) $(1)/golden/cse_top.v
	cp $(3) $(1)/candidate/cse_top.v
	{ echo "input_paths: ['golden/cse_top.v', 'candidate/cse_top.v']"; \
	  echo "verilog_design1_top: 'cse_top'"; \
	  echo "verilog_design2_top: 'cse_top'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: [core_clk, rf_clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1
endef
