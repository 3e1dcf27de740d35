# capacity held back per layer; M2 also carries the pin access of every cell
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_routing_layers -signal M2-M5
set_routing_layers -clock M2-M5

# repair at global route to the margins of the repair after the tree
set ::env(SETUP_SLACK_MARGIN) $::env(FIELD_REPAIR_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(FIELD_REPAIR_HOLD_MARGIN)
