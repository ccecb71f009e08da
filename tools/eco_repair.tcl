# Timing ECO on the routed database, with the router's own repair. Only
# sizes, threshold swaps, buffers and pin swaps are allowed, and no cell is
# moved for wires, so the logic stays provable against the frozen netlist and
# the clock tree stays as built. The last-gasp pass is left out because it
# changes the clock tree, and hold repair touches only the ends that miss its
# margin, since the period does not move hold. The repair's own limit rounds
# are left out too: at the top they buffered 664 nets into the tiles whose
# slews sign-off passes, and the period does not move slew or capacitance.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin 10 -skip_design \
    -repair_args {-sequence {size vt_swap buffer unbuffer swap} -skip_last_gasp -skip_gate_cloning} \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
