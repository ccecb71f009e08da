# Walker tile, hardened once and placed eight times in the top.
kind = "block"
kit = "asap7"
cells = 44000                  # twice the tile estimate of 22,000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 1.0              # the tile's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.5
fakeram7_256x32 = 1.0

[[goal]]
figure = "die_area_um2"
max = 19471                    # outline frozen at RTL freeze: 139.536 um square, 54% starting utilization
