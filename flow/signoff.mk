include flow/Makefile

.PHONY: own-checks scan-shift scan-shift-tile scan-shift-top flat-timing flat-timing-ss flat-timing-ff
.PHONY: vt-share ir-budget ir-budget-tile ir-budget-top routed-layers routed-layers-tile routed-layers-top bad-inputs cell-classes

OWN ?= $(BUILD)/own
TILE_FINAL_DIR := $(BUILD)/tdu_tile/final
TOP_FINAL_DIR := $(BUILD)/tdu/final

own-checks: scan-shift flat-timing vt-share ir-budget routed-layers

# SCAN SHIFT
# Chain lengths and inversions come from the routed netlists, and the
# simulation must see each pattern exactly that many shifts late.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_TILE_NETLIST ?= $(TILE_FINAL_DIR)/tdu_tile.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL_DIR)/tdu.v
SCAN_DIR ?= $(OWN)/scan

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	python3 flow/scan_chains.py --top tdu_tile --out $(SCAN_DIR)/tdu_tile --models $(CELL_MODELS) $(SCAN_TILE_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/tdu_tile,$(SCAN_TILE_NETLIST))

scan-shift-top:
	python3 flow/scan_chains.py --top tdu --out $(SCAN_DIR)/tdu --models $(CELL_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/tdu,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))

# FLAT TIMING
# The top's port budgets refer to the mean clock arrival at its own
# registers. Linked flat, the tiles' registers would join that mean and move
# every budget by about 40 ps, so the flat run takes the constraints that the
# flow wrote for the routed top, where the reference pins are fixed. Their
# library names are dropped so that each corner takes its own port driver.
# The layout times scan enable, so the functional mode's case analysis on it
# is added back.
FLAT_DIR ?= $(OWN)/flat
FLAT_MIN_SLACK ?= 0
FLAT_THREADS ?= 4
FLAT_TILE_SPEF ?= $(TILE_FINAL_DIR)/tdu_tile.spef
FLAT_TOP_SPEF ?= $(TOP_FINAL_DIR)/tdu.spef
FLAT_TOP_SDC ?= $(TOP_FINAL_DIR)/tdu.sdc

# $(call flat_timing,CORNER,CHECK)
define flat_timing
	mkdir -p $(FLAT_DIR)
	sed -E 's/ -library [^ ]+//' $(FLAT_TOP_SDC) > $(FLAT_DIR)/tdu_$(1).sdc
	echo 'set_case_analysis 0 [get_ports scan_en]' >> $(FLAT_DIR)/tdu_$(1).sdc
	@echo "flat timing at $(1), $(2): $(FLAT_DIR)/$(1)_$(2).log"
	@FLAT_LIBERTY='$(call cell_liberty,LVT,$(1)) $(call cell_liberty,RVT,$(1)) $(call cell_liberty,SLVT,$(1)) $(MACRO_LIBERTY)' \
	  FLAT_LEF='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)' FLAT_TOP=tdu \
	  FLAT_TILE_NETLIST=$(TILE_FINAL_DIR)/tdu_tile.v FLAT_TOP_NETLIST=$(TOP_FINAL_DIR)/tdu.v \
	  FLAT_TILES="$$(grep -oE '^ *tdu_tile +[^ ]+' $(TOP_FINAL_DIR)/tdu.v | awk '{print $$2}' | tr '\n' ' ')" \
	  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(FLAT_DIR)/tdu_$(1).sdc \
	  FLAT_CORNER=$(1) FLAT_CHECK=$(2) FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) \
	  $(PNR_EXE) -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  status=$$?; grep -E '^flat:|ERROR' $(FLAT_DIR)/$(1)_$(2).log || echo "flat timing: no result in $(FLAT_DIR)/$(1)_$(2).log"; \
	  exit $$status
endef

flat-timing: flat-timing-ss flat-timing-ff

flat-timing-ss:
	$(call flat_timing,SS,setup)

flat-timing-ff:
	$(call flat_timing,FF,hold)

# SLVT SHARE
# Fill, decap and tap cells are not counted; macros and tiles are not cells.
VT_LIMIT ?= 32
VT_TILE_DEF ?= $(TILE_FINAL_DIR)/tdu_tile.def
VT_TOP_DEF ?= $(TOP_FINAL_DIR)/tdu.def

vt-share:
	python3 flow/vt_share.py tdu_tile $(VT_TILE_DEF) --limit $(VT_LIMIT); \
	  tile=$$?; python3 flow/vt_share.py tdu $(VT_TOP_DEF) --limit $(VT_LIMIT) && [ $$tile -eq 0 ]

# IR BUDGET
# The sign-off run's own ir figure, against each level's share of the 3% per rail.
IR_TILE_BUDGET ?= 1.0
IR_TOP_BUDGET ?= 2.0
IR_TILE_REPORT ?= $(BUILD)/signoff/tdu_tile/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/tdu/report.json

ir-budget: ir-budget-tile ir-budget-top

ir-budget-tile:
	python3 flow/ir_budget.py tdu_tile $(IR_TILE_REPORT) --budget $(IR_TILE_BUDGET)

ir-budget-top:
	python3 flow/ir_budget.py tdu $(IR_TOP_REPORT) --budget $(IR_TOP_BUDGET)

# ROUTED LAYERS
# The top's DEF carries the tiles as blocks, so their size comes from the
# tile's abstract.
ROUTED_TILE_DEF ?= $(TILE_FINAL_DIR)/tdu_tile.def
ROUTED_TOP_DEF ?= $(TOP_FINAL_DIR)/tdu.def
ROUTED_TILE_LEF ?= $(TILE_VIEWS)/tdu_tile.lef

routed-layers:
	python3 flow/check_routed.py tdu_tile $(ROUTED_TILE_DEF); \
	  tile=$$?; python3 flow/check_routed.py tdu $(ROUTED_TOP_DEF) $(ROUTED_TILE_LEF) && [ $$tile -eq 0 ]

routed-layers-tile:
	python3 flow/check_routed.py tdu_tile $(ROUTED_TILE_DEF)

routed-layers-top:
	python3 flow/check_routed.py tdu $(ROUTED_TOP_DEF) $(ROUTED_TILE_LEF)

# BAD INPUTS
bad-inputs:
	bash tests/bad_inputs.sh

# CELL CLASSES
# Each level's routed instances by class, beside its synthesized netlist.
CLASS_TILE_DEF ?= $(TILE_FINAL_DIR)/tdu_tile.def
CLASS_TOP_DEF ?= $(TOP_FINAL_DIR)/tdu.def
CLASS_TILE_NETLIST ?= $(BUILD)/tdu_tile/synth/tdu_tile.v
CLASS_TOP_NETLIST ?= $(BUILD)/tdu/synth/tdu.v

cell-classes:
	python3 flow/cell_classes.py tdu_tile $(CLASS_TILE_DEF) --netlist $(CLASS_TILE_NETLIST)
	python3 flow/cell_classes.py tdu $(CLASS_TOP_DEF) --netlist $(CLASS_TOP_NETLIST)
