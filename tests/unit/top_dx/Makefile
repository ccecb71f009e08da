ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/top_dx
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v
RTL    := $(ROOT)/rtl

TESTS := dispatch crossbar

SRC_dispatch := $(RTL)/tdu_dispatch.v $(RTL)/tdu_dispatch_order.v $(RTL)/tdu_dispatch_shifter.v $(RTL)/tdu_clock_gate.v
SRC_crossbar := $(RTL)/tdu_crossbar.v $(RTL)/tdu_crossbar_queue.v $(RTL)/tdu_crossbar_arbiter.v $(RTL)/tdu_clock_gate.v

.PHONY: all lint $(TESTS)

all: lint $(TESTS)

$(TESTS): %:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_$* -Mdir $(BUILD)/$* tb_$*.sv $(SRC_$*) $(MODELS)
	$(BUILD)/$*/Vtb_$* | tee $(BUILD)/$*.log
	grep -q "^PASS tb_$*" $(BUILD)/$*.log

lint:
	$(VERILATOR) --lint-only -Wall $(SRC_dispatch) $(MODELS) --top-module tdu_dispatch
	$(VERILATOR) --lint-only -Wall $(SRC_crossbar) $(MODELS) --top-module tdu_crossbar
