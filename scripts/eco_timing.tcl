# INPUTS
foreach name {TIMING_DB TIMING_CORNER TIMING_LIBS TIMING_SPEF TIMING_SDC TIMING_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco_timing: $name is not set"
  }
}
file delete -force $::env(TIMING_OUT)
set corner $::env(TIMING_CORNER)
if {$corner ni {SS TT FF}} {
  error "eco_timing: TIMING_CORNER is $corner, not SS, TT or FF"
}
set paths_file ""
if {[info exists ::env(TIMING_PATHS)]} {
  set paths_file [string trim $::env(TIMING_PATHS)]
}
foreach file [concat $::env(TIMING_DB) $::env(TIMING_SPEF) $::env(TIMING_SDC) $::env(TIMING_LIBS) $paths_file] {
  if {![file readable $file]} {
    error "eco_timing: $file is missing"
  }
}
set started [clock milliseconds]

# LIBRARIES
# One corner a session. A cell library of another corner in the list is
# refused, since its delays would replace this corner's without a word.
foreach lib $::env(TIMING_LIBS) {
  if {[regexp {_(SS|TT|FF)_nldm_} [file tail $lib] -> tag] && $tag ne $corner} {
    error "eco_timing: [file tail $lib] is not of corner $corner"
  }
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# PARASITICS
# The port budgets of the constraints take their reference register from
# the clock arrivals when they are read, so the parasitics come first, as in
# the sign-off run.
read_spef $::env(TIMING_SPEF)

# A driver without parasitics is timed as if it had no wire, so the session
# stops on any that has a load. Spare cells and unused outputs have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "eco_timing: unannotated driver $name is not a pin or port of the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) unannotated} $annotation]} {
  error "eco_timing: the annotation report was not read"
}
if {[llength $bare] > 0} {
  error "eco_timing: [llength $bare] loaded drivers have no parasitics in $::env(TIMING_SPEF), first [lindex $bare 0]"
}

# CONSTRAINTS
# The port budgets time each output against the clock arrival at a
# reference register. The layout tool's timer takes that arrival as a
# capture clock, late for hold and early for setup, with pessimism removal
# against the launch. The sign-off timer takes it on the side of the data
# path, early for hold and late for setup, and removes no pessimism, so on
# release 1.3 (run 11) it read the outputs 5 to 26 ps better at FF. Such
# output delays are therefore held back while the constraints are read, and
# then set against the ideal clock edge less the reference register's own
# arrival.
set held_outputs {}
rename set_output_delay timing_output_delay
proc set_output_delay {args} {
  if {[lsearch -exact $args -reference_pin] < 0} {
    return [timing_output_delay {*}$args]
  }
  lappend ::held_outputs $args
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_cmd_units -time ps

rename set_output_delay {}
rename timing_output_delay set_output_delay
set replacements {}
foreach call $held_outputs {
  set ports [lindex $call end]
  set delay [lindex $call end-1]
  set options {}
  set sides {}
  for {set index 0} {$index < [llength $call] - 2} {incr index} {
    set word [lindex $call $index]
    switch -- $word {
      -reference_pin { set reference [lindex $call [incr index]] }
      -clock { lappend options -clock [lindex $call [incr index]] }
      -min - -max { lappend sides [string range $word 1 end] }
      -clock_fall { error "eco_timing: an output delay against a falling reference edge is not handled" }
      default { lappend options $word }
    }
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set pin [get_pins -quiet $reference]
  if {[llength $pin] != 1} {
    error "eco_timing: reference pin $reference of an output delay is not found"
  }
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "eco_timing: no clock reaches [get_full_name $pin], the reference of an output delay"
    }
    lappend replacements [list {*}$options -$side [expr {$delay - $arrival}] $ports]
  }
}
foreach replacement $replacements {
  set_output_delay {*}$replacement
}

# PATHS
proc worst_path {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc row {name check path} {
  if {$path eq ""} {
    return [list $name $check none - -]
  }
  list $name $check [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set rows {}
set checks {setup max hold min}
if {$paths_file eq ""} {
  foreach {check delay} $checks {
    set ranked {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
      lappend ranked [list [get_property $path slack] $path]
    }
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 9] {
      set path [lindex $pair 1]
      lappend rows [row [get_full_name [get_property $path endpoint]] $check $path]
    }
  }
} else {
  set handle [open $paths_file]
  set names [split [read -nonewline $handle] "\n"]
  close $handle
  foreach name $names {
    set name [string trim $name]
    if {$name eq "" || [string match #* $name]} {
      continue
    }
    set pins [get_ports -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {[llength $pins] == 0} {
      error "eco_timing: $name is neither a pin nor a port of the design"
    }
    foreach pin $pins {
      foreach {check delay} $checks {
        # A name is an endpoint where paths end at it, and a through pin
        # otherwise.
        set path [worst_path $delay -to $pin]
        if {$path eq ""} {
          set path [worst_path $delay -through $pin]
        }
        lappend rows [row [get_full_name $pin] $check $path]
      }
    }
  }
}
foreach {check delay} $checks {
  lappend rows [row design $check [worst_path $delay]]
}

# REPORT
set header {name check slack_ps startpoint endpoint}
set widths {}
foreach column {0 1 2 3} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set line_format "%-[lindex $widths 0]s  %-[lindex $widths 1]s  %[lindex $widths 2]s  %-[lindex $widths 3]s  %s"
set report [open $::env(TIMING_OUT) w]
puts $report [format $line_format {*}$header]
foreach row $rows {
  puts $report [format $line_format {*}$row]
}
close $report
puts "eco_timing: $corner, [file tail $::env(TIMING_SDC)], [llength $rows] rows in [expr {([clock milliseconds] - $started) / 1000.0}] s"
