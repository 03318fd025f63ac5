# Sample crossing unit test: two clock ratios, resets of each side
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

SOURCES := \
  $(ROOT)/rtl/cse_sync.sv \
  $(ROOT)/rtl/cse_reset_sync.sv \
  $(ROOT)/rtl/cse_sample_cdc.sv \
  $(HERE)/cdc_bench.sv \
  $(HERE)/tb_sample_cdc.sv

.PHONY: test

test:
	$(SIM) $(SIM_FLAGS) $(SOURCES)
