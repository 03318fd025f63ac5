# SSS detector unit test against the model

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

PDK_ROOT ?= /opt/pdk
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT := $(ROOT)/build/sss/unit
SEED ?= 1

SOURCES := \
  $(ROOT)/rtl/cse_sss_tables_pkg.sv \
  $(ROOT)/rtl/cse_clock_gate.sv \
  $(ROOT)/rtl/cse_sram_512x64.sv \
  $(ROOT)/rtl/cse_rmw.sv \
  $(ROOT)/rtl/cse_sss_mac.sv \
  $(ROOT)/rtl/cse_sss_fht_stage.sv \
  $(ROOT)/rtl/cse_sss_fht.sv \
  $(ROOT)/rtl/cse_sss.sv \
  $(HERE)/tb_sss.sv \
  $(CELL_MODELS)/sg13g2_udp.v \
  $(CELL_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: test clean

test: $(OUT)/ops.hex
	cd $(OUT) && $(SIM) $(SIM_FLAGS) --seed $(SEED) --top tb_sss $(SOURCES) +vectors=$(OUT)

$(OUT)/ops.hex: $(HERE)/gen_vectors.py $(ROOT)/model/sss.py
	mkdir -p $(OUT)
	cd $(ROOT) && python3 -m tests.unit.sss.gen_vectors $(OUT)

clean:
	rm -rf $(OUT)
