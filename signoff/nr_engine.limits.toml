# nr_engine: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each tile holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0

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

# west stream, from a near neighbor
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]

# east stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.5]

# clock, reset, test and scan pins, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# outline at RTL freeze: the tile row with its channels, the feeder band and the RAM row
[[goal]]
figure = "die_area_um2"
max = 235000

[[goal]]
figure = "bench_group_cycles"      # cycles per group pass of one tile, from the sustained workload
max = 2000
