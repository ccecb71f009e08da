HERE   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT   := $(abspath $(HERE)/../../..)
BUILD  ?= $(ROOT)/build/unit/walker
LINT   := verilator --lint-only -Wall -y $(ROOT)/rtl -y $(ROOT)/tb/models

.PHONY: all lint run perf perf-busy

all: lint run

lint:
	$(LINT) --top-module tdu_walker $(ROOT)/rtl/tdu_walker.v
	$(LINT) --top-module tdu_parser $(ROOT)/rtl/tdu_parser.v

run:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -y $(ROOT)/rtl -y $(ROOT)/tb/models \
	    --top-module tb_walker_unit --Mdir $(BUILD) $(HERE)/tb_walker_unit.sv
	$(BUILD)/Vtb_walker_unit

# Throughput on a case, against the model's records and coverage
CASE      ?= $(ROOT)/tests/cases/workload
PERF      ?= $(BUILD)/perf
PERF_ARGS ?=

perf:
	mkdir -p $(PERF)
	python3 $(HERE)/perf_case.py $(CASE) $(PERF)
	verilator --binary --timing -j 2 -Wno-fatal -y $(ROOT)/rtl -y $(ROOT)/tb/models \
	    --top-module tb_walker_perf --Mdir $(PERF)/obj $(HERE)/tb_walker_perf.sv
	$(PERF)/obj/Vtb_walker_perf +dir=$(PERF) $(PERF_ARGS)

# Fetches 0 to 6 cycles late and one request cycle in five refused
perf-busy: PERF_ARGS = +jitter=6 +busy=20
perf-busy: perf
