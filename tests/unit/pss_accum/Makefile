# PSS accumulator searches against the model

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUILD := $(ROOT)/build/accum/pss_accum

SOURCES := tb_pss_accum.sv \
           $(ROOT)/rtl/cse_pss_accum.sv \
           $(ROOT)/rtl/cse_pss_peak.sv \
           $(ROOT)/rtl/cse_rmw.sv \
           $(ROOT)/rtl/cse_sram_512x64.sv \
           $(ROOT)/rtl/cse_clock_gate.sv \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
           -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: all

all:
	python3 gen_cases.py --out $(BUILD)
	$(SIM) $(SIM_FLAGS) --top tb_pss_accum $(SOURCES) +cases=$(BUILD)
