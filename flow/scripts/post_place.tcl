# Setup repair at placement, so that placed timing shows what the netlist and
# floorplan reach; hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
optimize_mirroring
estimate_parasitics -placement
