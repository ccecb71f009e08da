export DESIGN_NAME = tdu
export DESIGN_NICKNAME = tdu
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/tdu.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/tdu/func.sdc
export FLOW_SDC = constraints/tdu/func.sdc
export SCAN_EN_TIMED = 1

# ROUTED REPAIR
# Sign-off read the top's port paths about 10 ps worse than the layout's own
# extraction (run S5: -4.6 ps against +5.2), so repair after routing aims
# 20 ps above zero here.
export ROUTED_SETUP_MARGIN = 20

# The fill port's inputs cross a tile on M7 from the north edge. Sign-off read
# their driver into that wire about 76 ps where the layout read about 25 (runs
# S6 and L6), so the layout times them 25 ps inside their budget.
export LAYOUT_INPUT_MARGIN = 25

# LIBRARIES
# The tile enters as its abstract, its timing views from the routed tile and
# its GDS, from the folders that the make file passes.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TILE_VIEWS ?= build/tdu_tile/views
export TILE_FINAL ?= build/tdu_tile/final
export ADDITIONAL_GDS = $(TILE_FINAL)/tdu_tile.gds
export ADDITIONAL_LEFS = $(TILE_VIEWS)/tdu_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/tdu_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/tdu_tile_FF.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The die follows the tile edge T (top_size.tcl): (4T + 3c + K) x (2T + S + 2m)
# with these channels c, east strip K, spine S and pin margin m, in um.
export PRE_FLOORPLAN_TCL = flow/scripts/top_size.tcl
export TILE_CHANNEL = 11.664
export STRIP_WIDTH = 54.0
# The spine is 99.9 um, not the plan's 80: about 3,500 nets cross its middle,
# where the plan counted 2,000, and at 80 um global routing found the middle
# 250 um of the spine short of horizontal tracks over its whole height.
export SPINE_HEIGHT = 99.90
export PIN_MARGIN = 2.16
export KEEP_OUT = 50.0
export MACRO_PLACEMENT_TCL = flow/scripts/top_floorplan.tcl
export PDN_TCL = flow/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export MACRO_ORIENTATIONS = R0 MX

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_IO_PLACEMENT_TCL = flow/scripts/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/post_place.tcl
export SCAN_CHAINS = core_clk:16 core_clk:17 cfg_clk:18
export SCAN_START_TILE = 1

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
# At 99.9 um the global route still reported 20,687 overflow with the
# platform's layer adjustment (L7), at the tile pin edges on M2 and in the
# spine on M6, where the detailed router then found tracks and left no
# violation. top_fastroute.tcl plans with the tracks that are there (L10:
# 1,524, M2 653 and M6 577 at tile pin edges, 0 router violations).
export FASTROUTE_TCL = flow/scripts/top_fastroute.tcl
# Filler only: decap cells put in after routing can break spacing to wires.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export PRE_FINAL_REPORT_TCL = flow/scripts/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = flow/scripts/final_report.tcl
