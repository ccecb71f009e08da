RTL := ../../../rtl
MODELS := ../../../tb/models
BUILD ?= build
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)

DISPATCH := $(RTL)/tdu_dispatch.v $(RTL)/tdu_dispatch_order.v $(RTL)/tdu_dispatch_shifter.v
CROSSBAR := $(RTL)/tdu_crossbar.v $(RTL)/tdu_crossbar_queue.v $(RTL)/tdu_crossbar_arbiter.v
COMMON := $(RTL)/tdu_clock_gate.v $(MODELS)/ICGx1_ASAP7_75t_L.v

.PHONY: all lint dispatch crossbar clean

all: lint dispatch crossbar

lint:
	$(VERILATOR) --lint-only -Wall $(DISPATCH) $(COMMON) --top-module tdu_dispatch
	$(VERILATOR) --lint-only -Wall $(CROSSBAR) $(COMMON) --top-module tdu_crossbar

dispatch: $(BUILD)/dispatch/Vtb_dispatch
	$<

crossbar: $(BUILD)/crossbar/Vtb_crossbar
	$<

$(BUILD)/dispatch/Vtb_dispatch: tb_dispatch.sv $(DISPATCH) $(COMMON)
	mkdir -p $(BUILD)/dispatch
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/dispatch --top-module tb_dispatch $^

$(BUILD)/crossbar/Vtb_crossbar: tb_crossbar.sv $(CROSSBAR) $(COMMON)
	mkdir -p $(BUILD)/crossbar
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/crossbar --top-module tb_crossbar $^

clean:
	rm -rf $(BUILD)
