# Timing after detailed routing, on extracted parasitics. Global routing
# foretold the top's port paths about 35 ps too well, and hold buffers that it
# put on a tile's scan output kept 158 ps more hold than needed and cost 14.5 ps
# of setup. The router's own repair takes such buffers out, resizes, routes
# again and undoes a round that loses.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# The flow clears HOLD_SLACK_MARGIN before routing, so its 10 ps stand here.
# A level's configuration may ask for more setup margin (ROUTED_SETUP_MARGIN).
set setup_margin 5
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
    set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin 10 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
