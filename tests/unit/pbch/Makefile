# PBCH combiner unit test against the model
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

PDK_ROOT ?= /opt/pdk
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT := $(ROOT)/build/pbch/unit
SEED ?= 1

SOURCES := \
  $(ROOT)/rtl/cse_sram_512x64.sv \
  $(ROOT)/rtl/cse_clock_gate.sv \
  $(ROOT)/rtl/cse_rmw.sv \
  $(ROOT)/rtl/cse_pbch_gold.sv \
  $(ROOT)/rtl/cse_pbch_estimate.sv \
  $(ROOT)/rtl/cse_pbch_equalizer.sv \
  $(ROOT)/rtl/cse_pbch_stream.sv \
  $(ROOT)/rtl/cse_pbch.sv \
  $(HERE)/tb_pbch.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELL_MODELS)/sg13g2_udp.v \
  $(CELL_MODELS)/sg13g2_stdcell.v

.PHONY: test clean

test: $(OUT)/ops.hex
	cd $(OUT) && $(SIM) $(SIM_FLAGS) --top tb_pbch --seed $(SEED) $(SOURCES) +cases=$(OUT)

$(OUT)/ops.hex: $(HERE)/make_cases.py $(ROOT)/model/pbch.py
	mkdir -p $(OUT)
	cd $(ROOT) && python3 -m tests.unit.pbch.make_cases $(OUT)

clean:
	rm -rf $(OUT)
