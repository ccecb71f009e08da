# DESIGN REPAIR
# Wire length is cut only here, on the placement, at the length at which an
# unbuffered M4 wire behind a BUFx4 reaches the tiles' lowest pin slew limit at
# SS. Routed nets are repaired for slew and load alone.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
