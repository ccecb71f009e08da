# DESIGN REPAIR
# Wire length is cut only here, on the placement, at the length at which an
# unbuffered M4 wire behind a BUFx4 reaches the tiles' lowest pin slew limit at
# SS. Routed nets are repaired for slew and load alone.
estimate_parasitics -placement

# The functional constraints hold test_mode at 0 and the shift constraints at
# 1. Repair leaves a constant net's slew alone, but sign-off judges it, so its
# tree is repaired as a timed net.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
