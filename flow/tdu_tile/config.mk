export DESIGN_NAME = tdu_tile
export DESIGN_NICKNAME = tdu_tile
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/tdu_tile.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/tdu_tile/func.sdc
export FLOW_SDC = constraints/tdu_tile/func.sdc
export SCAN_EN_TIMED = 1

# LIBRARIES
# LVT first, so the tree and the flops are LVT; SLVT only for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TILE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export MACRO_LEF_DIR ?= build/lef
export ADDITIONAL_LEFS = $(foreach macro,$(filter-out fakeregfile_128x64,$(TILE_MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(MACRO_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The tile's edge is fixed at the frozen netlist's size for 54% utilization at
# the start (tile_size.tcl).
export TILE_EDGE = 139.536
export PRE_FLOORPLAN_TCL = flow/scripts/tile_size.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/tile_macros.tcl
export PDN_TCL = flow/scripts/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = flow/scripts/tile_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/post_place.tcl
export SCAN_CHAINS = core_clk:0 core_clk:1
export MACRO_ORIENTATIONS = R0 MY

# DESIGN REPAIR
# Slew and load limits are the libraries' and the views', as sign-off judges
# them, with 10% kept in hand for the spread between the global route's
# estimate and extraction. MAX_WIRE_LENGTH is the length of M4 at which the
# far-end slew behind a BUFx4 at SS reaches 217 ps, the lowest pin limit of
# either level (specification, Cell counts).
export PRE_RESIZE_TCL = flow/scripts/pre_resize.tcl
export MAX_WIRE_LENGTH = 200
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# ROUTING AND FINISH
# Filler only: decap cells put in after routing can break spacing to wires.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export POST_FINAL_REPORT_TCL = flow/scripts/final_report.tcl
