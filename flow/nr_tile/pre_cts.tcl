# Clock wires on M5

# The platform estimates clock wires at 51 ohm/um, and M5, where the tree runs, has 19.
# With the estimate the builder picked BUFx24 throughout and the gated branches spread by
# 68 ps at SS.
set_wire_rc -clock -layer M5
