include = "signoff/tdu.limits.toml"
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

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_pct = [0, 40]            # west edge with the ingress

[[macro]]
name = "tdu_tile"
lef = "build/tdu_tile/views/tdu_tile.lef"
gds = "build/tdu_tile/final/tdu_tile.gds"
lib = { slow = "build/tdu_tile/views/tdu_tile_SS.lib", typical = "build/tdu_tile/views/tdu_tile_TT.lib", fast = "build/tdu_tile/views/tdu_tile_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in the domain it resets"
