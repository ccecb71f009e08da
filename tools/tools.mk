# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
TOOL_THREADS ?= 8

# LAYOUT HOOKS
# Steps that use the layout tool's own commands.
PNR_HOOKS := PRE_GLOBAL_PLACE_TCL=tools/pre_place.tcl POST_DETAIL_ROUTE_TCL=tools/post_route.tcl

# SYNTHESIS
# $(call synthesize,TOP,OUT,SDC,RTL,LIBERTY,LEF,BLACKBOXES)
# The netlist is OUT/TOP.v, with OUT/stages for the equivalence check.
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' \
	SYNTH_LIBERTY='$(5)' SYNTH_LEF='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; false)
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(2)/synth.log
endef

# EQUIVALENCE
# $(call prove_equal,TOP,DIR,NETLIST,RTL,LIBERTY,STAGES,CLOCKS,REMOVED_PORTS,CONSTANTS)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
define prove_equal
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/net.v
	cp -r $(6) $(2)/in/stages
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) \
	  $(foreach port,$(8),--remove-port $(port)) --findings $(2)/in/ref.findings \
	  -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(5),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]" \
	  "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(9))))}" \
	  "hints: ['in/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(2)/job.yaml
	cd $$(realpath $(2)) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status; }
endef

empty :=
space := $(empty) $(empty)
comma := ,

# SIMULATION
# $(call scan_shift,DIR,NETLISTS) runs tools/scan_shift.sh on the chain table
# and wrapper in DIR.
SIM_THREADS ?= 4
scan_shift = SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS) bash tools/scan_shift.sh $(1) $(2)

# VERSIONS
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(EQUIV_EXE) --version
	@$(SIM_EXE) --version

# ECO HOOKS
# The repair of a timing ECO round on the routed database.
ECO_HOOKS := ECO_REPAIR_TCL=tools/eco_repair.tcl

# $(call prove_netlists_equal,TOP,DIR,GOLDEN,CANDIDATE,LIBERTY,CLOCKS) proves
# two gate-level netlists equal, register by register, with macros and
# hardened blocks compared at their pins.
define prove_netlists_equal
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/golden.v
	cp $(4) $(2)/in/candidate.v
	cd $$(realpath $(2)) && { $(EQUIV_EXE) in/golden.v in/candidate.v --top $(1) $(foreach lib,$(5),--lib $(lib)) \
	  --paired $(foreach clock,$(6),--clock $(clock)) --threads $(TOOL_THREADS) --wall 1800 \
	  --report report.json --log eqcheck.log > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status; }
endef
