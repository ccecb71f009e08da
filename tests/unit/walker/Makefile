HERE   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT   := $(abspath $(HERE)/../../..)
BUILD  ?= $(ROOT)/build/unit/walker
LINT   := verilator --lint-only -Wall -y $(ROOT)/rtl -y $(ROOT)/tb/models

.PHONY: all lint run

all: lint run

lint:
	$(LINT) --top-module tdu_walker $(ROOT)/rtl/tdu_walker.v
	$(LINT) --top-module tdu_parser $(ROOT)/rtl/tdu_parser.v

run:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -y $(ROOT)/rtl -y $(ROOT)/tb/models \
	    --top-module tb_walker_unit --Mdir $(BUILD) $(HERE)/tb_walker_unit.sv
	$(BUILD)/Vtb_walker_unit
