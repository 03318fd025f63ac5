# Equivalence against an earlier release with the SRAM data pins under the write strobe

# One synthesized unit against the RTL of an earlier release, at its
# outputs after a reset, registers free. Unknown values of the earlier RTL
# may take any value. Both designs pass through the same gating of each
# macro's A_DIN by its write strobe before the check. The macro stores no
# bit of A_DIN in a cycle without a write, so a difference there is not a
# difference in function. Every other macro pin is compared as it is. The
# checker's exit code goes to $(1)/exit, and the target that calls this
# judges it.
#   $(1) work folder, $(2) netlist, $(3) source list, $(4) top module,
#   $(5) more options of the reference, $(6) held inputs, $(7) Liberty files,
#   $(8) macro cell, $(9) time budget in seconds
define EQUIV_MASKED_RUN
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/golden $(1)/candidate
	$(SYNTH) ref --top $(4) $(foreach lib,$(7),--lib $(lib)) $(5) \
	    --findings $(1)/reference/findings.txt -o $(1)/reference/$(4).v $$(cat $(3)) > $(1)/ref.log 2>&1
	cp $(1)/reference/$(4).v.boxes $(1)/golden/
	python3 scripts/mask_macro_data.py --cell $(8) $(1)/reference/$(4).v $(1)/golden/$(4).v > $(1)/mask.log
	python3 scripts/mask_macro_data.py --cell $(8) $(2) $(1)/candidate/$(4).v >> $(1)/mask.log
	{ echo "input_paths:"; \
	  echo "  - ['golden/$(4).v', 'golden/$(4).v.boxes']"; \
	  echo "  - ['candidate/$(4).v', 'golden/$(4).v.boxes']"; \
	  echo "verilog_design1_top: '$(4)'"; \
	  echo "verilog_design2_top: '$(4)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(7),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(6)}"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: 2"; \
	  echo "budget_wall_s: $(9)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && { start=$$(date +%s); $(EQUIV) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit; \
	    echo $$(( $$(date +%s) - start )) > wall_s; }
	@echo "$(4): exit $$(cat $(1)/exit) after $$(cat $(1)/wall_s) s, $$(grep -m1 -o 'Verdict: .*' $(1)/eqcheck.log | cut -c10-200)"; \
	grep -m1 -o 'Found difference for PO: [^ ]*' $(1)/eqcheck.log || true
endef
