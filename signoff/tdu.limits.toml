# Decoder top: crossbar, dispatcher, fill engine, merge unit and register port around eight tiles.
kind = "block"
kit = "asap7"
cells = 36000                  # twice the top's own estimate of 18,000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0               # register port, 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["trc_*"]               # trace ingress, west edge, PCS adjacent
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["fill_*"]              # AXI4 read port, north edge, DRAM controller across the die
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["res_*"]               # AXI4-Stream results, east edge
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["cfg_*"]               # register port, south edge, on cfg_clk
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_branches_per_kcycle"
min = 6400                     # 6.4 branches a cycle at line rate

[[goal]]
figure = "bench_max_remote_fetch_cycles"
max = 10                       # uncontended remote line fetch, request to last beat

[[goal]]
figure = "die_area_um2"
max = 248112                   # outline frozen at RTL freeze: 647.136 x 383.4 um around the tiles
