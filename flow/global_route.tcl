# LAYER ADJUSTMENTS
# The platform reserves a quarter of every layer for the detailed router,
# which the placer reads as well. Global routing takes less: M2 and M3 keep
# room for pin access among the cells, and the upper layers, which mostly
# carry the south-edge buses over the macros, give up little. M6 gives up
# nothing, since its last overflow was one track in one gcell at the foot of
# lane 0's tile (run 8b).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05
