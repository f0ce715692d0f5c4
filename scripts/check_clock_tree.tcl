set insertion_limit_ps 380.0
set skew_limit_ps 60.0
set worst_shown 5

# AIMS
# The plan aims below the limits at the slow corner, to leave margin under
# them (doc/plan.rst, clock insertion and skew). A missed aim fails like a
# limit unless the open list carries the row clock_tree.aims, which turns
# every missed aim into an open item and fails once every aim is met, so
# that the row does not go stale.
set insertion_aim_ps 350.0
set skew_aim_ps 50.0
set aim_corners {ss}

# WORKER
# One corner and one mode: read the layout, parasitics and constraints, then
# measure every clock tree.
proc run_job {job} {
  global insertion_limit_ps skew_limit_ps worst_shown insertion_aim_ps skew_aim_ps aim_corners
  set tag "[dict get $job corner]/[dict get $job mode]"

  foreach library [dict get $job libs] {
    read_liberty $library
  }
  # The constraints are in ps, which holds only if a cell library sets the unit.
  set scale [sta::unit_scale time]
  if {abs($scale - 1e-12) > 1e-15} {
    item 0 "$tag time_unit" "[sta::unit_suffix time] with scale $scale" "ps, from the first Liberty file"
    return
  }
  if {[dict exists $job odb]} {
    read_db [dict get $job odb]
  } else {
    foreach lef [dict get $job lefs] {
      read_lef $lef
    }
    read_def [dict get $job def]
  }
  read_spef [dict get $job spef]

  # Clock path slew limits, as the SDC sets them
  global clock_path_limit
  array unset clock_path_limit
  rename ::set_max_transition ::set_max_transition_sdc
  proc ::set_max_transition {args} {
    global clock_path_limit
    set values [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    if {"-clock_path" in $args || !("-data_path" in $args)} {
      lassign $values limit objects
      sta::parse_clk_cell_port_args $objects clocks cells ports
      foreach clock $clocks {
        set name [get_name $clock]
        if {![info exists clock_path_limit($name)] || $limit < $clock_path_limit($name)} {
          set clock_path_limit($name) $limit
        }
      }
    }
    uplevel 1 [list ::set_max_transition_sdc {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc [dict get $job sdc]
  set_propagated_clock [all_clocks]

  # Insertion counts from the pin. The SDC drives every input through a
  # cell whose delay lies outside the block, so each clock port keeps the
  # slews of that cell and loses the cell itself (a null cell is the only
  # way to remove one). Reading a slew before the graph exists crashes
  # OpenSTA, hence the delay calculation first.
  sta::find_delays
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} {
        dict set clock_ports [get_full_name $source] $source
      }
    }
  }
  dict for {name source} $clock_ports {
    set port [get_ports $name]
    set port_slews {}
    foreach edge {rise fall} {
      foreach side {max min} {
        dict set port_slews $edge $side [get_property $source slew_${side}_$edge]
      }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    dict for {edge sides} $port_slews {
      dict for {side slew} $sides {
        set_input_transition -$edge -$side $slew $port
      }
    }
    note [format "$tag: %s from the pin, slew %.1f ps rising, %.1f falling" $name \
      [dict get $port_slews rise max] [dict get $port_slews fall max]]
  }

  # Every pin that a clock reaches; a sink is a register or SRAM clock pin
  # whose instance passes no clock on, so clock gates and muxes are no sinks.
  set tree_pins {}
  set passing {}
  set viewless {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      # OpenSTA crashes on the properties of a pin without a Liberty port,
      # and the clock is not traced through its cell, so that cell fails.
      if {[$pin liberty_port] in {NULL {}}} {
        dict set viewless [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name]
        continue
      }
      lappend tree_pins $pin
      if {[get_property $pin direction] eq "output"} {
        dict set passing [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  item [expr {[dict size $viewless] == 0}] "$tag timing_views" \
    "[dict size $viewless] clock tree cells without a Liberty view[expr {[dict size $viewless] ? ": [join [lrange [lmap {name master} $viewless {string cat $name " (" $master ")"}] 0 [expr {$worst_shown - 1}]] {, }]" : ""}]" \
    "every clock tree cell timed"

  # Parasitics on every net of the trees
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  set drivers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend drivers [get_full_name $source]
    }
  }
  foreach pin $tree_pins {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name $pin]
    }
  }
  set missing [lmap driver $drivers {expr {[dict exists $unannotated $driver] ? $driver : [continue]}}]
  item [expr {[llength $drivers] > 0 && [llength $missing] == 0}] "$tag parasitics" \
    "[expr {[llength $drivers] - [llength $missing]}] of [llength $drivers] clock tree drivers annotated[expr {[llength $missing] ? ", not [join [lrange $missing 0 [expr {$worst_shown - 1}]] {, }]" : ""}]" \
    "every clock tree net from the SPEF"

  set sinks {}
  foreach pin $tree_pins {
    if {[get_property $pin direction] ne "input" || [dict exists $passing [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }

  # A register clock pin that no clock reaches can't be measured, unless the
  # mode holds it constant (the functional clocks in shift).
  set held 0
  set unreached {}
  foreach pin [all_registers -clock_pins] {
    if {![sta::is_clock $pin]} {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr held
      } else {
        lappend unreached [get_full_name $pin]
      }
    }
  }
  note "$tag: [llength $sinks] sinks, $held register clock pins held constant in this mode"
  item [expr {[llength $unreached] == 0}] "$tag unclocked" \
    "[llength $unreached] register clock pins reached by no clock[expr {[llength $unreached] ? ": [join [lrange $unreached 0 [expr {$worst_shown - 1}]] {, }]" : ""}]" \
    "every register clock pin clocked or held constant"

  # Insertion and skew by domain
  set clock_names {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      lappend clock_names [get_name $clock]
    }
  }
  foreach name $clock_names {
    set domain($name) {}
  }
  set unmeasured {}
  foreach pin $sinks {
    set latencies [rise_latencies $pin]
    if {[dict size $latencies] == 0} {
      lappend unmeasured [get_full_name $pin]
      continue
    }
    dict for {name latency} $latencies {
      if {[info exists domain($name)]} {
        lappend domain($name) [list $latency [get_full_name $pin] $pin]
      }
    }
  }
  # OpenSTA passes no rising edge through an ICG whose enable is held at 1,
  # which leaves its sinks in the clock network without an arrival.
  item [expr {[llength $unmeasured] == 0}] "$tag measured" \
    "[expr {[llength $sinks] - [llength $unmeasured]}] of [llength $sinks] sinks with a rising clock arrival[expr {[llength $unmeasured] ? ", not [join [lrange $unmeasured 0 [expr {$worst_shown - 1}]] {, }]" : ""}]" \
    "every sink measured"
  foreach name $clock_names {
    if {[llength $domain($name)] == 0} {
      note "$tag $name: no sink in this mode"
      continue
    }
    set ranked [lsort -real -decreasing -index 0 $domain($name)]
    lassign [lindex $ranked 0] latest latest_pin
    lassign [lindex $ranked end] earliest earliest_pin
    set over {}
    foreach entry $ranked {
      if {[lindex $entry 0] <= $insertion_limit_ps || [llength $over] >= $worst_shown} {
        break
      }
      lappend over [format "%s %.1f" [lindex $entry 1] [lindex $entry 0]]
    }
    set total 0.0
    foreach entry $ranked {
      set total [expr {$total + [lindex $entry 0]}]
    }
    item [expr {$latest <= $insertion_limit_ps}] "$tag $name insertion" \
      [format "max %.1f ps at %s, min %.1f ps at %s, mean %.1f ps, %d sinks%s" $latest $latest_pin $earliest $earliest_pin \
        [expr {$total / [llength $ranked]}] [llength $ranked] [expr {[llength $over] ? ", over: [join $over {, }]" : ""}]] \
      [format "%.0f ps from the pin, late arrivals" $insertion_limit_ps]
    if {[dict get $job corner] in $aim_corners} {
      item [expr {$latest <= $insertion_aim_ps}] "$tag $name insertion_aim" \
        [format "max %.1f ps at %s" $latest $latest_pin] \
        [format "aim %.0f ps from the pin" $insertion_aim_ps]
    }
    set skew [expr {$latest - $earliest}]
    set early {}
    foreach entry [lrange [lreverse $ranked] 0 [expr {$worst_shown - 1}]] {
      lappend early [format "%s %.1f" [lindex $entry 1] [lindex $entry 0]]
    }
    item [expr {$skew <= $skew_limit_ps}] "$tag $name skew" \
      [format "%.1f ps, %.1f at %s to %.1f at %s, earliest: %s" $skew $earliest $earliest_pin $latest $latest_pin \
        [join $early {, }]] \
      [format "%.0f ps, late arrivals" $skew_limit_ps]
    if {[dict get $job corner] in $aim_corners} {
      item [expr {$skew <= $skew_aim_ps}] "$tag $name skew_aim" \
        [format "%.1f ps, %.1f at %s to %.1f at %s" $skew $earliest $earliest_pin $latest $latest_pin] \
        [format "aim %.0f ps" $skew_aim_ps]
    }

    # Earliest and latest sink
    # Arrivals go to 0.01 ps, because skews that read the same at 0.1 ps can
    # come from different pairs. OpenSTA takes an SRAM clock pin for a
    # register clock, so the LEF class tells a macro.
    foreach {label entry} [list earliest [lindex $ranked end] latest [lindex $ranked 0]] {
      lassign $entry arrival sink_name sink
      set master [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster]
      note [format "$tag %s %s_sink: %.2f ps at %s (%s %s)%s" $name $label $arrival $sink_name \
        [expr {[$master isBlock] ? "macro" : "register"}] [$master getName] \
        [expr {$label eq "latest" ? [format ", %.2f ps after the earliest" [expr {$latest - $earliest}]] : ""}]]
    }
  }

  # Slew at every pin of each tree
  foreach name $clock_names {
    set slews($name) {}
  }
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[info exists slews($name)]} {
        lappend slews($name) [list $slew [get_full_name $pin]]
      }
    }
  }
  if {[array size clock_path_limit] == 0} {
    skip "$tag clock_slew" "the SDC sets no set_max_transition -clock_path"
  }
  foreach name [lsort [array names slews]] {
    if {[llength $slews($name)] == 0} {
      note "$tag $name: no clock tree pin in this mode"
      continue
    }
    set ranked [lsort -real -decreasing -index 0 $slews($name)]
    lassign [lindex $ranked 0] worst worst_pin
    if {![info exists clock_path_limit($name)]} {
      note [format "$tag %s: clock slew at most %.1f ps at %s, %d pins, no limit set" $name $worst $worst_pin [llength $ranked]]
      continue
    }
    set limit $clock_path_limit($name)
    set over {}
    set count 0
    foreach entry $ranked {
      if {[lindex $entry 0] <= $limit} {
        break
      }
      incr count
      if {[llength $over] < $worst_shown} {
        lappend over [format "%s %.1f" [lindex $entry 1] [lindex $entry 0]]
      }
    }
    item [expr {$count == 0}] "$tag $name clock_slew" \
      [format "%.1f ps at %s, %d pins, %d over%s" $worst $worst_pin [llength $ranked] $count \
        [expr {$count ? ": [join $over {, }]" : ""}]] \
      [format "%g ps (set_max_transition -clock_path)" $limit]
  }
}

# Latest arrival of a rising edge at the pin, less the source edge that
# launched it, for each clock; empty where no clock edge arrives.
proc rise_latencies {pin} {
  # The property query brings the search up to the pin's level, which the
  # path iterator does not.
  get_property $pin arrival_max_rise
  set latencies {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
      continue
    }
    set arrival [$path arrival]
    if {abs($arrival) > 1e-6} {
      continue
    }
    set clock [sta::find_clock $name]
    set latency [sta::time_sta_ui [expr {$arrival - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
    if {![dict exists $latencies $name] || $latency > [dict get $latencies $name]} {
      dict set latencies $name $latency
    }
  }
  $paths finish
  return $latencies
}

# RESULT LINES
proc item {ok name figure limit} {
  puts [format "%s  %s: %s (limit %s)" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit]
}

proc skip {name reason} {
  puts "SKIP  $name: $reason"
}

proc note {text} {
  puts "      $text"
}

# DRIVER
proc option_list {argv} {
  set options {}
  foreach {key value} $argv {
    if {![string match --* $key] || $value eq ""} {
      error "expected --option value pairs, not '$key'"
    }
    dict lappend options [string range $key 2 end] $value
  }
  return $options
}

proc setting {options key env_name {default ""}} {
  if {[dict exists $options $key]} {
    return [join [dict get $options $key]]
  }
  if {[info exists ::env($env_name)] && $::env($env_name) ne ""} {
    return $::env($env_name)
  }
  return $default
}

proc usage {} {
  return "give --odb FILE or --def FILE --lef \"FILES\" (ODB_FILE, DEF_FILE, LEF_FILES),\
    --spef FILE or --spef ss=FILE --spef ff=FILE (SPEF_FILE, SS_SPEF_FILE, FF_SPEF_FILE),\
    --ss-libs \"FILES\" --ff-libs \"FILES\" (SLOW_LIB_FILES, FAST_LIB_FILES),\
    --sdc MODE=FILE for each mode (SDC_FUNC, SDC_CAPTURE, SDC_SHIFT),\
    optionally --log-dir DIR and --threads N (CLOCK_CHECK_LOG_DIR, CLOCK_CHECK_THREADS)"
}

# The open list's row clock_tree.aims, from CHECK_PENDING
proc aims_pending {} {
  if {![info exists ::env(CHECK_PENDING)] || $::env(CHECK_PENDING) eq ""} {
    return 0
  }
  set handle [open $::env(CHECK_PENDING)]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq "clock_tree.aims"} {
      return 1
    }
  }
  return 0
}

proc run_all {options} {
  set failed 0
  set passed 0
  set open 0
  set aims_missed 0
  set aims_listed [aims_pending]
  set problems {}

  set layout {}
  set odb [setting $options odb ODB_FILE]
  set def [setting $options def DEF_FILE]
  set lefs [setting $options lef LEF_FILES]
  if {$odb ne ""} {
    dict set layout odb [file normalize $odb]
    set inputs [list $odb]
  } elseif {$def ne "" && $lefs ne ""} {
    dict set layout def [file normalize $def]
    dict set layout lefs [lmap lef $lefs {file normalize $lef}]
    set inputs [list $def {*}$lefs]
  } else {
    lappend problems "layout: give --odb, or --def with --lef"
    set inputs {}
  }

  set modes {}
  set sdc_given {}
  if {[dict exists $options sdc]} {
    set sdc_given [dict get $options sdc]
  } else {
    foreach mode {func capture shift} {
      set env_name "SDC_[string toupper $mode]"
      if {[info exists ::env($env_name)] && $::env($env_name) ne ""} {
        lappend sdc_given "$mode=$::env($env_name)"
      }
    }
  }
  foreach pair $sdc_given {
    if {![regexp {^([A-Za-z_]+)=(.+)$} $pair -> mode path]} {
      lappend problems "sdc: expected MODE=FILE, not '$pair'"
      continue
    }
    dict set modes $mode [file normalize $path]
    lappend inputs $path
  }
  if {[dict size $modes] == 0} {
    lappend problems "sdc: give --sdc MODE=FILE for each mode"
  }

  set corners {}
  foreach {corner env_name} {ss SLOW_LIB_FILES ff FAST_LIB_FILES} {
    set libs [setting $options "$corner-libs" $env_name]
    if {$libs eq ""} {
      lappend problems "$corner: no Liberty files (--$corner-libs or $env_name)"
      continue
    }
    dict set corners $corner libs [lmap lib $libs {file normalize $lib}]
    lappend inputs {*}$libs
  }

  set spef_default ""
  foreach value [expr {[dict exists $options spef] ? [dict get $options spef] : {}}] {
    if {[regexp {^(ss|ff)=(.+)$} $value -> corner path]} {
      set spef($corner) $path
    } else {
      set spef_default $value
    }
  }
  if {$spef_default eq ""} {
    set spef_default [setting {} spef SPEF_FILE]
  }
  foreach corner [dict keys $corners] {
    if {![info exists spef($corner)]} {
      set spef($corner) [setting {} spef "[string toupper $corner]_SPEF_FILE" $spef_default]
    }
    if {$spef($corner) eq ""} {
      lappend problems "$corner: no SPEF (--spef)"
    } else {
      dict set corners $corner spef [file normalize $spef($corner)]
      lappend inputs $spef($corner)
    }
  }

  foreach path $inputs {
    if {![file readable $path]} {
      lappend problems "no file $path"
    }
  }
  foreach problem $problems {
    puts "FAIL  inputs: $problem"
    incr failed
  }
  if {$failed} {
    puts "      [usage]"
    puts "$passed passed, $failed failed"
    exit 1
  }

  set log_dir [setting $options log-dir CLOCK_CHECK_LOG_DIR]
  if {$log_dir eq ""} {
    set log_dir [file join /tmp "clock_tree_check.[pid]"]
  }
  file mkdir $log_dir
  set threads [setting $options threads CLOCK_CHECK_THREADS 4]
  set script [file normalize [info script]]

  # One openroad session for each corner and mode, so that no corner's
  # latency leaks into another and each mode starts from clean constraints.
  dict for {corner corner_settings} $corners {
    dict for {mode sdc} $modes {
      set job [dict merge $layout [dict create corner $corner mode $mode sdc $sdc \
        libs [dict get $corner_settings libs] spef [dict get $corner_settings spef]]]
      set log [file join $log_dir "$corner.$mode.log"]
      set ::env(CLOCK_CHECK_JOB) $job
      set status [catch {exec openroad -no_splash -no_init -threads $threads -exit $script >& $log} message]
      unset ::env(CLOCK_CHECK_JOB)
      set handle [open $log]
      set lines [split [read $handle] "\n"]
      close $handle
      set finished 0
      foreach line $lines {
        if {[regexp {^(PASS|FAIL|SKIP)  |^      \S} $line -> kind]} {
          if {$kind eq "FAIL" && [regexp {^FAIL  \S+ \S+ \S+_aim: } $line]} {
            incr aims_missed
            if {$aims_listed} {
              set kind OPEN
              set line "OPEN[string range $line 4 end]"
            }
          }
          puts $line
          switch $kind {
            PASS { incr passed }
            FAIL { incr failed }
            OPEN { incr open }
          }
        } elseif {$line eq "JOB DONE"} {
          set finished 1
        }
      }
      if {$status || !$finished} {
        set errors [lsearch -all -inline -regexp $lines {^SESSION ERROR|ERROR|^Error}]
        regsub -all {SESSION ERROR } [join [lrange $errors 0 1] " "] "" reason
        puts "FAIL  $corner/$mode session: stopped before the end ($reason), see $log"
        incr failed
      }
    }
  }
  if {$aims_listed && $aims_missed == 0 && $failed == 0} {
    puts "FAIL  aims: every aim is met, but the open list still carries clock_tree.aims: remove the row"
    incr failed
  }
  puts "$passed passed, $failed failed, $open open"
  exit [expr {$failed > 0 || $passed == 0}]
}

if {[info exists ::env(CLOCK_CHECK_JOB)]} {
  if {[catch {run_job $::env(CLOCK_CHECK_JOB)} message]} {
    puts "SESSION ERROR $message"
    exit 1
  }
  puts "JOB DONE"
  exit 0
}
if {[catch {set options [option_list [expr {[info exists argv] ? $argv : {}}]]} message]} {
  puts "FAIL  inputs: $message"
  puts "0 passed, 1 failed"
  exit 1
}
run_all $options
