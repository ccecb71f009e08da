[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_pct = [0, 40]            # west edge with the ingress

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

[[allow]]
what = "constant_output"
names = ["fill_araddr[0]", "fill_araddr[1]", "fill_araddr[2]", "fill_araddr[3]", "fill_araddr[4]"]
reason = "fills read whole 32-byte lines, so the line address's low five bits are 0 (silverweed-tdu interfaces, Top ports)"

[[allow]]
what = "constant_output"
names = ["fill_arlen", "fill_arsize", "fill_arburst", "fill_arid[3]"]
reason = "every fill is one two-beat INCR burst of 16-byte beats, and the ID is the bank number, 0 to 7 (silverweed-tdu interfaces, Top ports)"

[[allow]]
what = "constant_output"
names = ["res_tkeep[0]", "res_tkeep[1]", "res_tkeep[2]", "res_tkeep[3]", "res_tkeep[4]", "res_tkeep[5]", "res_tkeep[6]", "res_tkeep[7]"]
reason = "every transfer carries at least one whole 8-byte record, so its low eight byte enables are always 1 (silverweed-tdu interfaces, Top ports)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "no register has write bits 15:10: the control register uses bits 1:0, the coverage registers 9:0 and the window base 31:16 (silverweed-tdu interfaces, Register map)"

[[allow]]
what = "unread_input"
names = ["fill_rid[3]"]
reason = "read IDs are bank numbers, 0 to 7, since the fill port issues no other ID (silverweed-tdu interfaces, Top ports)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_cfg.link_req", "u_regport.u_core.link_ack", "u_regport.u_core.missing"]
reason = "the register port's four-phase handshake, request to core_clk and acknowledge back to cfg_clk, and the configuration-missing flag to cfg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_cfg.link_access", "u_regport.u_cfg.link_we", "u_regport.u_cfg.link_addr", "u_regport.u_cfg.link_wdata", "u_regport.u_cfg.link_decode_en", "u_regport.u_cfg.link_cov_en", "u_regport.u_cfg.link_cov_base"]
reason = "held on the cfg_clk side from before the request rises until the acknowledge returns; the core side takes them only when the request's synchroniser output starts a transfer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_core.link_rdata"]
reason = "held on the core_clk side while the acknowledge is high; the cfg_clk side takes it only when the acknowledge's synchroniser output finishes the transfer"
