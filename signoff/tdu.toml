include = ["signoff/tdu.limits.toml", "signoff/tdu_design.toml", "signoff/tdu_bumps.toml"]
design = "designs/tdu.json"
patience = 4

[files]
synth = "build/tdu/synth/tdu.v"
def = "build/tdu/final/tdu.def"
gds = "build/tdu/final/tdu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu/shift.sdc"]

[[macro]]
name = "tdu_tile"
lef = "build/tdu_tile/views/tdu_tile.lef"
gds = "build/tdu_tile/final/tdu_tile.gds"
lib = { slow = "build/tdu_tile/views/tdu_tile_SS.lib", typical = "build/tdu_tile/views/tdu_tile_TT.lib", fast = "build/tdu_tile/views/tdu_tile_FF.lib" }
