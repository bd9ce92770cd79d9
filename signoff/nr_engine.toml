# Sign-off of the engine's top level
include = ["signoff/nr_engine.limits.toml", "signoff/nr_engine.power.toml"]
design = "design.json"
patience = 4

# The ECO stage's result, which make signoff signs; -D variant=base reads the flow's routed
# database before the ECO stage.
[vars]
variant = "eco"

[files]
synth = "build/nr_engine/results/asap7/nr_engine/base/1_2_yosys.v"
odb = "build/nr_engine/results/asap7/nr_engine/$variant/6_final.odb"
gds = "build/nr_engine/results/asap7/nr_engine/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/nr_engine/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nr_engine/constraints.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# rst_n is asynchronous to clk. In func it reaches only the two-stage synchronizer; in shift
# the synchronizer is bypassed and the tester drives rst_n on the clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_control.synchronizer.first_n"]
modes = ["func"]
reason = "asynchronous reset into the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by our own layout script after floorplan"

# The hardened tile, by its released views, which the top is built against; the tile's
# sign-off holds them to the views written again from its routed database
[[macro]]
name = "nr_tile"
lef = "views/nr_tile.lef"
gds = "build/nr_tile/results/asap7/nr_tile/base/6_final.gds"
lib = { slow = "views/nr_tile_slow.lib", typical = "views/nr_tile_typical.lib", fast = "views/nr_tile_fast.lib" }

# Resets in traffic on both streams, each followed by a beat offered on the first edge that can
# take it. design.json already lists the twelve runs that a bench may have.
[[extra_bench]]
top = "nr_engine_tb"
files = ["tb/nr_engine_tb.sv"]
plusargs = ["+test=reset_traffic +seed=3"]

# Resets of two and three edges that cut feeder reads in flight, each followed by a checked pass
[[extra_bench]]
top = "nr_engine_tb"
files = ["tb/nr_engine_tb.sv"]
plusargs = ["+test=feeder_reset"]

# Committed views against those that make handoff has just built
[[rebuilt]]
committed = "views/nr_engine.lef"
built = "build/handoff/nr_engine/nr_engine.lef"

[[rebuilt]]
committed = "views/nr_engine_slow.lib"
built = "build/handoff/nr_engine/nr_engine_slow.lib"

[[rebuilt]]
committed = "views/nr_engine_fast.lib"
built = "build/handoff/nr_engine/nr_engine_fast.lib"
