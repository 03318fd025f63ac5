# Stepping field of CAPABILITY, read by the patched bench's registers test

STEPPING_DIR     ?= build/stepping-bench
STEPPING_TIMEOUT ?= 120

.PHONY: stepping-bench stepping-netlist stepping-netlist-a stepping-netlist-b

# A run passes when its stepping is the design's and must otherwise stop
# on the stepping check itself. The bench ends a failing run with $finish,
# which exits 0, so only its last line tells the outcome. Any other exit,
# a time-out or another failure counts against the target.
#   $(1) log name, $(2) design under test, $(3) file list, $(4) more options,
#   $(5) stepping given to the bench, $(6) stepping of the design, $(7) time-out
define stepping_run
log=$(STEPPING_DIR)/$(1).log; \
start=$$(date +%s%N); \
timeout $(7) $(call SIM_RUN,cse_tb,$(3),$(4) +test=registers +stepping=$(5),$$log); \
status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 100000000 )); \
last=$$(tail -n 1 $$log); \
if [ $$status -eq 124 ]; then outcome="time-out after $(7) s"; \
elif [ $$status -ne 0 ]; then outcome="simulator exit $$status"; \
elif [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then outcome="BENCH PASS"; \
elif echo "$$last" | grep -q '^BENCH FAIL registers: CAPABILITY stepping is $(6), expected $(5) '; then outcome="BENCH FAIL on the stepping"; \
else outcome="no verdict or another failure: $$(grep -m 1 '^BENCH FAIL' $$log || echo "$$last")"; fi; \
wanted=$(if $(filter $(5),$(6)),"BENCH PASS","BENCH FAIL on the stepping"); \
if [ "$$outcome" = "$$wanted" ]; then verdict=ok; else verdict="WRONG, expected $$wanted"; failed=1; fi; \
echo "$(2) +stepping=$(5): $$outcome, $$verdict ($$((elapsed / 10)).$$((elapsed % 10)) s, $$log)"
endef

# Files of a design description, or of its bench when the second word is bench
define design_files
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d[sys.argv[2]]["files"] if len(sys.argv) > 2 else d["files"]))'
endef

# Revision A's RTL and the patched RTL, each with both steppings
stepping-bench: $(REVB_DESIGN)
	@mkdir -p $(STEPPING_DIR)
	@for file in $(KIT_MODELS); do \
	    test -f $$file || { echo "stepping-bench FAILED: no cell model $$file"; exit 1; }; \
	done
	@{ $(design_files) $(DESIGN) && $(design_files) $(REVB_DESIGN) bench && printf '%s\n' $(KIT_MODELS); } > $(STEPPING_DIR)/rtl_a.f
	@{ $(design_files) $(REVB_DESIGN) && $(design_files) $(REVB_DESIGN) bench && printf '%s\n' $(KIT_MODELS); } > $(STEPPING_DIR)/rtl_b.f
	@failed=0; \
	$(call stepping_run,rtl_a_stepping0,revision A RTL,$(STEPPING_DIR)/rtl_a.f,,0,0,$(STEPPING_TIMEOUT)); \
	$(call stepping_run,rtl_b_stepping$(REVB_STEPPING),revision B RTL,$(STEPPING_DIR)/rtl_b.f,,$(REVB_STEPPING),$(REVB_STEPPING),$(STEPPING_TIMEOUT)); \
	$(call stepping_run,rtl_a_stepping$(REVB_STEPPING),revision A RTL,$(STEPPING_DIR)/rtl_a.f,,$(REVB_STEPPING),0,$(STEPPING_TIMEOUT)); \
	$(call stepping_run,rtl_b_stepping0,revision B RTL,$(STEPPING_DIR)/rtl_b.f,,0,$(REVB_STEPPING),$(STEPPING_TIMEOUT)); \
	if [ $$failed -ne 0 ]; then echo "stepping-bench FAILED"; exit 1; fi; \
	echo "stepping-bench PASSED"

# Routed netlists, one revision per target. The bench holds scan_en at 0,
# and with SCAN_PORTS the chain inputs too.
STEPPING_A_NETLIST ?= $(FINAL_DIR)/cse_top.v
STEPPING_B_NETLIST ?= $(ECO_FINAL)/cse_top.v
STEPPING_NETLIST_TIMEOUT ?= 300

stepping-netlist: stepping-netlist-a stepping-netlist-b

stepping-netlist-a: STEPPING_NETLIST = $(STEPPING_A_NETLIST)
stepping-netlist-a: STEPPING_VALUE = 0
stepping-netlist-a: STEPPING_NAME = a
stepping-netlist-b: STEPPING_NETLIST = $(STEPPING_B_NETLIST)
stepping-netlist-b: STEPPING_VALUE = $(REVB_STEPPING)
stepping-netlist-b: STEPPING_NAME = b

stepping-netlist-a stepping-netlist-b: $(REVB_DESIGN)
	@test -f $(STEPPING_NETLIST) || { echo "$@ FAILED: no netlist at $(STEPPING_NETLIST)"; exit 1; }
	@for file in $(KIT_MODELS); do \
	    test -f $$file || { echo "$@ FAILED: no cell model $$file"; exit 1; }; \
	done
	@mkdir -p $(STEPPING_DIR)
	@{ echo $(STEPPING_NETLIST) && $(design_files) $(REVB_DESIGN) bench && printf '%s\n' $(KIT_MODELS); } > $(STEPPING_DIR)/netlist_$(STEPPING_NAME).f
	@failed=0; \
	options="$(SIM_GATES) $$(grep -Eq '^ *input +\[7:0\] +scan_in *;' $(STEPPING_NETLIST) && echo -DSCAN_PORTS)"; \
	$(call stepping_run,netlist_$(STEPPING_NAME)_stepping$(STEPPING_VALUE),$(STEPPING_NETLIST),$(STEPPING_DIR)/netlist_$(STEPPING_NAME).f,$$options,$(STEPPING_VALUE),$(STEPPING_VALUE),$(STEPPING_NETLIST_TIMEOUT)); \
	$(call stepping_run,netlist_$(STEPPING_NAME)_stepping$(if $(filter 0,$(STEPPING_VALUE)),1,0),$(STEPPING_NETLIST),$(STEPPING_DIR)/netlist_$(STEPPING_NAME).f,$$options,$(if $(filter 0,$(STEPPING_VALUE)),1,0),$(STEPPING_VALUE),$(STEPPING_NETLIST_TIMEOUT)); \
	if [ $$failed -ne 0 ]; then echo "$@ FAILED"; exit 1; fi; \
	echo "$@ PASSED"
