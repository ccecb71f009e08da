include = ["signoff/tdu_tile.limits.toml", "signoff/tdu_tile_design.toml"]
design = "designs/tdu_tile.json"

[files]
synth = "build/tdu_tile/synth/tdu_tile.v"
def = "build/tdu_tile/final/tdu_tile.def"
gds = "build/tdu_tile/final/tdu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_tile/shift.sdc"]
