# LAYER ADJUSTMENTS
# The platform reserves a quarter of every layer for the detailed router,
# which the placer reads as well. Global routing takes less: M2 and M3 keep
# room for pin access among the cells, and the upper layers, which mostly
# carry the south-edge buses over the macros, give up little. M6 gives up
# nothing: on run 8b the one edge left over its adjusted capacity after the
# repairs of this stage was an M6 edge at the foot of lane 0's tile, whose
# free tracks the router reported, and the detailed router finished M6 with
# no violation. With M6 at its full capacity (run 9a), the same placement
# and tree routed globally with no overflow, and then in detail with no
# violation. M2 gives up 12% rather than 15%, since with hold repair of
# missed ends only (run hold-1) one M2 edge ended a track over its adjusted
# capacity with free tracks left. At 12% (run hold-1b) global route ended
# with no overflow and detailed routing with no violation. M4 gives up 8%
# rather than 10%: on run 16 the timing repair of this stage left two
# horizontal edges beside the CSR two tracks over their adjusted capacity,
# with free tracks. M2 at 10% left one (trial 17a), M4 at 8% none (trial
# 17b), and detailed routing ended with no violation in all three.
set_global_routing_layer_adjustment M2 0.12
set_global_routing_layer_adjustment M3 0.18
set_global_routing_layer_adjustment M4 0.08
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.05

# TIMING REPAIR
source $::env(REPAIR_TOOL_TCL)

# HOLD AT GLOBAL ROUTE
# Hold is left to the routed ECO, which repairs it on extracted wires. On run
# 11 the repair at global route added 2,046 hold buffers on estimated wires,
# 1,629 of them on flop to flop paths, and took the layout to 10,338 against
# the limit of 10,000. The ECO sources this file too but has no such helper.
if {[info commands repair_timing_helper] ne "" && [info commands route_repair_timing_helper] eq ""} {
  rename repair_timing_helper route_repair_timing_helper
  proc repair_timing_helper {args} {
    route_repair_timing_helper -setup {*}$args
  }
}
