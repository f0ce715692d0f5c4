# One corner and one mode of the final layout: the slack of every macro clock
# gate's enable, setup at SS or hold at FF, worst by macro kind.
foreach library $::env(GATE_LIBS) {
  read_liberty $library
}
foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
read_def $::env(GATE_DEF)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

# MACRO GATES
array set kinds {
  route   {*.u_route.u_gate.u_icg}
  health  {*.u_health.u_*_gate.u_icg}
  fifo    {u_beat_fifo.*.u_*_gate.u_icg}
  replay  {u_replay.u_queue_*.u_*_gate.u_icg}
  flow    {u_replay.u_flow_state.u_*_gate.u_icg}
}
set delay [expr {$::env(GATE_CHECK) eq "setup" ? "max" : "min"}]
set total 0
foreach kind {route health fifo replay flow} {
  set gates [get_cells -hierarchical $kinds($kind)]
  set worst 1e9
  set worst_gate ""
  foreach gate $gates {
    set slack [get_property [get_pins [get_full_name $gate]/ENA] slack_${delay}]
    if {$slack eq "" || $slack eq "INF"} {
      puts "UNTIMED [get_full_name $gate]/ENA"
      continue
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_gate [get_full_name $gate]
    }
  }
  incr total [llength $gates]
  puts [format "GATES %-7s %3d %10.1f %s" $kind [llength $gates] $worst $worst_gate]
}
puts "TOTAL $total"
