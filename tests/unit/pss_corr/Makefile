# Correlator unit test against the model, two to six lanes
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

PDK_ROOT ?= /opt/pdk
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
OUT := $(ROOT)/build/corr/pss_corr

SOURCES := \
  $(ROOT)/rtl/cse_pss_tables_pkg.sv \
  $(ROOT)/rtl/cse_clock_gate.sv \
  $(ROOT)/rtl/cse_pss_lane.sv \
  $(ROOT)/rtl/cse_pss_corr.sv \
  $(HERE)/corr_bench.sv \
  $(HERE)/tb_pss_corr.sv \
  $(CELL_MODELS)/sg13g2_udp.v \
  $(CELL_MODELS)/sg13g2_stdcell.v

MODEL := $(ROOT)/model/pss_corr.py $(ROOT)/model/front_end.py $(ROOT)/model/gen_pss_tables.py

.PHONY: test clean

test: $(OUT)/cases.hex
	$(SIM) $(SIM_FLAGS) $(SOURCES) +cases=$(OUT)

$(OUT)/cases.hex: $(HERE)/make_cases.py $(MODEL)
	mkdir -p $(OUT)
	cd $(ROOT) && python3 -m tests.unit.pss_corr.make_cases $(OUT)

clean:
	rm -rf $(OUT)
