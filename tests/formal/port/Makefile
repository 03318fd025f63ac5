# Port proof of the engine and SRAM wrapper against release 1.1

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/formal-port
FORMATS := 0 1 2

export TMPDIR := /tmp

.PHONY: prove mutant reference

# Every format runs, and the target fails unless all of them pass.
prove:
	@mkdir -p $(BUILD)
	@failed=0; \
	for format in $(FORMATS); do \
	  sby -f -d $(BUILD)/format$$format rmw_port.sby format$$format > $(BUILD)/format$$format.log 2>&1 || failed=1; \
	  echo "FORMAT $$format: $$(cut -d' ' -f1 $(BUILD)/format$$format/status 2>/dev/null || echo ERROR)," \
	       "$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))/\1/p' $(BUILD)/format$$format.log) s"; \
	done; \
	exit $$failed

# Write data that loads only for a result, so plain writes lose their data.
# The target succeeds only when the proof fails on it.
mutant:
	@mkdir -p $(BUILD)/mutant
	sed 's/if (add_valid | write_take) begin/if (add_valid) begin/' $(ROOT)/rtl/cse_rmw.sv > $(BUILD)/mutant/cse_rmw.sv
	! cmp -s $(ROOT)/rtl/cse_rmw.sv $(BUILD)/mutant/cse_rmw.sv
	sby -f -d $(BUILD)/mutant/proof rmw_port.sby mutant > $(BUILD)/mutant/proof.log 2>&1 || true
	@grep -h 'basecase: .*Assert failed\|summary: counterexample\|summary: Elapsed clock' $(BUILD)/mutant/proof.log | sed 's/.*\] //'
	@grep -q '^FAIL' $(BUILD)/mutant/proof/status || { echo 'mutant not detected'; exit 1; }

reference:
	python3 gen_reference.py
