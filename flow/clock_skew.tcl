# LEAF VT BALANCE
# The builder sizes the gate copies by load, and a few small groups behind
# a strong copy come out 10 to 15 ps before the rest of clk_core (trial 13g,
# runs/closure_5.rst). On the extracted wires, each leaf driver whose
# registers all arrive more than SKEW_AIM before the latest clk_core sink
# takes the LVT cell of the same size and footprint, which delays it by a
# few ps and needs no new wire. A driver with any sink within SKEW_SPARE of
# the latest stays, so the latest arrival does not move. Two rounds at most;
# the wires stay as they are, so the cells are timed again on the same
# extraction.
set skew_aim 47.0
set skew_spare 12.0
set lvt_suffix _ASAP7_75t_L

proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend arrivals [list $arrival $pin]
  }
  return $arrivals
}

proc leaf_driver {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# The timer takes the extraction through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_REPORTS)/clock_skew.spef
read_spef $::env(ECO_REPORTS)/clock_skew.spef
for {set round 1} {$round <= 2} {incr round} {
  set sink_arrivals [clock_arrivals clk_core]
  set latest -1e9
  set earliest 1e9
  foreach item $sink_arrivals {
    set latest [expr {max($latest, [lindex $item 0])}]
    set earliest [expr {min($earliest, [lindex $item 0])}]
  }
  utl::info FLW 964 [format "Clock skew round %d: clk_core %.1f to %.1f ps at the slow corner, %.1f ps" \
    $round $earliest $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $skew_aim} {
    break
  }

  # Latest and earliest sink of each leaf driver
  array unset driver_latest
  array unset driver_earliest
  foreach item $sink_arrivals {
    lassign $item arrival pin
    set cell [leaf_driver $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {![info exists driver_latest($name)] || $arrival > $driver_latest($name)} {
      set driver_latest($name) $arrival
    }
    if {![info exists driver_earliest($name)] || $arrival < $driver_earliest($name)} {
      set driver_earliest($name) $arrival
    }
  }

  set swapped 0
  foreach name [array names driver_latest] {
    if {$driver_latest($name) > $latest - $skew_spare || $driver_earliest($name) >= $latest - $skew_aim} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [string match u_clock_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|ICG)x[0-9a-z]+)_ASAP7_75t_SL$} $master -> base]} {
      continue
    }
    set slower [[ord::get_db] findMaster $base$lvt_suffix]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    incr swapped
  }
  utl::info FLW 965 "Clock skew round $round: $swapped early leaf drivers take the LVT cell"
  if {$swapped == 0} {
    break
  }
}
file delete $::env(ECO_REPORTS)/clock_skew.spef
