# Front-end unit test against the model
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

PDK_ROOT ?= /opt/pdk
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
OUT := $(ROOT)/build/corr/front_end

SOURCES := \
  $(ROOT)/rtl/cse_pss_tables_pkg.sv \
  $(ROOT)/rtl/cse_clock_gate.sv \
  $(ROOT)/rtl/cse_front_end.sv \
  $(HERE)/tb_front_end.sv \
  $(CELL_MODELS)/sg13g2_udp.v \
  $(CELL_MODELS)/sg13g2_stdcell.v

MODEL := $(ROOT)/model/front_end.py $(ROOT)/model/gen_pss_tables.py

.PHONY: test clean

test: $(OUT)/cases.hex
	$(SIM) $(SIM_FLAGS) $(SOURCES) +cases=$(OUT)

$(OUT)/cases.hex: $(HERE)/make_cases.py $(MODEL)
	mkdir -p $(OUT)
	cd $(ROOT) && python3 -m tests.unit.front_end.make_cases $(OUT)

clean:
	rm -rf $(OUT)
