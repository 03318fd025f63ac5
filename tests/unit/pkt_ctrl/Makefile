# Packet control unit test
include ../../../tools/tools.mk

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/ctrl/unit
SEED    ?= 1
SOURCES := $(ROOT)/rtl/cse_reset_sync.sv \
           $(ROOT)/rtl/cse_pkt_re_skid.sv \
           $(ROOT)/rtl/cse_pkt_status.sv \
           $(ROOT)/rtl/cse_pkt_ctrl.sv \
           $(CURDIR)/tb_pss_unit.sv \
           $(CURDIR)/tb_sss_unit.sv \
           $(CURDIR)/tb_pbch_unit.sv \
           $(CURDIR)/tb_pkt_ctrl.sv

.PHONY: test
test:
	mkdir -p $(BUILD)
	cd $(BUILD) && $(SIM) $(SIM_FLAGS) --seed $(SEED) --top tb_pkt_ctrl $(SOURCES)
