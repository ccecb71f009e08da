# Clock wires run on M5 and above, so they are estimated at M5's resistance
# rather than the platform's average for clock nets.
set_wire_rc -clock -layer M5
