# global routing capacity kept back per layer, for the detailed router's pin access and vias
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

