# nr_tile: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000-cell tile

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per rail; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: 1:2 at 58% starting utilization, 68.04 x 136.08 um
[[goal]]
figure = "die_area_um2"
max = 9300
