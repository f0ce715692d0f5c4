# HOLD REPAIR
# By default laypnr's hold repair also pads ends that already meet the hold
# margin. On run 10 that took 3,228 hold buffers at global route for 76 ends
# under the margin. -hold_missed_only repairs the ends under the margin alone.
# The routed ECO, which also reads the layer settings that source this file,
# has no such helper and passes the option itself.
if {[info commands repair_timing_helper] ne "" && [info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
