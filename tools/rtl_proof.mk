# Equivalence of a routed netlist of the whole block with an RTL

RTL_PROOF_STAGES  := cells adders mapped
RTL_PROOF_BUDGET  := 1800
RTL_PROOF_THREADS := 4

# The flat routed netlist, scan ports already taken off, against the whole
# RTL of cse_top with registers free. The units' hints fit only their own
# ports, so the stages of the top and of every unit from that RTL's
# synthesis are joined into hints for the whole block. With test_mode free
# every register's clock passes a clock mux from two inputs, and the
# checker then found no clock at all, so test_mode is held at 0 with
# scan_en and the proof covers the functional mode only. The exit code goes
# to $(1)/exit for the calling target to judge with the report, and a run
# killed past its budget leaves 124.
#   $(1) work folder, $(2) netlist, $(3) source list, $(4) synthesis folder
#   of that RTL, $(5) correlator lanes, $(6) units,
#   $(7) Liberty files
define RTL_PROOF_RUN
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate $(1)/hints
	cp $(2) $(1)/candidate/cse_top.v
	$(SYNTH) ref --top cse_top $(foreach lib,$(7),--lib $(lib)) -G CORR_LANES=$(5) \
	    --findings $(1)/golden/findings.txt -o $(1)/golden/cse_top.v $$(cat $(3)) > $(1)/ref.log 2>&1
	for stage in $(RTL_PROOF_STAGES); do \
	    awk '/^module cse_top\(/,/^endmodule/' $(4)/cse_top/stages/$$stage.v > $(1)/top_$$stage.v && \
	    python3 scripts/join_netlists.py --top $(1)/top_$$stage.v --out $(1)/hints/$$stage.v \
	        $(foreach unit,$(6),$(4)/$(unit)/hints/$$stage.v) > /dev/null || exit 1; \
	    rm $(1)/top_$$stage.v; \
	    echo "middle $$stage $$stage.v cse_top" >> $(1)/hints/hints.lec; \
	done
	echo "guide $(RTL_PROOF_STAGES)" >> $(1)/hints/hints.lec
	{ echo "input_paths:"; \
	  echo "  - ['golden/cse_top.v', 'golden/cse_top.v.boxes']"; \
	  echo "  - ['candidate/cse_top.v', 'golden/cse_top.v.boxes']"; \
	  echo "verilog_design1_top: 'cse_top'"; \
	  echo "verilog_design2_top: 'cse_top'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(7),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, rf_clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(RTL_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(RTL_PROOF_BUDGET)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && { timeout $$(($(RTL_PROOF_BUDGET) + 300)) $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    echo $$? > exit; }
	@echo "$(2): exit $$(cat $(1)/exit), $$(grep -m1 -o 'Verdict: .*' $(1)/eqcheck.log | cut -c10-200)"
endef

# Two routed netlists of the block, scan ports already taken off, with
# registers paired by name, for a comparison that must find differences.
# The exit code goes to $(1)/exit for the calling target to judge with the
# report.
#   $(1) work folder, $(2) golden netlist, $(3) candidate netlist,
#   $(4) Liberty files
define NETLIST_PAIRED_RUN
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
	cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit; }
endef
