# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 where the spine and strip have rows, M7 straps across the
# whole die, over the tiles too, and a dense M8 and M9 mesh for the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 straps stay under 1.805 um, where the two-cut rule starts, and
# take about a third of each layer a rail. Straps of 1.6 um at a 25 um pitch
# dropped 2.7% between the bumps and the tiles, against the top's 2%.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The stack from the rails to M7 gets the same cut pitch as the tiles' V6
# arrays below: by default its V6 cuts stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays between M8 and M9 break the deck's spacing. Full
# arrays at every crossing held 2.8 million cuts and slowed the sign-off grid
# and rule checks; each crossing gets at most 4 x 4 cuts instead, which carry
# its share of a bump's current with a drop far below the straps' own.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# TILE GRID
# The tiles' supply pins are their M6 straps; the top's M7 straps cross them.
# The default V6 arrays put cuts 34 nm apart where the deck wants 45, hence
# the cut pitch.
define_pdn_grid -name tiles -macro -cells tdu_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
