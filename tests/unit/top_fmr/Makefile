# Unit tests of the fill engine, merge unit and register port.
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/top_fmr
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v
RTL    := $(ROOT)/rtl

TESTS := fill_engine merge regport

SRC_fill_engine := $(RTL)/tdu_fill_engine.v $(RTL)/tdu_clock_gate.v
SRC_merge       := $(RTL)/tdu_merge.v $(RTL)/tdu_merge_queue.v $(RTL)/tdu_clock_gate.v
SRC_regport     := $(RTL)/tdu_regport.v $(RTL)/tdu_regport_cfg.v $(RTL)/tdu_regport_core.v $(RTL)/tdu_sync2.v $(RTL)/tdu_clock_gate.v

.PHONY: all lint $(TESTS) regport_slow

all: $(TESTS) regport_slow

$(TESTS): %:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_$* -Mdir $(BUILD)/$* tb_$*.sv $(SRC_$*) $(MODELS)
	$(BUILD)/$*/Vtb_$* | tee $(BUILD)/$*.log
	grep -q "^PASS tb_$*" $(BUILD)/$*.log

# The register port runs again with core_clk slower than cfg_clk.
regport_slow: regport
	$(BUILD)/regport/Vtb_regport +core_half=7.3 | tee $(BUILD)/regport_slow.log
	grep -q "^PASS tb_regport" $(BUILD)/regport_slow.log

lint:
	$(VERILATOR) --lint-only -Wall $(SRC_fill_engine) $(MODELS) --top-module tdu_fill_engine
	$(VERILATOR) --lint-only -Wall $(SRC_merge) $(MODELS) --top-module tdu_merge
	$(VERILATOR) --lint-only -Wall $(SRC_regport) $(MODELS) --top-module tdu_regport
