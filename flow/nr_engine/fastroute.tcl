# Routing layers and their adjustments

set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M8
