set corners $::env(VIEWS_CORNERS)
set started [clock seconds]

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# Every corner reads the same extraction, since the platform's rules have
# one corner only.
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF)
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts "loaded in [expr {[clock seconds] - $started}] s"

if {[info exists ::env(VIEWS_WRITE_SDC)] && $::env(VIEWS_WRITE_SDC) ne ""} {
  write_sdc -digits 4 $::env(VIEWS_WRITE_SDC)
}

# SLACK BY CLOCK
set out [open $::env(VIEWS_SLACKS) w]
foreach corner $corners {
  foreach delay {max min} {
    array unset worst
    array unset total
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1e9]
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
      set slack [get_property $end slack]
      if {![info exists worst($name)]} {
        set worst($name) $slack
        set total($name) 0.0
      }
      set worst($name) [expr {min($worst($name), $slack)}]
      if {$slack < 0} {
        set total($name) [expr {$total($name) + $slack}]
      }
    }
    foreach name [lsort [array names worst]] {
      puts $out [format "clock\t%s\t%s\t%s\t%.3f\t%.3f" $corner $name $delay $worst($name) $total($name)]
    }
  }
}

# SLACK BY PORT
# The slack of a port is the worst of every path through it, over the
# corners of the session. Ports without a timed path are left out, and
# clock ports are listed apart, since every path of their clock runs
# through them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $object]
  set kind [expr {$port in $clock_ports ? "clock" : [get_property $object direction]}]
  foreach delay {max min} {
    set slack [get_property $object slack_$delay]
    if {$slack ne "" && [string is double -strict $slack] && abs($slack) < 1e8} {
      puts $out [format "port\t%s\t%s\t%s\t%.3f" $kind $port $delay $slack]
    }
  }
}
close $out
puts "timed in [expr {[clock seconds] - $started}] s"
