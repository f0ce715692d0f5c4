# HOLD BUFFER NEED
# Environment: NEED_DB (routed database), NEED_LIBS (one corner's Liberty
# files), NEED_SPEF, NEED_SDC (one mode), NEED_CHAINS (chain list of the
# census), NEED_OUT (one line a chain).
foreach lib $::env(NEED_LIBS) {
  read_liberty $lib
}
read_db $::env(NEED_DB)
read_spef $::env(NEED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NEED_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
report_worst_slack -min -digits 2

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# CHAINS
# A chain's removal is estimated at each of its last buffers as the hold
# slack there less the earliest delay from the head's input to that output.
# The worst of these is the chain's estimate; an unconstrained chain has
# none.
set in [open $::env(NEED_CHAINS)]
set out [open $::env(NEED_OUT) w]
puts $out "# class\thead\tbuffers\tslack\tdelay\testimate"
set missing 0
while {[gets $in line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] class head count driver loads leaves members
  set head_pin [get_pins -quiet $head/A]
  if {[llength $head_pin] != 1} {
    puts "hold_need: $head/A is missing"
    incr missing
    continue
  }
  set head_arrival [get_property $head_pin arrival_min]
  set worst ""
  foreach leaf [split $leaves ,] {
    set leaf_pin [get_pins -quiet $leaf/Y]
    if {[llength $leaf_pin] != 1} {
      puts "hold_need: $leaf/Y is missing"
      incr missing
      continue
    }
    set slack [get_property $leaf_pin slack_min]
    set arrival [get_property $leaf_pin arrival_min]
    if {![finite $slack] || ![finite $arrival] || ![finite $head_arrival]} {
      continue
    }
    set delay [expr {$arrival - $head_arrival}]
    if {$worst eq "" || $slack - $delay < [lindex $worst 2]} {
      set worst [list $slack $delay [expr {$slack - $delay}]]
    }
  }
  if {$worst eq ""} {
    puts $out [join [list $class $head $count - - -] \t]
  } else {
    puts $out [join [list $class $head $count {*}[lmap value $worst { format %.2f $value }]] \t]
  }
}
close $in
close $out
if {$missing > 0} {
  error "hold_need: $missing chain pins are missing from the database"
}
