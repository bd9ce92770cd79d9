# Routing layers and their adjustments

# Most of the detailed router's work in run 8 was end-of-line and short markers on
# M2 above the middle channel. Leaving more of M2 and M3 to pin access moved a third of the
# M2 demand to M4 to M7 on run 14's tree-stage database, with overflow 0 and 4% more wire.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M8
