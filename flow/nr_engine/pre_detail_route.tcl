# Signals on M2 to M7

# Global routing offered M8 at no capacity (fastroute.tcl); the detailed router takes its
# top layer from the same setting, so we lower it again before it runs.
set_routing_layers -signal M2-M7 -clock M4-M7
