# Equivalence of the PSS correlator with release 1.1's

HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT  := $(abspath $(HERE)/../../..)
OUT   := $(ROOT)/build/formal-corr
TASKS := control line3 line2 line1 line0 datapath

export TMPDIR := /tmp

.PHONY: prove mutant reference clean

# Every task must end in PASS. An induction that the solver cannot decide
# ends as UNKNOWN or in a timeout, and fails here like a counterexample.
prove:
	mkdir -p $(OUT)
	cd $(HERE) && sby -f -j 4 --prefix $(OUT)/prove corr.sby $(TASKS)
	for task in $(TASKS); do \
	  echo "$$task: $$(cat $(OUT)/prove_$$task/status)"; \
	  test "$$(cut -d' ' -f1 $(OUT)/prove_$$task/status)" = PASS || exit 1; \
	done

# The faulty copy must give a counterexample from reset.
mutant:
	python3 $(HERE)/make_mutant.py $(ROOT)/rtl/cse_pss_corr.sv $(OUT)/mutant/cse_pss_corr.sv
	cd $(HERE) && sby -f -d $(OUT)/mutant_run corr.sby mutant; test $$? -eq 2
	grep "Assert failed" $(OUT)/mutant_run/logfile.txt
	test "$$(cut -d' ' -f1 $(OUT)/mutant_run/status)" = FAIL

# Rewrites reference/ from release 1.1, which needs the repository's history.
reference:
	python3 $(HERE)/gen_reference.py

clean:
	rm -rf $(OUT)
