include = ["signoff/tdu.limits.toml", "signoff/tdu_design.toml", "signoff/tdu_bumps.toml"]
name = "tdu_eco"
design = "build/eco/designs/tdu.json"
patience = 4

[files]
synth = "build/tdu/synth/tdu.v"
def = "build/eco/tdu/final/tdu.def"
gds = "build/eco/tdu/final/tdu.gds"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/tdu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu/shift.sdc"]

[[macro]]
name = "tdu_tile"
lef = "build/eco/tdu_tile/views/tdu_tile.lef"
gds = "build/eco/tdu_tile/final/tdu_tile.gds"
lib = { slow = "build/eco/tdu_tile/views/tdu_tile_SS.lib", typical = "build/eco/tdu_tile/views/tdu_tile_TT.lib", fast = "build/eco/tdu_tile/views/tdu_tile_FF.lib" }

[frozen]
start = "build/tdu/final/tdu.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 968.75 MHz revision is a timing ECO on the routed top: cells may be resized, swapped to another threshold voltage or buffered, while floorplan, macros, pins and clock tree stay as signed off"

[[goal]]
figure = "period_ns"
max = 1.0323                   # 968.75 MHz

[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0                      # cells added, removed, resized or moved, of the level's instances
