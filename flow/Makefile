include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
THREADS := 8
OPENROAD ?= openroad

# LIBRARIES
# $(call cell_liberty,VT,CORNER)
cell_liberty = $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
	AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
	SEQ_$(1)_$(2)_nldm_220123.lib SIMPLE_$(1)_$(2)_nldm_211120.lib.gz)
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEF := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_MACRO_LEF := $(filter-out %/fakeregfile_128x64.lef,$(MACRO_LEF)) $(BUILD)/lef/fakeregfile_128x64.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis maps to LVT and RVT only; SLVT is left to repair.
SYNTH_LIBERTY := $(call cell_liberty,LVT,SS) $(call cell_liberty,RVT,SS) $(MACRO_LIBERTY)
SYNTH_LEF := $(TECH_LEF) $(wordlist 1,2,$(CELL_LEF)) $(MACRO_LEF)
PROOF_LIBERTY := $(SYNTH_LIBERTY) $(call cell_liberty,SLVT,SS)

# The register file's supply bars run to 0.048 um from its pin edge, between
# pins on every third M4 track, and no wire end at those pins meets the M4
# end-of-line rules: the router left about 180 violations there. The router
# takes a copy whose bars stop 0.12 um in, and its wires then also keep their
# spacing to the bars of the kit's own abstract, which sign-off reads. Bars
# cut back to 0.336 um let three wires come too close to them.
$(BUILD)/lef/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(dir $@)
	sed -E '/PIN VDD/,/END VDD/s/RECT 0\.048 /RECT 0.120 /; /PIN VSS/,/END VSS/s/RECT 0\.048 /RECT 0.120 /' $< > $@

# SOURCES
RTL ?= $(wildcard rtl/*.v)
TILE_VIEWS := $(BUILD)/tdu_tile/views

# LAYOUT FLOW
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' $(PNR_HOOKS) \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) TILE_FINAL=$(abspath $(BUILD)/tdu_tile/final) MACRO_LEF_DIR=$(abspath $(BUILD)/lef)

# $(call level_flow,LEVEL) runs the layout flow of one level.
level_flow = $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	-o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
results = $(BUILD)/$(1)/results/asap7/$(1)/base

# $(call publish,LEVEL) copies the routed level where sign-off and the next
# level read it.
publish = mkdir -p $(BUILD)/$(1)/final && \
	cp $(call results,$(1))/6_final.def $(BUILD)/$(1)/final/$(1).def && \
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds && \
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final/$(1).v && \
	cp $(call results,$(1))/6_final.sdc $(BUILD)/$(1)/final/$(1).sdc && \
	cp $(call results,$(1))/6_final.spef $(BUILD)/$(1)/final/$(1).spef && \
	grep '^final:' $(BUILD)/$(1)/logs/asap7/$(1)/base/6_report.log

# $(call write_def,LEVEL,STAGE,NAME) writes a stage's database as DEF.
write_def = DEF_DB=$(call results,$(1))/$(2).odb DEF_OUT=$(BUILD)/$(1)/$(3).def \
	$(PNR_EXE) -exit flow/scripts/write_def.tcl > $(BUILD)/$(1)/$(3).def.log 2>&1

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-equiv tile-cts tile-views tile-image
.PHONY: top-synth top-floorplan top-place top-check top-cts top-image check-floorplan ci ci-top images
.PHONY: tile-timing top-timing tile-final top-final

# TILE
TILE_SDC := constraints/tdu_tile/func.sdc

tile-synth: $(BUILD)/tdu_tile/synth/tdu_tile.v

$(BUILD)/tdu_tile/synth/tdu_tile.v: $(RTL) $(TILE_SDC) tools/synth.tcl
	$(call synthesize,tdu_tile,$(BUILD)/tdu_tile/synth,$(TILE_SDC),$(RTL),$(SYNTH_LIBERTY),$(SYNTH_LEF))

# A new netlist, setting or hook clears the layout results, because the flow is
# told to take the netlist as given and tracks few of its settings.
HOOKS := $(wildcard flow/scripts/*.tcl tools/pre_place.tcl tools/post_route.tcl)
$(call results,tdu_tile)/1_2_yosys.v: $(BUILD)/tdu_tile/synth/tdu_tile.v $(TILE_SDC) flow/tdu_tile/config.mk $(HOOKS) $(BUILD)/lef/fakeregfile_128x64.lef
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(BUILD)/tdu_tile/synth/tdu_tile.v $@
	cp $(TILE_SDC) $(call results,tdu_tile)/1_2_yosys.sdc

tile-floorplan: $(call results,tdu_tile)/1_2_yosys.v
	$(call level_flow,tdu_tile) floorplan

tile-place: $(call results,tdu_tile)/1_2_yosys.v
	$(call level_flow,tdu_tile) place
	$(MAKE) -f flow/Makefile tile-check

tile-check:
	$(call level_flow,tdu_tile) run RUN_SCRIPT=flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(call write_def,tdu_tile,2_floorplan,floorplan)
	$(call write_def,tdu_tile,3_place,placed)
	python3 flow/check_floorplan.py tdu_tile $(BUILD)/tdu_tile/floorplan.def $(BUILD)/tdu_tile/placed.def

tile-equiv:
	NETLIST_DB=$(call results,tdu_tile)/3_place.odb NETLIST_OUT=$(BUILD)/tdu_tile/placed.v NETLIST_DROP_PORTS='scan_out*' \
	  $(PNR_EXE) -exit flow/scripts/write_netlist.tcl > $(BUILD)/tdu_tile/write_netlist.log 2>&1
	$(call prove_equal,tdu_tile,$(BUILD)/tdu_tile/equiv,$(BUILD)/tdu_tile/placed.v,$(RTL),$(PROOF_LIBERTY),$(BUILD)/tdu_tile/synth/stages,core_clk,scan_out,scan_en:0)

# Timing views and abstract of the tile, one corner a session: from the placed
# tile for the top's placement, from the tile's tree (TILE_VIEW_STAGE=4_cts)
# for the top's tree, which needs the tile's clock pin load and latency.
TILE_VIEW_STAGE ?= 3_place
tile-views:
	$(foreach corner,slow typical fast,$(call level_flow,tdu_tile) run RUN_SCRIPT=flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_DIR=$(TILE_VIEWS) TIMING_VIEWS=1 > /dev/null &&) true
	ls $(TILE_VIEWS)

tile-cts: $(call results,tdu_tile)/1_2_yosys.v
	$(call level_flow,tdu_tile) cts

# The routed tile with its GDS, then its views from the routed database,
# which the top's placement and tree take.
tile-final: $(call results,tdu_tile)/1_2_yosys.v
	$(call level_flow,tdu_tile) finish
	$(call publish,tdu_tile)
	$(MAKE) -f flow/Makefile tile-views TILE_VIEW_STAGE=6_final
	$(MAKE) -f flow/Makefile final-image LEVEL=tdu_tile IMAGE_LEFS='$(LAYOUT_MACRO_LEF)'

tile-image:
	TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEF)' ADDITIONAL_LEFS='$(MACRO_LEF)' IMAGE_DEF=$(BUILD)/tdu_tile/placed.def \
	  IMAGE_OUT=$(BUILD)/tdu_tile/placed.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/scripts/save_image.tcl > $(BUILD)/tdu_tile/image.log 2>&1

# TOP
TOP_SDC := constraints/tdu/func.sdc
TOP_LIBERTY := $(SYNTH_LIBERTY) $(TILE_VIEWS)/tdu_tile_SS.lib
TOP_LEF := $(SYNTH_LEF) $(TILE_VIEWS)/tdu_tile.lef

top-synth: $(BUILD)/tdu/synth/tdu.v

$(BUILD)/tdu/synth/tdu.v: $(RTL) $(TOP_SDC) tools/synth.tcl $(TILE_VIEWS)/tdu_tile_SS.lib
	$(call synthesize,tdu,$(BUILD)/tdu/synth,$(TOP_SDC),$(RTL),$(TOP_LIBERTY),$(TOP_LEF),tdu_tile)

$(call results,tdu)/1_2_yosys.v: $(BUILD)/tdu/synth/tdu.v $(TOP_SDC) flow/tdu/config.mk $(HOOKS)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(BUILD)/tdu/synth/tdu.v $@
	cp $(TOP_SDC) $(call results,tdu)/1_2_yosys.sdc

top-floorplan: $(call results,tdu)/1_2_yosys.v
	$(call level_flow,tdu) floorplan

top-place: $(call results,tdu)/1_2_yosys.v
	$(call level_flow,tdu) place
	$(MAKE) -f flow/Makefile top-check

top-check:
	$(call level_flow,tdu) run RUN_SCRIPT=flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(call write_def,tdu,2_floorplan,floorplan)
	$(call write_def,tdu,3_place,placed)
	python3 flow/check_floorplan.py tdu $(BUILD)/tdu/floorplan.def $(BUILD)/tdu/placed.def $(TILE_VIEWS)/tdu_tile.lef

top-cts: $(call results,tdu)/1_2_yosys.v
	$(call level_flow,tdu) cts

top-final: $(call results,tdu)/1_2_yosys.v
	$(call level_flow,tdu) finish
	$(call publish,tdu)
	$(call level_flow,tdu) run RUN_SCRIPT=flow/scripts/top_bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMP_FILE=$(abspath $(BUILD)/tdu/final/power_sources.toml) > /dev/null
	grep '^sources' $(BUILD)/tdu/final/power_sources.toml | cut -c1-80
	cmp -s $(BUILD)/tdu/final/power_sources.toml signoff/tdu_bumps.toml || \
	  echo "bumps: the layout's list differs from signoff/tdu_bumps.toml; copy it there"
	$(MAKE) -f flow/Makefile final-image LEVEL=tdu IMAGE_LEFS='$(TILE_VIEWS)/tdu_tile.lef' FINAL_IMAGE_RESOLUTION=1.25

top-image:
	TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEF)' ADDITIONAL_LEFS='$(TILE_VIEWS)/tdu_tile.lef' IMAGE_DEF=$(BUILD)/tdu/placed.def \
	  IMAGE_OUT=$(BUILD)/tdu/placed.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/scripts/save_image.tcl > $(BUILD)/tdu/image.log 2>&1

# The routed level for the README, small enough to commit.
FINAL_IMAGE_RESOLUTION ?= 0.5
final-image:
	TECH_LEF=$(TECH_LEF) SC_LEF='$(CELL_LEF)' ADDITIONAL_LEFS='$(IMAGE_LEFS)' IMAGE_DEF=$(BUILD)/$(LEVEL)/final/$(LEVEL).def \
	  IMAGE_OUT=runs/$(LEVEL).png IMAGE_RESOLUTION=$(FINAL_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/scripts/save_image.tcl > $(BUILD)/$(LEVEL)/final_image.log 2>&1
	ls -l runs/$(LEVEL).png

# ECO
# The 968.75 MHz revision. Each level's routed database is repaired under the
# constraints that eco/timing.patch gives to a copy, with floorplan, macros,
# pins and clock tree as they are; the frozen results stay in place.
ECO := $(BUILD)/eco
ECO_PATCHED := constraints/tdu_tile/func.sdc constraints/tdu/func.sdc designs/tdu_tile.json designs/tdu.json
ECO_SETUP_MARGIN ?= 5

.PHONY: eco-src tile-eco top-eco eco

eco-src: $(ECO)/constraints/tdu/func.sdc

$(ECO)/constraints/tdu/func.sdc: eco/timing.patch $(ECO_PATCHED)
	rm -rf $(ECO)/constraints $(ECO)/designs
	mkdir -p $(ECO)
	cp -r --parents $(ECO_PATCHED) $(ECO)
	patch -s -d $(ECO) -p1 < eco/timing.patch

# $(call eco_flow,LEVEL) runs the layout flow's steps on the ECO variant, the
# top against the tile's ECO views.
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' $(ECO_HOOKS) \
	TILE_VIEWS=$(abspath $(ECO)/tdu_tile/views) TILE_FINAL=$(abspath $(ECO)/tdu_tile/final) MACRO_LEF_DIR=$(abspath $(BUILD)/lef) \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=eco FLOW_SDC=$(abspath $(ECO)/constraints/$(1)/func.sdc) \
	-o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/eco

# $(call eco_round,LEVEL,SETUP_MARGIN) repairs the routed level, reports and
# streams it, and copies it where sign-off reads it. Round 1 starts from the
# frozen database and each later round from the one before, which is kept as
# $(ECO)/LEVEL/roundN.odb.
ECO_ROUND ?= 1
eco_start = $(if $(filter 1,$(ECO_ROUND)),$(abspath $(call results,$(1)))/6_final.odb,$(abspath $(ECO)/$(1)/round$(shell expr $(ECO_ROUND) - 1).odb))

define eco_round
	$(if $(filter-out 1,$(ECO_ROUND)),cp $(call eco_results,$(1))/6_final.odb $(ECO)/$(1)/round$(shell expr $(ECO_ROUND) - 1).odb)
	rm -rf $(call eco_results,$(1)) $(BUILD)/$(1)/logs/asap7/$(1)/eco $(BUILD)/$(1)/reports/asap7/$(1)/eco $(BUILD)/$(1)/objects/asap7/$(1)/eco
	mkdir -p $(call eco_results,$(1))
	$(call eco_flow,$(1)) run RUN_SCRIPT=flow/scripts/eco_round.tcl RUN_LOG_NAME_STEM=eco_round \
	  ECO_START=$(call eco_start,$(1)) ECO_SDC=$(abspath $(ECO)/constraints/$(1)/func.sdc) \
	  ECO_SETUP_MARGIN=$(2) ECO_ROUND=$(ECO_ROUND) > /dev/null
	grep -E '^eco:|^worst slack|^tns' $(BUILD)/$(1)/logs/asap7/$(1)/eco/eco_round.log
	$(call eco_flow,$(1)) do-6_report do-gds > $(BUILD)/$(1)/eco_finish.log 2>&1
	mkdir -p $(ECO)/$(1)/final
	$(foreach kind,def gds v spef,cp $(call eco_results,$(1))/6_final.$(kind) $(ECO)/$(1)/final/$(1).$(kind) &&) true
	cp $(call eco_results,$(1))/6_1_fill.sdc $(ECO)/$(1)/final/$(1).sdc
	grep '^final:' $(BUILD)/$(1)/logs/asap7/$(1)/eco/6_report.log
	{ grep -E '^eco:|^worst slack|^tns' $(BUILD)/$(1)/logs/asap7/$(1)/eco/eco_round.log; \
	  grep '^final:' $(BUILD)/$(1)/logs/asap7/$(1)/eco/6_report.log; } > $(ECO)/$(1)/round$(ECO_ROUND).txt
endef

tile-eco: eco-src
	$(call eco_round,tdu_tile,$(ECO_SETUP_MARGIN))
	$(foreach corner,slow typical fast,$(call eco_flow,tdu_tile) run RUN_SCRIPT=flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) VIEW_STAGE=6_final VIEW_DIR=$(abspath $(ECO)/tdu_tile/views) TIMING_VIEWS=1 > /dev/null &&) true
	ls $(ECO)/tdu_tile/views

# Sign-off read the frozen top 20.6 ps worse than the layout's own extraction
# (runs L5 and S6), so the top's round aims 25 ps above zero.
top-eco: eco-src
	$(call eco_round,tdu,25)

# Rounds on both levels until flat timing meets the round's margin.
eco: eco-src
	THREADS=$(THREADS) bash flow/eco_rounds.sh

# Each level's ECO netlist against its frozen netlist, register by register.
.PHONY: eco-equiv eco-equiv-tile eco-equiv-top
eco-equiv: eco-equiv-tile eco-equiv-top

ECO_EQUIV_DIR ?= $(ECO)/equiv
ECO_TILE_NETLIST ?= $(ECO)/tdu_tile/final/tdu_tile.v
ECO_TOP_NETLIST ?= $(ECO)/tdu/final/tdu.v

eco-equiv-tile:
	$(call prove_netlists_equal,tdu_tile,$(ECO_EQUIV_DIR)/tdu_tile,$(BUILD)/tdu_tile/final/tdu_tile.v,$(ECO_TILE_NETLIST),$(PROOF_LIBERTY),core_clk)

eco-equiv-top:
	$(call prove_netlists_equal,tdu,$(ECO_EQUIV_DIR)/tdu,$(BUILD)/tdu/final/tdu.v,$(ECO_TOP_NETLIST),$(PROOF_LIBERTY) $(abspath $(TILE_VIEWS)/tdu_tile_SS.lib),core_clk cfg_clk)

# CHECKS
check-floorplan:
	python3 flow/check_floorplan.py tdu_tile $(BUILD)/tdu_tile/floorplan.def $(BUILD)/tdu_tile/placed.def
	python3 flow/check_floorplan.py tdu $(BUILD)/tdu/floorplan.def $(BUILD)/tdu/placed.def $(TILE_VIEWS)/tdu_tile.lef

# The tile through placement with its checks, the proof of its placed netlist,
# its views and the top's synthesis; ci-top also places the top.
ci: tile-place tile-equiv tile-views top-synth

ci-top: ci top-place

images: tile-image top-image

# TIMING REPORTS
# $(call report_timing,LEVEL,STAGE)
report_timing = $(call level_flow,$(1)) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(2) REPORT_STAGE=$(2)

tile-timing:
	$(call report_timing,tdu_tile,3_place) > /dev/null
	grep -E "^(worst|tns|setup)" $(BUILD)/tdu_tile/logs/asap7/tdu_tile/base/timing_3_place.log

top-timing:
	$(call report_timing,tdu,3_place) > /dev/null
	grep -E "^(worst|tns|setup)" $(BUILD)/tdu/logs/asap7/tdu/base/timing_3_place.log
