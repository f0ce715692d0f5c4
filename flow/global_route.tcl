# LAYER ADJUSTMENTS
# The platform reserves a quarter of every layer for the detailed router,
# which the placer reads as well. Global routing takes less: M2 and M3 keep
# room for pin access among the cells, and the upper layers, which mostly
# carry the south-edge buses over the macros, give up little. The remaining
# overflow sat over the health macro east of the spine, on M6.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
