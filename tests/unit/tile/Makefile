HERE   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT   := $(abspath $(HERE)/../../..)
BUILD  ?= $(ROOT)/build/unit/tile
VFLAGS := --binary --timing -j 2 -Wno-fatal -y $(ROOT)/rtl -y $(ROOT)/tb/models
TESTS  := bank result_buffer coverage_slice
UNITS  := tdu_bank tdu_result_buffer tdu_coverage_slice tdu_tile

.PHONY: all lint $(TESTS)

all: lint $(TESTS)

lint:
	for unit in $(UNITS); do \
	    verilator --lint-only -Wall -y $(ROOT)/rtl -y $(ROOT)/tb/models --top-module $$unit \
	        $(ROOT)/rtl/$$unit.v || exit 1; \
	done

$(TESTS):
	mkdir -p $(BUILD)/$@
	verilator $(VFLAGS) --top-module tb_$@ --Mdir $(BUILD)/$@ $(HERE)/tb_$@.sv
	$(BUILD)/$@/Vtb_$@
