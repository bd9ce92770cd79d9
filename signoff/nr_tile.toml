# Sign-off of the hardened tile
include = "signoff/nr_tile.limits.toml"
design = "designs/nr_tile.json"
patience = 3

[files]
synth = "build/nr_tile/results/asap7/nr_tile/base/1_2_yosys.v"
odb = "build/nr_tile/results/asap7/nr_tile/base/6_final.odb"
gds = "build/nr_tile/results/asap7/nr_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/nr_tile/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nr_tile/constraints.sdc"]

# tile ports: 40% of the period each way; west inputs may arrive 30 ps early for neighbour skew
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by our own layout script after floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's south pins carry test_mode like every column's; the tile's clock gates take scan_en and it has no reset synchronizer to bypass, so nothing inside reads it"

# The tile's output path on its own ports, where the data of an empty chain slot and the
# slot owners can be seen. design.json already lists the twelve runs that a bench may have.
[[extra_bench]]
top = "nr_tile_tb"
files = ["tb/nr_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=3 +seed=2", "+tile=7 +seed=3"]

# Committed views against those that make handoff has just built
[[rebuilt]]
committed = "views/nr_tile.lef"
built = "build/handoff/nr_tile/nr_tile.lef"

[[rebuilt]]
committed = "views/nr_tile_slow.lib"
built = "build/handoff/nr_tile/nr_tile_slow.lib"

[[rebuilt]]
committed = "views/nr_tile_fast.lib"
built = "build/handoff/nr_tile/nr_tile_fast.lib"

[[rebuilt]]
committed = "views/nr_tile_typical.lib"
built = "build/handoff/nr_tile/nr_tile_typical.lib"

# The tile's clock latency, which the top's tree is built to
[[rebuilt]]
committed = "views/nr_tile_clock.tcl"
built = "build/handoff/nr_tile/nr_tile_clock.tcl"
