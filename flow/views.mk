include flow/Makefile

.PHONY: views views-check

VIEWS ?= $(BUILD)/views
VIEW_SOURCE ?= $(BUILD)
VIEW_THREADS ?= 4
STA ?= sta
VIEW_REVISIONS := base eco
VIEW_LEVELS := tdu_tile tdu
VIEW_CORNERS := SS TT FF
VIEW_SUPPLY_LAYER := M9
VIEW_KEEP_OUT := $(shell sed -nE 's/^export KEEP_OUT = //p' flow/tdu/config.mk)
VIEW_OPEN_LAYERS := M1 M2 M3 M4 M5 M6 M7

# The specification's constraints, without the layout's own margins.
VIEW_ENV := env -u SCAN_EN_TIMED -u LAYOUT_INPUT_MARGIN -u TIMING_VIEWS

# INPUTS
# For the recipes of views-REVISION-LEVEL and views-check-REVISION-LEVEL.
revision = $(word 1,$(subst -, ,$*))
level = $(word 2,$(subst -, ,$*))
eco_dir = $(if $(filter eco,$(revision)),eco/)
view_final = $(VIEW_SOURCE)/$(eco_dir)$(level)/final
view_db = $(VIEW_SOURCE)/$(level)/results/asap7/$(level)/$(revision)/6_final.odb
view_tile_views = $(VIEW_SOURCE)/$(eco_dir)tdu_tile/views
view_func_sdc = $(if $(filter eco,$(revision)),$(VIEW_SOURCE)/eco/constraints,constraints)/$(level)/func.sdc
view_shift_sdc = constraints/$(level)/shift.sdc
view_dir = $(VIEWS)/$(revision)/$(level)
view_logs = $(VIEWS)/logs/$(revision)/$(level)

# $(call view_liberty,CORNER): the kit's cells, with the SRAMs in the tile and
# the tile's own view of that corner in the top.
view_liberty = $(call cell_liberty,LVT,$(1)) $(call cell_liberty,RVT,$(1)) $(call cell_liberty,SLVT,$(1)) \
	$(if $(filter tdu_tile,$(level)),$(MACRO_LIBERTY),$(view_tile_views)/tdu_tile_$(1).lib)

# $(call view_run,SCRIPT,LOG,SETTINGS) runs a script of flow/scripts in the
# layout tool, and $(call view_sta,...) in the timer, showing its result lines.
view_run = { $(3) $(VIEW_ENV) $(PNR_EXE) -threads $(VIEW_THREADS) -exit flow/scripts/$(1).tcl > $(2) 2>&1 || \
	{ tail -20 $(2); false; }; }
view_sta = { $(3) $(VIEW_ENV) $(STA) -no_init -no_splash -exit flow/scripts/$(1).tcl > $(2) 2>&1; status=$$?; \
	grep '^views:' $(2) || tail -5 $(2); [ $$status -eq 0 ]; }

# VIEWS
VIEW_TARGETS := $(foreach revision,$(VIEW_REVISIONS),$(foreach level,$(VIEW_LEVELS),views-$(revision)-$(level)))

views: $(VIEW_TARGETS)

.PHONY: $(VIEW_TARGETS)
$(VIEW_TARGETS): views-%:
	rm -rf $(view_dir) $(view_logs)
	mkdir -p $(view_dir) $(view_logs)
	$(foreach kind,gds v spef def,cp $(view_final)/$(level).$(kind) $(view_dir)/$(level).$(kind) &&) true
	cp $(view_db) $(view_dir)/$(level).odb

# timing models and clock reference, one corner a session
	sed '/set_driving_cell/d' $(view_func_sdc) > $(view_logs)/func_model.sdc
	@echo "views: $(revision) $(level), timing models at $(VIEW_CORNERS)"
	@$(foreach corner,$(VIEW_CORNERS),$(call view_run,views_liberty,$(view_logs)/liberty_$(corner).log, \
	  VIEW_LIBERTY='$(call view_liberty,$(corner))' VIEW_DB=$(view_db) VIEW_SDC=$(view_logs)/func_model.sdc \
	  VIEW_SPEF=$(view_final)/$(level).spef VIEW_LIBRARY=$(level)_$(corner) VIEW_OUT=$(view_dir)/$(level)_$(corner).lib) && \
	  $(call view_run,views_reference,$(view_logs)/reference_$(corner).log, \
	  VIEW_LIBERTY='$(call view_liberty,$(corner))' VIEW_DB=$(view_db) VIEW_SDC=$(view_func_sdc) \
	  VIEW_SPEF=$(view_final)/$(level).spef VIEW_CORNER=$(corner) VIEW_OUT=$(view_logs)/reference_$(corner).txt) &&) true
	cat $(foreach corner,$(VIEW_CORNERS),$(view_logs)/reference_$(corner).txt) > $(view_dir)/$(level)_clock_arrival.txt

# constraints of each mode
	@echo "views: $(revision) $(level), constraints from $(view_func_sdc) and $(view_shift_sdc)"
	@$(foreach mode,func shift,$(call view_run,views_sdc,$(view_logs)/sdc_$(mode).log, \
	  VIEW_SLOW_LIBERTY='$(call view_liberty,SS)' VIEW_DB=$(view_db) \
	  VIEW_SPEF=$(view_final)/$(level).spef VIEW_SDC=$(view_$(mode)_sdc) VIEW_OUT=$(view_dir)/$(level)_$(mode).sdc) &&) true

# abstract
	$(if $(filter tdu_tile,$(level)),cp $(view_tile_views)/tdu_tile.lef $(view_dir)/tdu_tile.lef)
	@$(if $(filter tdu,$(level)),$(call view_run,views_abstract,$(view_logs)/abstract.log, \
	  VIEW_DB=$(view_db) VIEW_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) VIEW_KEEP_OUT=$(VIEW_KEEP_OUT) \
	  VIEW_OPEN_LAYERS='$(VIEW_OPEN_LAYERS)' VIEW_OUT=$(view_dir)/$(level).lef))
	@grep -h '^views: V' $(view_logs)/*.log || true
	ls $(view_dir)

# READ-BACK
# Every view is read as an integrator would: the abstract in the layout tool
# with the kit's LEFs and one instance placed, each Liberty in the timer
# through a wrapper with one instance, the constraints with the netlist and
# parasitics, and the top through its own Liberty against its port budgets,
# setup at SS and hold at FF.
VIEW_CHECK_TARGETS := $(foreach revision,$(VIEW_REVISIONS),$(foreach level,$(VIEW_LEVELS),views-check-$(revision)-$(level)))
VIEW_FILES = $(addprefix $(view_dir)/$(level),.gds .lef .v .spef .def .odb _func.sdc _shift.sdc _clock_arrival.txt \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib))
check_logs = $(VIEWS)/check/$(revision)/$(level)
view_check = $(if $(filter tdu,$(level)),$(if $(filter SS,$(1)),setup,$(if $(filter FF,$(1)),hold,none)),none)
view_reference = $$(awk '$$2 == "$(1)" { print $$1 " " $$3 }' $(view_dir)/$(level)_clock_arrival.txt)
keep_out_check = $(if $(filter tdu,$(level)),CHECK_KEEP_OUT=$(VIEW_KEEP_OUT) CHECK_OPEN_LAYERS='$(VIEW_OPEN_LAYERS)')
port_driver = $(filter %INVBUF_LVT_$(1)_nldm_220122.lib.gz,$(call cell_liberty,LVT,$(1)))

views-check: $(VIEW_CHECK_TARGETS)

.PHONY: $(VIEW_CHECK_TARGETS)
$(VIEW_CHECK_TARGETS): views-check-%:
	rm -rf $(check_logs) && mkdir -p $(check_logs)
	@for file in $(VIEW_FILES); do [ -s $$file ] || { echo "views: missing or empty $$file"; exit 1; }; done
	@echo "views: $(revision) $(level), $(words $(VIEW_FILES)) files"

# abstract in the layout tool
	@$(call view_run,views_read_lef,$(check_logs)/lef.log, \
	  CHECK_TECH_LEF=$(TECH_LEF) CHECK_CELL_LEF='$(CELL_LEF)' CHECK_LEF=$(view_dir)/$(level).lef CHECK_MACRO=$(level) \
	  CHECK_DEF=$(check_logs)/place.def CHECK_PINS=$(check_logs)/lef_pins.txt \
	  CHECK_SUPPLY_LAYERS='$(if $(filter tdu,$(level)),$(VIEW_SUPPLY_LAYER))' $(keep_out_check))
	@grep '^views:' $(check_logs)/lef.log

# the same read-back fails on an abstract that obstructs M7 over the keep-out
	$(if $(filter tdu,$(level)),awk -v size=$(VIEW_KEEP_OUT) '/^ *SIZE / {width = $$2} \
	  /^ *OBS *$$/ {print; print "    LAYER M7 ;"; print "      RECT " width - size " 0 " width " " size " ;"; next} {print}' \
	  $(view_dir)/$(level).lef > $(check_logs)/keep_out_closed.lef)
	@$(if $(filter tdu,$(level)),! $(call view_run,views_read_lef,$(check_logs)/lef_keep_out_closed.log, \
	  CHECK_TECH_LEF=$(TECH_LEF) CHECK_CELL_LEF='$(CELL_LEF)' CHECK_LEF=$(check_logs)/keep_out_closed.lef CHECK_MACRO=$(level) \
	  CHECK_DEF=$(check_logs)/place_closed.def CHECK_PINS=$(check_logs)/lef_pins_closed.txt CHECK_SUPPLY_LAYERS= $(keep_out_check)) \
	  && grep -q 'shapes below M8 in the keep-out' $(check_logs)/lef_keep_out_closed.log \
	  && echo "views: an abstract closed over the keep-out fails as it must")

# each Liberty in the timer
	python3 flow/views_wrapper.py --top $(level) --out $(check_logs)/wrapper.v $(view_dir)/$(level).v
	@$(foreach corner,$(VIEW_CORNERS),$(call view_sta,views_read_liberty,$(check_logs)/liberty_$(corner).log, \
	  CHECK_LIBERTY='$(call port_driver,$(corner)) $(view_dir)/$(level)_$(corner).lib' CHECK_WRAPPER=$(check_logs)/wrapper.v \
	  CHECK_MACRO=$(level) CHECK_PINS=$(check_logs)/lef_pins.txt CHECK_CORNER=$(corner) CHECK_SDC=$(view_func_sdc) \
	  CHECK_TIMING=$(call view_check,$(corner)) CHECK_REFERENCE="$(call view_reference,$(corner))") &&) true

# the functional constraints' reference pins against each corner's mean
	@$(foreach corner,$(VIEW_CORNERS),$(call view_sta,views_reference_distance,$(check_logs)/reference_$(corner).log, \
	  CHECK_LIBERTY='$(call view_liberty,$(corner))' CHECK_NETLIST=$(view_dir)/$(level).v CHECK_MACRO=$(level) \
	  CHECK_SPEF=$(view_dir)/$(level).spef CHECK_SDC=$(view_dir)/$(level)_func.sdc CHECK_CORNER=$(corner) \
	  CHECK_REFERENCE="$(call view_reference,$(corner))") &&) true

# constraints of each mode in the timer
	@$(foreach mode,func shift,$(call view_sta,views_read_sdc,$(check_logs)/sdc_$(mode).log, \
	  CHECK_LIBERTY='$(call view_liberty,SS)' CHECK_NETLIST=$(view_dir)/$(level).v CHECK_MACRO=$(level) \
	  CHECK_SPEF=$(view_dir)/$(level).spef CHECK_SDC=$(view_dir)/$(level)_$(mode).sdc) &&) true
