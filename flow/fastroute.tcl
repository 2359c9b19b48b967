# GLOBAL ROUTING RESOURCES
# Metal1 carries the cell pins and rails, so global routing leaves most of it to pin access. Metal2 and
# Metal3 are derated more than the upper layers to keep detailed routing short.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
