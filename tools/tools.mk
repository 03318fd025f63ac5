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

comma := ,

# Equivalence of one synthesized unit, or of the top with its units as
# black boxes, with its RTL, guided by the stages of its own synthesis. A
# clock gate that synthesis put in front of flops stands for their enable
# (clock_gates: as_enables), which the hints of a gated build ask for.
#   $(1) work folder, $(2) netlist, $(3) source list, $(4) top module,
#   $(5) more options of the reference, $(6) hints folder, $(7) clocks,
#   $(8) held inputs or nothing, $(9) Liberty files
define EQUIV_UNIT_RUN
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	cp -r $(6) $(1)/hints
	cp $(2) $(1)/candidate/$(4).v
	$(SYNTH) ref --top $(4) $(foreach lib,$(9),--lib $(lib)) $(5) \
	    --findings $(1)/golden/findings.txt -o $(1)/golden/$(4).v $$(cat $(3)) > $(1)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['golden/$(4).v', 'golden/$(4).v.boxes']"; \
	  echo "  - ['candidate/$(4).v', 'golden/$(4).v.boxes']"; \
	  echo "verilog_design1_top: '$(4)'"; \
	  echo "verilog_design2_top: '$(4)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(9),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(7)]"; \
	  echo "control_rule: off"; \
	  $(if $(8),echo "constants: {$(8)}";) \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['hints']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1
endef

# Equivalence of two netlists of the block, both with the scan ports
# already taken off. Flops and the clock tree are frozen in an ECO, so by
# default registers must pair one to one. Against the synthesized netlist
# the placed one holds the scan lockup latch, and keeps unit outputs that
# the top leaves unread, so there registers are free (mode: replace).
#   $(1) work folder, $(2) golden netlist, $(3) candidate netlist, $(4) Liberty files,
#   $(5) the claim, registers: paired if empty
define EQUIV_NETLIST_RUN
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	cp $(2) $(1)/golden/cse_top.v
	cp $(3) $(1)/candidate/cse_top.v
	{ echo "input_paths: ['golden/cse_top.v', 'candidate/cse_top.v']"; \
	  echo "verilog_design1_top: 'cse_top'"; \
	  echo "verilog_design2_top: 'cse_top'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "$(or $(5),registers: paired)"; \
	  echo "clock: [core_clk, rf_clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1
endef
