# Figurine-CSE block build

include tools/tools.mk

BUILD      ?= build/cse
DESIGN     ?= design.json
# The implementation whose layout settings the flow reads (flow/impl):
# cse for revision A, whose metal-only stepping is revision B, and
# cse_compact for the compact derivative. Sign-off reads the configuration
# of the same name.
FLOW_IMPL  ?= cse
export FLOW_IMPL
SIGNOFF_CONFIG := signoff/$(FLOW_IMPL).toml
# Two correlator lanes come nearest the planned 32,000 cells.
# The RTL's default must match, since sign-off elaborates the RTL with it.
CORR_LANES ?= 2
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM       := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow
PLACE_DIR  := $(BUILD)/place
STAMPS     := $(BUILD)/stamps

SOURCES    := $(SYNTH_DIR)/sources.txt
NETLIST    := $(SYNTH_DIR)/cse_top.v
FLOORPLAN  := $(FLOW_DIR)/1_floorplan.odb
SCAN       := $(FLOW_DIR)/2_scan.odb
PDN        := $(FLOW_DIR)/3_pdn.odb
GPLACE     := $(FLOW_DIR)/4_gplace.odb
STITCH     := $(FLOW_DIR)/5_stitch.odb
PLACED     := $(FLOW_DIR)/6_place.odb
PLACED_DEF := $(PLACE_DIR)/cse_top.def
PLACED_V   := $(PLACE_DIR)/cse_top.v
CHAINS     := $(PLACE_DIR)/scan_chains.txt
TIMING     := $(PLACE_DIR)/timing_8.421.rpt $(PLACE_DIR)/timing_8.138.rpt $(PLACE_DIR)/route_estimate.log

CTS        := $(FLOW_DIR)/7_cts.odb
REPAIRED   := $(FLOW_DIR)/8_repair.odb
ROUTED     := $(FLOW_DIR)/9_route.odb
CTS_DIR    := $(BUILD)/cts
ROUTE_DIR  := $(BUILD)/route
FINAL_DIR  := $(BUILD)/final
CTS_DEF    := $(CTS_DIR)/cse_top.def
FINAL_DEF  := $(FINAL_DIR)/cse_top.def
FINAL_GDS  := $(FINAL_DIR)/cse_top.gds
STAGE_TIMING := $(CTS_DIR)/timing.rpt $(CTS_DIR)/repair_timing.rpt \
                $(ROUTE_DIR)/timing_8.421.rpt $(ROUTE_DIR)/timing_8.138.rpt
MODE_SDC   := constraints/cse_func.sdc constraints/cse_shift.sdc constraints/cse_capture.sdc

.PHONY: all synth floorplan outline place timing equiv equiv-units early check-floorplan check-floorplan-as-built picture ci-flow clean-flow FORCE
.PHONY: equiv-base release-checksums release-compare setup-paths eco-guard clock-check-eco cts route final gds views views-commit views-eco views-eco-commit stage-timing layout-picture signoff eco eco-equiv

all: place timing

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
timing: $(TIMING)

# Content stamps. A stamp is rewritten only when the content of its inputs
# changes, so a stage reruns on a real change and never on a new date alone.
# Of flow/config.tcl only the settings that the stage's scripts read count.
define stamp
	@mkdir -p $(@D)
	@sum=$$( { cat $(filter-out FORCE flow/config.tcl,$^); \
	    python3 scripts/stage_settings.py flow/config.tcl $(filter %.tcl,$(filter-out flow/config.tcl,$^)); \
	    echo "$(1)"; } | sha256sum); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

# Sources, as design.json lists them
$(SOURCES): FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Synthesis
$(STAMPS)/synth: $(SOURCES) tools/synth.tcl constraints/cse_func.sdc scripts/join_netlists.py FORCE
	@mkdir -p $(@D)
	@sum=$$( { cat $(SOURCES) $$(cat $(SOURCES)) tools/synth.tcl constraints/cse_func.sdc scripts/join_netlists.py; \
	    echo "$(CORR_LANES) $(SYNTH_UNITS) $(SYNTH_GATE_BITS) $(SYNTH_POWER)"; } | sha256sum); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

# Each unit is built on its own, then the top with the units as black
# boxes, and the netlists are joined. A clock gate goes in front of a group
# of at least SYNTH_GATE_BITS flops that share an enable. SYNTH_POWER is
# the weight on power: one percent of power is worth so many percent of
# area.
SYNTH_UNITS     := cse_sample_cdc cse_front_end cse_pss_corr cse_pss_accum cse_sss cse_pbch cse_pkt_ctrl
SYNTH_GATE_BITS := 3
SYNTH_POWER     := 5

$(NETLIST): $(STAMPS)/synth
	rm -rf $(addprefix $(SYNTH_DIR)/,cse_top $(SYNTH_UNITS))
	for unit in $(SYNTH_UNITS) cse_top; do \
	    mkdir -p $(SYNTH_DIR)/$$unit; \
	    SYNTH_DIR=$(SYNTH_DIR)/$$unit SYNTH_UNIT=$$unit SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_FILES=$(SOURCES) \
	        SYNTH_THREADS=4 CORR_LANES=$(CORR_LANES) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_POWER=$(SYNTH_POWER) \
	        $(SYNTH_RUN) > $(SYNTH_DIR)/$$unit/synth.log 2>&1 || { echo "synthesis of $$unit failed"; exit 1; }; \
	done
	python3 scripts/join_netlists.py --top $(SYNTH_DIR)/cse_top/cse_top.v --out $@ --top-out $(SYNTH_DIR)/cse_top/boxes.v \
	    $(foreach unit,$(SYNTH_UNITS),$(SYNTH_DIR)/$(unit)/$(unit).v)

# Layout stages, one database each
$(STAMPS)/floorplan: $(NETLIST) flow/floorplan.tcl flow/config.tcl FORCE
	$(call stamp)
$(FLOORPLAN): $(STAMPS)/floorplan
	@mkdir -p $(@D)
	NETLIST=$(NETLIST) STAGE_OUT=$@ $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1

$(STAMPS)/scan: $(FLOORPLAN) flow/scan_insert.tcl flow/load.tcl flow/config.tcl FORCE
	$(call stamp)
$(SCAN): $(STAMPS)/scan
	STAGE_IN=$(FLOORPLAN) STAGE_OUT=$@ $(PNR_RUN) flow/scan_insert.tcl > $(FLOW_DIR)/2_scan.log 2>&1

$(STAMPS)/pdn: $(SCAN) flow/pdn.tcl flow/load.tcl flow/config.tcl FORCE
	$(call stamp)
$(PDN): $(STAMPS)/pdn
	STAGE_IN=$(SCAN) STAGE_OUT=$@ $(PNR_RUN) flow/pdn.tcl > $(FLOW_DIR)/3_pdn.log 2>&1

$(STAMPS)/gplace: $(PDN) flow/global_place.tcl flow/load.tcl flow/config.tcl constraints/cse_func.sdc FORCE
	$(call stamp)
$(GPLACE): $(STAMPS)/gplace
	STAGE_IN=$(PDN) STAGE_OUT=$@ $(PNR_RUN) flow/global_place.tcl > $(FLOW_DIR)/4_gplace.log 2>&1

$(STAMPS)/stitch: $(GPLACE) flow/scan_stitch.tcl flow/load.tcl flow/config.tcl FORCE
	$(call stamp)
$(STITCH): $(STAMPS)/stitch
	@mkdir -p $(PLACE_DIR)
	STAGE_IN=$(GPLACE) STAGE_OUT=$@ SCAN_REPORT=$(CHAINS) $(PNR_RUN) flow/scan_stitch.tcl > $(FLOW_DIR)/5_stitch.log 2>&1

$(STAMPS)/place: $(STITCH) flow/place.tcl flow/spares.tcl flow/spares_bands.tcl flow/reset_tree.tcl flow/load.tcl flow/config.tcl constraints/cse_func.sdc FORCE
	$(call stamp)
$(PLACED): $(STAMPS)/place
	STAGE_IN=$(STITCH) STAGE_OUT=$@ DEF_OUT=$(PLACED_DEF) NETLIST_OUT=$(PLACED_V) \
	    $(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/6_place.log 2>&1
$(PLACED_DEF) $(PLACED_V): $(PLACED)
$(CHAINS): $(STITCH)

# The floorplan alone on the synthesized netlist, into a scratch database.
# It stops when the netlist no longer fits the fixed outline.
outline:
	@test -f $(NETLIST) || { echo "outline: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(BUILD)/outline
	@NETLIST=$(NETLIST) STAGE_OUT=$(BUILD)/outline/1_floorplan.odb $(PNR_RUN) flow/floorplan.tcl \
	    > $(BUILD)/outline/floorplan.log 2>&1; status=$$?; \
	grep -E 'floorplan:|utilization|rror' $(BUILD)/outline/floorplan.log; \
	if [ $$status -ne 0 ]; then echo "outline FAILED ($(BUILD)/outline/floorplan.log)"; fi; \
	exit $$status

# Placed timing at the slow corner, ideal clocks, at both periods
$(PLACE_DIR)/timing_%.rpt: $(PLACED) flow/report_timing.tcl constraints/cse_func.sdc
	STAGE_IN=$(PLACED) CORE_PERIOD=$* $(PNR_RUN) flow/report_timing.tcl > $@ 2>&1

$(PLACE_DIR)/route_estimate.log: $(PLACED) flow/route_estimate.tcl flow/config.tcl
	STAGE_IN=$(PLACED) CONGESTION_OUT=$(PLACE_DIR)/congestion.rpt $(PNR_RUN) flow/route_estimate.tcl > $@ 2>&1

# Clock tree, repair on the tree, routing
$(STAMPS)/cts: $(PLACED) flow/cts.tcl flow/load_modes.tcl flow/config.tcl $(MODE_SDC) FORCE
	$(call stamp)
$(CTS): $(STAMPS)/cts
	@mkdir -p $(CTS_DIR)
	STAGE_IN=$(PLACED) STAGE_OUT=$@ $(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/7_cts.log 2>&1

$(STAMPS)/repair: $(CTS) flow/repair.tcl flow/load_modes.tcl flow/config.tcl $(MODE_SDC) FORCE
	$(call stamp)
$(REPAIRED): $(STAMPS)/repair
	STAGE_IN=$(CTS) STAGE_OUT=$@ DEF_OUT=$(CTS_DEF) $(PNR_RUN) flow/repair.tcl > $(FLOW_DIR)/8_repair.log 2>&1
$(CTS_DEF): $(REPAIRED)

$(STAMPS)/route: $(REPAIRED) flow/route.tcl flow/load_modes.tcl flow/config.tcl $(MODE_SDC) FORCE
	$(call stamp)
$(ROUTED): $(STAMPS)/route
	@mkdir -p $(ROUTE_DIR)
	STAGE_IN=$(REPAIRED) STAGE_OUT=$@ CONGESTION_OUT=$(ROUTE_DIR)/congestion.rpt \
	    DRC_OUT=$(ROUTE_DIR)/drc.rpt ANTENNA_OUT=$(ROUTE_DIR)/antenna.rpt \
	    $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/9_route.log 2>&1

cts: $(CTS)
route: $(ROUTED)

# Global route alone on the repaired tree, to judge a floorplan before the
# detailed route. Not a stage: it always runs, into a database of its own.
GROUTED := $(FLOW_DIR)/9_global_route.odb
.PHONY: global-route
global-route: $(REPAIRED)
	@mkdir -p $(ROUTE_DIR)
	STAGE_IN=$(REPAIRED) STAGE_OUT=$(GROUTED) CONGESTION_OUT=$(ROUTE_DIR)/global_congestion.rpt GLOBAL_ROUTE_ONLY=1 \
	    DRC_OUT=/dev/null ANTENNA_OUT=/dev/null $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/9_global_route.log 2>&1
	grep -E 'GRT-9010|global route|^worst|^tns' $(FLOW_DIR)/9_global_route.log

# Timing after the tree, in every mode at both corners
$(CTS_DIR)/timing.rpt: $(CTS) flow/report_stage.tcl flow/load_modes.tcl $(MODE_SDC)
	STAGE_IN=$(CTS) CORE_PERIOD=8.421 PARASITICS=placement $(PNR_RUN) flow/report_stage.tcl > $@ 2>&1
$(CTS_DIR)/repair_timing.rpt: $(REPAIRED) flow/report_stage.tcl flow/load_modes.tcl $(MODE_SDC)
	STAGE_IN=$(REPAIRED) CORE_PERIOD=8.421 PARASITICS=placement $(PNR_RUN) flow/report_stage.tcl > $@ 2>&1
$(ROUTE_DIR)/timing_%.rpt: $(ROUTED) flow/report_stage.tcl flow/load_modes.tcl $(MODE_SDC)
	STAGE_IN=$(ROUTED) CORE_PERIOD=$* PARASITICS=extracted $(PNR_RUN) flow/report_stage.tcl > $@ 2>&1
stage-timing: $(STAGE_TIMING)

# Final views and the GDS, with the kit's cell and SRAM layouts
$(FINAL_DEF): $(ROUTED) flow/final.tcl
	@mkdir -p $(FINAL_DIR)
	STAGE_IN=$(ROUTED) FINAL_ODB=$(FINAL_DIR)/cse_top.odb FINAL_DEF=$@ FINAL_NETLIST=$(FINAL_DIR)/cse_top.v \
	    FINAL_SPEF=$(FINAL_DIR)/cse_top.spef $(PNR_RUN) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -b -r flow/gds.py -rd def_in=$(FINAL_DEF) -rd gds_out=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef" \
	    -rd cells="$(PLATFORM)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds" \
	    > $(FINAL_DIR)/gds.log 2>&1
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

# Hand-off views of a routed block, from the database, DEF and parasitics in
# VIEW_FROM: a timing model and parasitics for each corner, the abstract with
# its pins' antenna figures, the netlist with and without supplies, and the
# constraints as timed
VIEW_FROM      ?= $(FINAL_DIR)
VIEW_DIR       ?= $(BUILD)/views
VIEW_COMMITTED ?= views/base
ECO_BUILD      ?= build/cse-eco
VIEW_CORNERS   := slow typ fast
VIEW_MODELS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cse_top_$(corner).lib)
VIEW_SPEFS     := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/cse_top_$(corner).spef)
VIEW_SDC       := $(VIEW_DIR)/cse_func_no_drivers.sdc
VIEW_PERIOD    ?= 8.421
VIEW_SDCS      ?= constraints/cse_func.sdc
VIEW_HANDOFF   := cse_top.lef $(notdir $(VIEW_MODELS)) cse_top.sdc
# The writer's own first line gives way to the rule that made the file
VIEW_ORIGIN    := generated by make views from the routed database

# The DEF is named beside the files that the same step writes, because make
# does not look at the date of a file that has no recipe of its own.
$(FINAL_DIR)/cse_top.odb $(FINAL_DIR)/cse_top.spef: $(FINAL_DEF)

# The kit's reference extraction rules are nominal only. The slow and fast
# corners scale every capacitance by the spread of the kit's max and min rule
# sets about its nominal set, unless the routed folder holds that corner's own
# extraction (cse_top_slow.spef, for example).
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1
SPEF_SCALE_fast := 0.88
corner_spef = $(or $(wildcard $(VIEW_FROM)/cse_top_$(1).spef),$(VIEW_FROM)/cse_top.spef)

.SECONDEXPANSION:
$(VIEW_DIR)/cse_top_%.spef: $$(call corner_spef,$$*) $(VIEW_FROM)/cse_top.def
	@mkdir -p $(@D)
	@if [ "$<" = "$(VIEW_FROM)/cse_top.spef" ]; then \
	    sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.part; \
	    grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.part || { echo "$<: no *C_UNIT 1 PF to scale"; exit 1; }; \
	else \
	    cp $< $@.part; \
	fi
	@mv $@.part $@

# The models are written without port drivers, because a model writer can
# count the driving cell into every arc.
$(VIEW_SDC): $(VIEW_SDCS)
	@mkdir -p $(@D)
	@{ echo "set cse_core_period $(VIEW_PERIOD)"; cat $(VIEW_SDCS); } \
	    | awk '/^[ \t]*set_driving_cell/ { if (/\\$$/) continued = 1; dropped++; next } { print } END { exit continued || !dropped }' > $@.part \
	    || { echo "$(VIEW_SDCS): no one-line set_driving_cell to leave out"; exit 1; }
	@mv $@.part $@

$(VIEW_DIR)/cse_top_%.lib: $(VIEW_DIR)/cse_top_%.spef $(VIEW_SDC) $(VIEW_FROM)/cse_top.odb $(VIEW_FROM)/cse_top.def \
        flow/timing_model.tcl flow/config.tcl
	STAGE_IN=$(VIEW_FROM)/cse_top.odb SPEF_IN=$< SDC_IN=$(VIEW_SDC) VIEW_CORNER=$* MODEL_OUT=$@ \
	    $(PNR_RUN) flow/timing_model.tcl > $(VIEW_DIR)/model_$*.log 2>&1
	sed -i '1s|generated-by: [^*]*|$(VIEW_ORIGIN) |' $@

$(VIEW_DIR)/cse_top_raw.lef $(VIEW_DIR)/cse_top.sdc $(VIEW_DIR)/cse_top.v $(VIEW_DIR)/cse_top_pg.v &: \
        $(VIEW_DIR)/cse_top_slow.spef $(VIEW_FROM)/cse_top.odb $(VIEW_FROM)/cse_top.def flow/views.tcl $(VIEW_SDCS)
	STAGE_IN=$(VIEW_FROM)/cse_top.odb SPEF_IN=$(VIEW_DIR)/cse_top_slow.spef VIEWS_DIR=$(VIEW_DIR) \
	    VIEW_PERIOD=$(VIEW_PERIOD) VIEW_SDCS="$(VIEW_SDCS)" \
	    $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views.log 2>&1
	sed -i '1s|generated-by: [^*]*|$(VIEW_ORIGIN) |' $(VIEW_DIR)/cse_top.sdc

$(VIEW_DIR)/cse_top.lef: $(VIEW_DIR)/cse_top_raw.lef $(VIEW_FROM)/cse_top.def flow/abstract_antenna.py
	python3 flow/abstract_antenna.py --def $(VIEW_FROM)/cse_top.def --abstract $< --out $@ \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef > $(VIEW_DIR)/antenna.txt
	sed -i '1s|generated-by: [^*]*|$(VIEW_ORIGIN) |' $@

views: $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_DIR)/cse_top.lef $(VIEW_DIR)/cse_top.sdc $(VIEW_DIR)/cse_top.v $(VIEW_DIR)/cse_top_pg.v

views-commit: views
	@mkdir -p $(VIEW_COMMITTED)
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_HANDOFF)) $(VIEW_COMMITTED)/

# The same views of the ECO's routed database
views-eco views-eco-commit model-check-eco:
	@test -f $(ECO_BUILD)/final/cse_top.odb || { echo "no routed ECO database in $(ECO_BUILD)/final"; exit 1; }
	$(MAKE) $(subst -eco,,$@) VIEW_FROM=$(ECO_BUILD)/final VIEW_DIR=$(ECO_BUILD)/views \
	    VIEW_COMMITTED=views/eco CHECK_DIR=$(ECO_BUILD)/checks VIEW_PERIOD=8.138 \
	    VIEW_SDCS="constraints/cse_func.sdc constraints/cse_func_eco.sdc"

# The clock figures of the ECO's routed layout: tree insertion and skew, and
# the lead of each SRAM's clock at slow and fast, which the ECO must keep
clock-check-eco:
	@test -f $(ECO_BUILD)/final/cse_top.odb || { echo "no routed ECO database in $(ECO_BUILD)/final"; exit 1; }
	$(MAKE) clock-check CLOCK_ODB=$(ECO_BUILD)/final/cse_top.odb CLOCK_DEF=$(ECO_BUILD)/final/cse_top.def \
	    CLOCK_SPEF=$(ECO_BUILD)/final/cse_top.spef CHECK_DIR=$(ECO_BUILD)/checks

# Timing ECO of revision B, core_clk at 8.138 ns, on the routed base. ECO_IN
# may name another copy of the base's final database, with its DEF, GDS,
# netlist and SPEF beside it. A miss is a slack under the margins.
ECO_BUILD  := $(BUILD)-eco
ECO_IN     ?= $(FINAL_DIR)/cse_top.odb
ECO_BASE   := $(basename $(ECO_IN))
ECO_FINAL  := $(ECO_BUILD)/final
ECO_DEF    := $(ECO_FINAL)/cse_top.def
ECO_GDS    := $(ECO_FINAL)/cse_top.gds
ECO_SETUP_MARGIN ?= 0.0
ECO_HOLD_MARGIN  ?= 0.0
ECO_ROUNDS ?= 3
# Misses that no round can mend stop the stage, unless this is 1 (the probe)
ECO_ALLOW_MISSES ?= 0
ECO_CONFIG ?= signoff/cse_eco.toml
# The functional edits of revision B, planned by eco/eco.mk; empty for a
# timing ECO alone
ECO_PLAN ?= $(BUILD)-revb/eco_plan.tcl

$(FINAL_DIR)/cse_top.odb $(FINAL_DIR)/cse_top.v $(FINAL_DIR)/cse_top.spef: $(FINAL_DEF)

$(ECO_DEF): $(ECO_IN) $(ECO_BASE).def $(ECO_BASE).v $(ECO_BASE).spef flow/eco.tcl flow/load_modes.tcl \
            flow/config.tcl $(MODE_SDC) constraints/cse_func_eco.sdc $(ECO_PLAN)
	rm -rf $(ECO_BUILD) && mkdir -p $(ECO_BUILD)
	STAGE_IN=$(ECO_IN) ECO_DIR=$(ECO_BUILD) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_ROUNDS=$(ECO_ROUNDS) ECO_ALLOW_MISSES=$(ECO_ALLOW_MISSES) ECO_PLAN=$(ECO_PLAN) \
	    $(PNR_RUN) flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1
$(ECO_FINAL)/cse_top.odb $(ECO_FINAL)/cse_top.v $(ECO_FINAL)/cse_top.spef: $(ECO_DEF)

# An unchanged layout keeps the base's GDS
$(ECO_GDS): $(ECO_DEF) $(ECO_BASE).gds flow/gds.py
	if cmp -s $(ECO_DEF) $(ECO_BASE).def; then cp $(ECO_BASE).gds $@; else \
	klayout -b -r flow/gds.py -rd def_in=$(ECO_DEF) -rd gds_out=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef" \
	    -rd cells="$(PLATFORM)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds" \
	    > $(ECO_FINAL)/gds.log 2>&1; fi

# Each timing round's netlist against the one it started from, scan ports
# taken off both, registers paired: the base's netlist for a timing ECO,
# the netlist of the functional edits otherwise. The functional edits
# themselves are proved against the patched RTL, and must fail against
# revision A's RTL at the stepping's register alone (eco/proofs.mk). The
# rounds are known only once the layout is done, so a second make call
# checks them.
ECO_EQUIV     := $(ECO_BUILD)/equiv
ECO_REFERENCE := $(if $(ECO_PLAN),$(ECO_BUILD)/rounds/function.v,$(ECO_BASE).v)
ECO_PROVED     = $(patsubst $(ECO_BUILD)/rounds/%.v,$(ECO_EQUIV)/%/pass,$(wildcard $(ECO_BUILD)/rounds/round_*.v)) \
                 $(if $(ECO_PLAN),,$(ECO_EQUIV)/final/pass)

define eco_equiv
	@mkdir -p $(ECO_BUILD)/equiv-input
	python3 scripts/strip_ports.py $(ECO_REFERENCE) $(ECO_BUILD)/equiv-input/reference.v 'scan_in' 'scan_out'
	python3 scripts/strip_ports.py $< $(ECO_BUILD)/equiv-input/$(notdir $(@D)).v 'scan_in' 'scan_out'
	$(call EQUIV_NETLIST_RUN,$(@D),$(ECO_BUILD)/equiv-input/reference.v,$(ECO_BUILD)/equiv-input/$(notdir $(@D)).v,$(SLOW_LIBS))
	touch $@
endef
$(ECO_EQUIV)/round_%/pass: $(ECO_BUILD)/rounds/round_%.v $(ECO_REFERENCE) scripts/strip_ports.py tools/tools.mk
	$(eco_equiv)
$(ECO_EQUIV)/final/pass: $(ECO_FINAL)/cse_top.v $(ECO_REFERENCE) scripts/strip_ports.py tools/tools.mk
	$(eco_equiv)

eco: $(ECO_GDS)
	$(MAKE) --no-print-directory eco-guard
	$(MAKE) --no-print-directory eco-equiv
	cat $(ECO_BUILD)/changes.txt
eco-equiv: $(ECO_PROVED) $(if $(ECO_PLAN),eco-function-proofs)

# An ECO with edits is signed off only with a [frozen] table in ECO_CONFIG,
# and one without edits only without it.
eco-guard:
	python3 scripts/eco_guard.py $(ECO_BUILD)/changes.txt $(ECO_CONFIG)

# ECO probe: the stage with real edits on a scratch copy of the base, at
# margins just above the stage's own worst slacks of the base at 8.138 ns,
# so that a few endpoints miss. It is no revision and is never released.
PROBE_BASE  := build/eco-probe/base
PROBE_BUILD := build/cse-eco-probe
PROBE_SETUP_MARGIN := 1.065
PROBE_HOLD_MARGIN  := 0.068

.PHONY: eco-probe
eco-probe:
	signoff validate signoff/cse_eco_probe.toml
	$(MAKE) gds
	@mkdir -p $(PROBE_BASE)/final $(PROBE_BASE)/synth
	@for suffix in odb def gds v spef; do \
	    cmp -s $(FINAL_DIR)/cse_top.$$suffix $(PROBE_BASE)/final/cse_top.$$suffix || \
	        cp $(FINAL_DIR)/cse_top.$$suffix $(PROBE_BASE)/final/; \
	done
	@cmp -s $(NETLIST) $(PROBE_BASE)/synth/cse_top.v || cp $(NETLIST) $(PROBE_BASE)/synth/
	$(MAKE) eco ECO_IN=$(PROBE_BASE)/final/cse_top.odb ECO_BUILD=$(PROBE_BUILD) \
	    ECO_SETUP_MARGIN=$(PROBE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PROBE_HOLD_MARGIN) ECO_ALLOW_MISSES=1 \
	    ECO_CONFIG=signoff/cse_eco_probe.toml ECO_PLAN=
	signoff run signoff/cse_eco_probe.toml --only frozen,equiv,rtl,drc,lvs,antenna,timing -j 4 \
	    --out build/signoff/cse-eco-probe

# Equivalence in two steps. Each synthesized unit, and the top with its
# units as black boxes, is proved against its RTL. The placed netlist, scan
# ports taken off, is then proved against the joined synthesized netlist,
# register by register.
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_PASSES := $(foreach unit,$(SYNTH_UNITS) cse_top placed,$(EQUIV_DIR)/$(unit)/pass)
unit_options  = $(if $(filter cse_pss_corr cse_pkt_ctrl,$(1)),-G CORR_LANES=$(CORR_LANES))
unit_clocks   = $(if $(filter cse_sample_cdc,$(1)),rf_clk$(comma) clk,clk)
unit_held     = $(if $(filter cse_sample_cdc cse_pkt_ctrl,$(1)),,test_enable: 0)

$(EQUIV_DIR)/cse_top/pass: $(NETLIST) $(SOURCES) tools/tools.mk
	$(call EQUIV_UNIT_RUN,$(@D),$(SYNTH_DIR)/cse_top/boxes.v,$(SOURCES),cse_top,-G CORR_LANES=$(CORR_LANES) \
	    $(addprefix --blackbox ,$(SYNTH_UNITS)),$(SYNTH_DIR)/cse_top/stages,core_clk$(comma) rf_clk$(comma) scan_clk,scan_en: 0,$(SLOW_LIBS))
	touch $@
$(EQUIV_DIR)/placed/pass: $(PLACED_V) $(NETLIST) scripts/strip_ports.py tools/tools.mk
	@mkdir -p $(BUILD)/equiv-input
	python3 scripts/strip_ports.py $(PLACED_V) $(BUILD)/equiv-input/placed.v 'scan_in' 'scan_out'
	$(call EQUIV_NETLIST_RUN,$(@D),$(NETLIST),$(BUILD)/equiv-input/placed.v,$(SLOW_LIBS),mode: replace)
	touch $@
$(EQUIV_DIR)/%/pass: $(NETLIST) $(SOURCES) tools/tools.mk
	$(call EQUIV_UNIT_RUN,$(@D),$(SYNTH_DIR)/$*/$*.v,$(SOURCES),$*,$(call unit_options,$*),$(SYNTH_DIR)/$*/hints,$(call unit_clocks,$*),$(call unit_held,$*),$(SLOW_LIBS))
	touch $@
equiv: $(EQUIV_PASSES)
equiv-units: $(filter-out $(EQUIV_DIR)/placed/pass,$(EQUIV_PASSES))

# The units whose RTL changed after release 1.1, each proved against that
# release's RTL at its outputs after a reset. Their data registers now hold
# values that release 1.1 overwrote with unused ones, so registers cannot
# pair. The macros' data inputs differ too, but only in cycles without a
# write, so both designs are checked with each macro's A_DIN gated by its
# write strobe. Exit 0 only if every unit proves.
include tools/equiv_masked.mk

BASE_RELEASE ?= 795d3ad
BASE_UNITS   := cse_pss_corr cse_pss_accum cse_sss cse_pbch
BASE_DIR     := $(BUILD)/equiv-base
BASE_BUDGET  ?= 900

$(BASE_DIR)/sources.txt:
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/rtl
	git archive $(BASE_RELEASE) rtl design.json | tar -x -C $(BASE_DIR)/rtl
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	    $(BASE_DIR)/rtl/design.json $(BASE_DIR)/rtl > $@
$(BASE_DIR)/%/exit: $(NETLIST) $(BASE_DIR)/sources.txt tools/tools.mk tools/equiv_masked.mk scripts/mask_macro_data.py
	$(call EQUIV_MASKED_RUN,$(@D),$(SYNTH_DIR)/$*/$*.v,$(BASE_DIR)/sources.txt,$*,$(call unit_options,$*),test_enable: 0,$(SLOW_LIBS),$(SRAM),$(BASE_BUDGET))

equiv-base: $(foreach unit,$(BASE_UNITS),$(BASE_DIR)/$(unit)/exit)
	@for unit in $(BASE_UNITS); do test "$$(cat $(BASE_DIR)/$$unit/exit)" = 0 || failed=1; done; \
	if [ -n "$$failed" ]; then echo "equiv-base: not every unit proved against release $(BASE_RELEASE)"; exit 1; fi

# SBY proofs of the changed units against release 1.1 where the equivalence
# checker cannot compare them, each with a mutant that its proof must fail
FORMAL_DIRS := tests/formal/port tests/formal/corr

.PHONY: formal
formal:
	@failed=""; \
	for dir in $(FORMAL_DIRS); do \
	    $(MAKE) --no-print-directory -C $$dir prove mutant || failed="$$failed $$dir"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal FAILED:$$failed"; exit 1; fi; \
	echo "formal PASSED"

# Sign-off's early check of the constraints on the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF) --out $(BUILD)/early

# Floorplan and scan targets of the plan. check-floorplan-as-built checks
# the placed files as they stand and remakes nothing, for a fault that
# damages the placed DEF in a copy of the build.
define check_floorplan
	python3 scripts/check_floorplan.py --impl $(FLOW_IMPL) --def $(PLACED_DEF) --chains $(CHAINS) --config flow/config.tcl --netlist $(NETLIST) \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef
endef
check-floorplan: $(PLACED_DEF) $(CHAINS)
	$(check_floorplan)
check-floorplan-as-built:
	@for file in $(PLACED_DEF) $(CHAINS) $(NETLIST); do test -f $$file || { echo "check-floorplan FAILED: no $$file"; exit 1; }; done
	$(check_floorplan)

# Pictures of the placed and the routed layout
PLACED_PICTURE ?= doc/layout_placed.png
LAYOUT_PICTURE ?= doc/layout.png
picture: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$(PLACED_DEF) PICTURE_OUT=$@ PICTURE_WIDTH=800 openroad -no_init -no_splash -exit flow/picture.tcl
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FINAL_DEF) PICTURE_OUT=$@ PICTURE_WIDTH=600 openroad -no_init -no_splash -exit flow/picture.tcl

# Revision A's flow and checks beside the compact's placement, its floorplan
# check and sign-off's early check. Revision A's placed DEF must be release
# 1.3's.
.PHONY: ci-flow-a ci-flow-compact
ci-flow:
	$(MAKE) -j2 -O ci-flow-a ci-flow-compact
ci-flow-a:
	$(MAKE) place
	$(MAKE) release-compare RELEASE_FILES=build/cse/place/
	$(MAKE) timing
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early
ci-flow-compact:
	$(MAKE) compact-place
	$(MAKE) compact-check-floorplan
	$(MAKE) compact-early

clean-flow:
	rm -rf $(BUILD) $(BUILD)-eco $(BUILD)-revb

# The ten worst setup endpoints of each mode at slow, with their paths,
# from the layout, parasitics and constraints of a sign-off run
SETUP_RUN ?= build/signoff/cse
SETUP_CORNER := slow_1p08V_125C
setup-paths:
	for mode in func shift capture; do \
	    SIGNOFF_DIR=$(SETUP_RUN) PATHS_MODE=$$mode PATHS_CORNER=$(SETUP_CORNER) PATHS_COUNT=10 \
	    PATHS_OUT=$(SETUP_RUN)/setup_paths_$$mode.tsv openroad -no_init -no_splash -exit scripts/setup_paths.tcl \
	        > $(SETUP_RUN)/setup_paths_$$mode.log 2>&1 || { tail -n 3 $(SETUP_RUN)/setup_paths_$$mode.log; exit 1; }; \
	done
	python3 scripts/setup_paths_table.py $(foreach mode,func shift capture,$(SETUP_RUN)/setup_paths_$(mode).tsv) \
	    > $(SETUP_RUN)/setup_paths.rst

# Checksums of the built GDS, DEF, netlists and SPEF of both revisions, which
# are built and not committed. RELEASE_RUN names the run that built them.
RELEASE_RUN ?= the working tree
release-checksums:
	python3 scripts/release_checksums.py "$(RELEASE_RUN)" A=$(FINAL_DIR),$(VIEW_DIR) \
	    B=$(ECO_FINAL),$(ECO_BUILD)/views cse_compact=$(COMPACT_FINAL),$(COMPACT_BUILD)/views > doc/release_checksums.rst.part
	mv doc/release_checksums.rst.part doc/release_checksums.rst

# Revisions A and B rebuilt byte for byte: the files of release 1.3 that
# RELEASE_FILES matches (a pattern of their paths), each against its
# released checksum. CI compares revision A's placed layout, and the whole
# sign-off both revisions' routed DEF and GDS.
RELEASE_SUMS  := release/1.3.sha256
RELEASE_FILES ?= /place/
release-compare:
	@lines=$$(grep -E '$(RELEASE_FILES)' $(RELEASE_SUMS)); \
	test -n "$$lines" || { echo "release-compare FAILED: no file of $(RELEASE_SUMS) matches $(RELEASE_FILES)"; exit 1; }; \
	echo "$$lines" | sha256sum --strict -c - || { echo "release-compare FAILED: not release 1.3's"; exit 1; }

# The project's own checks beside sign-off
include scripts/own_checks.mk

# Revision B's patched RTL and bench
include eco/eco.mk
include eco/bench.mk
include eco/proofs.mk

# The compact derivative: revision B's patched RTL, synthesized in its own
# build folder, on the outline and floorplan of flow/impl/cse_compact.tcl.
# compact-TARGET makes TARGET of this Makefile for it, for example
# compact-place, compact-gds, compact-views or compact-check-floorplan.
COMPACT_BUILD  := build/cse_compact
COMPACT_DESIGN := $(COMPACT_BUILD)-revb/design.json
COMPACT_VARS   := BUILD=$(COMPACT_BUILD) FLOW_IMPL=cse_compact DESIGN=$(COMPACT_DESIGN) \
                  VIEW_PERIOD=8.138 VIEW_COMMITTED=views/compact \
                  PLACED_PICTURE=doc/layout_compact_placed.png LAYOUT_PICTURE=doc/layout_compact.png

.PHONY: compact-src
compact-src:
	$(MAKE) --no-print-directory revb-src BUILD=$(COMPACT_BUILD) FLOW_IMPL=cse_compact

compact-%: compact-src
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# Whole sign-off of the three implementations: every stage rebuilt from the
# sources to revision A's GDS, then revision B's ECO and the compact
# derivative side by side, the three sign-off runs side by side, and then
# beside each other the project's own checks of each: revision A's with its
# fast-corner hold endpoints on sign-off's parasitics, revision B's, and
# the compact's with its port diodes and reset trees. The stepping field is
# read by the patched bench from the RTL and all three routed netlists, and
# revisions A and B must be release 1.3's DEF and GDS byte for byte. All
# always run, and any failing fails the target.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
COMPACT_SIGNOFF_FLAGS ?=
COMPACT_FINAL := $(COMPACT_BUILD)/final

.PHONY: signoff-build-eco signoff-build-compact own-checks-a own-checks-b own-checks-compact stepping-netlist-compact
signoff-build-eco:
	$(MAKE) eco
	$(MAKE) views-eco
signoff-build-compact:
	$(MAKE) compact-gds
	$(MAKE) compact-views
	$(MAKE) compact-stage-timing

own-checks-a:
	$(MAKE) own-checks CLOCK_SPEF=$(FINAL_DIR)/cse_top.spef CLOCK_DEF=$(FINAL_DEF) CLOCK_ODB=$(FINAL_DIR)/cse_top.odb
	$(MAKE) hold-report HOLD_SPEF=build/signoff/cse/parasitics/fast_1p32V_m40C.spef
	$(MAKE) reset-report
own-checks-b:
	$(MAKE) model-check-eco
	$(MAKE) clock-check-eco
	$(MAKE) scan-check SCAN_NETLIST=$(ECO_FINAL)/cse_top.v CHECK_DIR=$(ECO_BUILD)/checks
	$(MAKE) antenna-check ANTENNA_GDS=$(ECO_GDS) CHECK_DIR=$(ECO_BUILD)/checks
	$(MAKE) diode-check DIODE_DEF=$(ECO_DEF)
own-checks-compact:
	$(MAKE) compact-own-checks CLOCK_SPEF=$(COMPACT_FINAL)/cse_top.spef CLOCK_DEF=$(COMPACT_FINAL)/cse_top.def \
	    CLOCK_ODB=$(COMPACT_FINAL)/cse_top.odb SCAN_NETLIST=$(COMPACT_FINAL)/cse_top.v
	$(MAKE) compact-diode-check
	$(MAKE) compact-reset-report

# The compact's routed netlist reads stepping 1, as revision B's does
stepping-netlist-compact:
	$(MAKE) stepping-netlist-b STEPPING_B_NETLIST=$(COMPACT_FINAL)/cse_top.v STEPPING_DIR=build/stepping-compact

signoff:
	$(MAKE) clean-flow
	$(MAKE) clean-flow BUILD=$(COMPACT_BUILD)
	$(MAKE) gds views stage-timing
	$(MAKE) -j2 signoff-build-eco signoff-build-compact
	mkdir -p build/checks
	signoff run signoff/cse.toml -j 5 --out build/signoff/cse $(SIGNOFF_FLAGS) > build/signoff-cse.log 2>&1 & base=$$!; \
	signoff run signoff/cse_eco.toml -j 5 --out build/signoff/cse-eco $(ECO_SIGNOFF_FLAGS) > build/signoff-cse-eco.log 2>&1 & eco=$$!; \
	signoff run signoff/cse_compact.toml -j 5 --out build/signoff/cse_compact $(COMPACT_SIGNOFF_FLAGS) > build/signoff-cse_compact.log 2>&1; \
	status=$$?; wait $$base || status=1; wait $$eco || status=1; \
	tail -n 3 build/signoff-cse.log build/signoff-cse-eco.log build/signoff-cse_compact.log; \
	for group in a b compact; do \
	    { $(MAKE) own-checks-$$group > build/checks/own-checks-$$group.log 2>&1; echo $$? > build/checks/own-checks-$$group.exit; } & \
	done; \
	wait; \
	for group in a b compact; do \
	    cat build/checks/own-checks-$$group.log; \
	    test "$$(cat build/checks/own-checks-$$group.exit)" = 0 || { echo "own checks of $$group FAILED"; status=1; }; \
	done; \
	$(MAKE) stepping-bench stepping-netlist stepping-netlist-compact || status=1; \
	$(MAKE) release-compare RELEASE_FILES=/final/ || status=1; \
	exit $$status

# Continuous integration: unit tests, the sign-off command's function checks,
# and the flow through placement with its own checks
UNIT_TESTS := $(sort $(dir $(wildcard tests/unit/*/Makefile)))

unit:
	@for dir in $(UNIT_TESTS); do $(MAKE) -C $$dir || exit 1; done

signoff-function:
	signoff run signoff/cse.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci-signoff

ci: unit formal stepping-bench signoff-function ci-flow
