# Read-modify-write engine, one run per word format

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD := $(ROOT)/build/accum/rmw

SOURCES := tb_rmw.sv \
           $(ROOT)/rtl/cse_rmw.sv \
           $(ROOT)/rtl/cse_sram_512x64.sv \
           $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

FORMATS := 0 1 2

.PHONY: all $(addprefix format,$(FORMATS))

all: $(addprefix format,$(FORMATS))

$(addprefix format,$(FORMATS)): format%:
	python3 gen_vectors.py --format $* --out $(BUILD)/format$*
	$(SIM) $(SIM_FLAGS) --top tb_rmw -G FORMAT=$* $(SOURCES) +vectors=$(BUILD)/format$*
