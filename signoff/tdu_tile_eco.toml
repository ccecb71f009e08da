include = ["signoff/tdu_tile.limits.toml", "signoff/tdu_tile_design.toml"]
name = "tdu_tile_eco"
design = "build/eco/designs/tdu_tile.json"

[files]
synth = "build/tdu_tile/synth/tdu_tile.v"
def = "build/eco/tdu_tile/final/tdu_tile.def"
gds = "build/eco/tdu_tile/final/tdu_tile.gds"

[[mode]]
name = "func"
sdc = ["build/eco/constraints/tdu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_tile/shift.sdc"]

[frozen]
start = "build/tdu_tile/final/tdu_tile.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 968.75 MHz revision is a timing ECO on the routed tile: cells may be resized, swapped to another threshold voltage or buffered, while floorplan, pins and clock tree stay as signed off"

[[goal]]
figure = "period_ns"
max = 1.0323                   # 968.75 MHz

[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0                      # cells added, removed, resized or moved, of the level's instances
