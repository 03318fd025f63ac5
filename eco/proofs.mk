# Routed netlists of both revisions against the whole RTL of both

include tools/rtl_proof.mk

RTL_PROOF_DIR := build/rtl-proof

# One proof: a routed netlist, an RTL by its design.json, the synthesis of
# that RTL whose stages guide the search, and the outcome that passes.
# Under "different" the checker must find the designs unequal at exactly
# the register pins PROOF_POINTS, seen at the outputs PROOF_PORTS.
PROOF_NETLIST ?= $(FINAL_DIR)/cse_top.v
PROOF_DESIGN  ?= $(DESIGN)
PROOF_SYNTH   ?= $(SYNTH_DIR)
PROOF_EXPECT  ?= equal
PROOF_NAME    ?= custom

# Revision B changes the CAPABILITY read value (address 0x10) from 2 to
# 0x12, so only bit 4 of the status register's read value differs. It
# leaves the block on the next status word.
PROOF_POINTS  ?= u_pkt_ctrl/u_status.reg_value[4]:data
PROOF_PORTS   ?= st_data[4]

REVA_NETLIST  = $(FINAL_DIR)/cse_top.v
REVB_ROUTED   = $(ECO_FINAL)/cse_top.v

RTL_PROOFS := $(addprefix rtl-proof-,a a-vs-b b b-vs-a)
.PHONY: rtl-proof $(RTL_PROOFS)

rtl-proof-a rtl-proof-a-vs-b: PROOF_NETLIST = $(REVA_NETLIST)
rtl-proof-b rtl-proof-b-vs-a: PROOF_NETLIST = $(REVB_ROUTED)
rtl-proof-a rtl-proof-b-vs-a: PROOF_DESIGN = $(DESIGN)
rtl-proof-a rtl-proof-b-vs-a: PROOF_SYNTH = $(SYNTH_DIR)
rtl-proof-b rtl-proof-a-vs-b: PROOF_DESIGN = $(REVB_DESIGN)
rtl-proof-b rtl-proof-a-vs-b: PROOF_SYNTH = $(REVB_SRC)/synth
rtl-proof-a rtl-proof-b: PROOF_EXPECT = equal
rtl-proof-a-vs-b rtl-proof-b-vs-a: PROOF_EXPECT = different
$(RTL_PROOFS): PROOF_NAME = $(@:rtl-proof-%=%)

# The inputs are read, never built here, so that a proof cannot start a
# rebuild of a routed database. make revb-src and revb-synth give revision
# B's RTL and its synthesis, make eco its routed netlist.
define rtl_proof
	@for file in $(PROOF_NETLIST) $(PROOF_DESIGN) $(PROOF_SYNTH)/cse_top/stages/mapped.v; do \
	    test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(RTL_PROOF_DIR)/inputs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(PROOF_DESIGN) > $(RTL_PROOF_DIR)/inputs/$(PROOF_NAME).txt
	python3 scripts/strip_ports.py $(PROOF_NETLIST) $(RTL_PROOF_DIR)/inputs/$(PROOF_NAME).v 'scan_in' 'scan_out'
	$(call RTL_PROOF_RUN,$(RTL_PROOF_DIR)/$(PROOF_NAME),$(RTL_PROOF_DIR)/inputs/$(PROOF_NAME).v,$(RTL_PROOF_DIR)/inputs/$(PROOF_NAME).txt,$(PROOF_SYNTH),$(CORR_LANES),$(SYNTH_UNITS),$(SLOW_LIBS))
	python3 scripts/proof_points.py $(RTL_PROOF_DIR)/$(PROOF_NAME)/report.json $(RTL_PROOF_DIR)/$(PROOF_NAME)/exit \
	    --expect $(PROOF_EXPECT) $(if $(filter different,$(PROOF_EXPECT)),$(foreach point,$(PROOF_POINTS),--point '$(point)') \
	    $(foreach port,$(PROOF_PORTS),--port '$(port)'))
endef

rtl-proof $(RTL_PROOFS):
	$(rtl_proof)

# The functional edits against the patched RTL. Over the whole block the
# checker finds no relation between the registers (rtl-proof-a and
# rtl-proof-b end undecided), and it finds none either between revision B's
# routed netlist and the patched synthesis (eco-routed-proof), which
# sign-off's equiv check proves. make eco therefore runs what the checker
# decides: each unit of the patched synthesis and its top against the
# patched RTL, revision B's routed netlist against revision A's with
# registers paired, which must differ at the stepping's register alone, and
# revision B's routed netlist against revision A's RTL, which must too.
REVB_ROUTED_PASS := $(REVB_SRC)/equiv/routed/pass
REVB_DIFF_DIR    := $(REVB_SRC)/equiv/netlist-diff

# The inputs are read, never built here, so that a proof cannot start a
# rebuild of the ECO
.PHONY: eco-function-proofs eco-routed-proof eco-netlist-diff
eco-routed-proof:
	@for file in $(REVB_ROUTED) $(REVB_NETLIST); do \
	    test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(REVB_SRC)/equiv-input
	python3 scripts/strip_ports.py $(REVB_ROUTED) $(REVB_SRC)/equiv-input/routed.v 'scan_in' 'scan_out'
	$(call EQUIV_NETLIST_RUN,$(dir $(REVB_ROUTED_PASS)),$(REVB_NETLIST),$(REVB_SRC)/equiv-input/routed.v,$(SLOW_LIBS),mode: replace)
	touch $(REVB_ROUTED_PASS)

eco-netlist-diff:
	@for file in $(REVB_ROUTED) $(REVA_NETLIST); do \
	    test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(REVB_SRC)/equiv-input
	python3 scripts/strip_ports.py $(REVA_NETLIST) $(REVB_SRC)/equiv-input/base.v 'scan_in' 'scan_out'
	python3 scripts/strip_ports.py $(REVB_ROUTED) $(REVB_SRC)/equiv-input/routed.v 'scan_in' 'scan_out'
	$(call NETLIST_PAIRED_RUN,$(REVB_DIFF_DIR),$(REVB_SRC)/equiv-input/base.v,$(REVB_SRC)/equiv-input/routed.v,$(SLOW_LIBS))
	python3 scripts/proof_points.py $(REVB_DIFF_DIR)/report.json $(REVB_DIFF_DIR)/exit --expect different \
	    $(foreach point,$(PROOF_POINTS),--point '$(point)') --port '$(subst :data,$$_DFFE_PP_:data,$(PROOF_POINTS))'

eco-function-proofs:
	@test -f $(REVB_ROUTED) || { echo "$@: no routed netlist at $(REVB_ROUTED)"; exit 1; }
	$(MAKE) --no-print-directory equiv-units BUILD=$(REVB_SRC) DESIGN=$(REVB_DESIGN)
	$(MAKE) --no-print-directory eco-netlist-diff
	$(MAKE) --no-print-directory rtl-proof-b-vs-a
