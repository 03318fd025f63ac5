# Revision B's function: the patches of eco/ applied to copies of the RTL
# and the bench in the build folder, so that rtl/ and tb/ stay as revision A
# and the locked bench have them. Included by the Makefile.
#
# $(REVB_SRC)/src holds the patched copies, $(REVB_SRC)/design.json names
# them (paths from the project's root, the bench runs with +stepping=1),
# and $(REVB_SRC)/synth/cse_top.v is the patched RTL synthesized as
# revision A's RTL is, which sign-off's equiv check of revision B reads.

REVB_SRC      := $(BUILD)-revb
REVB_DESIGN   := $(REVB_SRC)/design.json
REVB_NETLIST  := $(REVB_SRC)/synth/cse_top.v
REVB_PATCHES  := eco/rtl_stepping.patch $(wildcard eco/tb_stepping.patch)
REVB_STEPPING := 1

.PHONY: revb-src revb-synth revb-plan

$(REVB_DESIGN): $(REVB_PATCHES) $(DESIGN) $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') eco/eco.mk
	rm -rf $(REVB_SRC)/src && mkdir -p $(REVB_SRC)/src
	cp -r rtl tb $(REVB_SRC)/src/
	for patch in $(REVB_PATCHES); do patch -s -p1 -d $(REVB_SRC)/src < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    d = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	    d["files"] = [src + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	    d["bench"]["plusargs"] = [p + " +stepping=" + sys.argv[3] for p in d["bench"]["plusargs"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' $(DESIGN) $(REVB_SRC)/src $(REVB_STEPPING) $@.part
	mv $@.part $@

revb-src: $(REVB_DESIGN)

revb-synth: $(REVB_NETLIST)

# Spare gates for the registers whose next state the RTL patch changes,
# from the routed base and the patched synthesis. CAPABILITY's stepping
# reaches only bit 4 of the registered read value.
REVB_PLAN      := $(REVB_SRC)/eco_plan.tcl
REVB_REGISTERS := u_status.reg_value[4]$$_DFFE_PP_

$(REVB_NETLIST): $(REVB_DESIGN) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(REVB_SRC) DESIGN=$(REVB_DESIGN)

revb-plan: $(REVB_PLAN)

$(REVB_PLAN): $(FINAL_DIR)/cse_top.v $(REVB_NETLIST) scripts/eco_patch_plan.py
	python3 scripts/eco_patch_plan.py --liberty $(word 1,$(SLOW_LIBS)) --routed $(FINAL_DIR)/cse_top.v \
	    --synth-top $(REVB_NETLIST) --unit $(REVB_SRC)/synth/cse_pkt_ctrl/cse_pkt_ctrl.v --module cse_pkt_ctrl \
	    --instance u_pkt_ctrl $(foreach register,$(REVB_REGISTERS),--register '$(register)') --out $@.part \
	    > $(REVB_SRC)/eco_plan.log 2>&1 || { cat $(REVB_SRC)/eco_plan.log; exit 1; }
	mv $@.part $@
	cat $(REVB_SRC)/eco_plan.log
