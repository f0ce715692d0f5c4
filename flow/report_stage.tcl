set platform $::env(PLATFORM_DIR)
set out $::env(REPORT_OUT)
set libs $platform/lib/NLDM
set started [clock seconds]

# LIBRARIES
# Setup is judged at the slow corner and hold at the fast one. The macros
# have a typical view only, which serves both.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [glob $libs/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty -corner $corner $libs/$macro.lib
  }
}

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source [file dirname [info script]]/../constraints/scan_lockup.tcl
source [file dirname [info script]]/rc.tcl

# PARASITICS
# A routed stage is extracted, the others are estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extraction reaches the timer through a SPEF file, which both corners
# read, since the wires are the same at each.
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out.spef
  }
} else {
  estimate_parasitics -placement
}

# SETUP AND HOLD
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out.hold.rpt

# Worst and total negative slack by capturing clock, setup at SS and hold at FF
set summary [open $out.summary.rpt w]
puts $summary [format "%-6s %-10s %10s %12s %10s" check clock wns_ps tns_ps failing]
array set figure {}
foreach {check delay corner} {setup max slow hold min fast} {
  array unset worst
  array unset total
  array unset count
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e9]
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    if {![info exists worst($name)]} {
      set worst($name) $slack
      set total($name) 0.0
      set count($name) 0
    }
    set worst($name) [expr {min($worst($name), $slack)}]
    if {$slack < 0} {
      set total($name) [expr {$total($name) + $slack}]
      incr count($name)
    }
  }
  set figure(${check}_wns_ps) 1e9
  set figure(${check}_tns_ps) 0.0
  set figure(${check}_failing) 0
  foreach name [lsort [array names worst]] {
    puts $summary [format "%-6s %-10s %10.1f %12.1f %10d" $check $name $worst($name) $total($name) $count($name)]
    set figure(${check}_wns_ps) [expr {min($figure(${check}_wns_ps), $worst($name))}]
    set figure(${check}_tns_ps) [expr {$figure(${check}_tns_ps) + $total($name)}]
    incr figure(${check}_failing) $count($name)
  }
}

# CLOCK TREE
# Insertion delay from the clock port to every register and macro clock pin
# at SS with the derates, and its spread in each domain.
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  array unset arrival
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} {
      continue
    }
    lappend arrival($clock) $value
  }
  foreach clock [lsort [array names arrival]] {
    set values [lsort -real $arrival($clock)]
    set figure(insertion_max_${clock}_ps) [lindex $values end]
    set figure(skew_${clock}_ps) [expr {[lindex $values end] - [lindex $values 0]}]
  }
}

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints
# A clock pin that its clock reaches but that drives no arc, such as a
# register file's write clock or a clock gate's input behind a disabled arc,
# is a path end of the timer without a check. It only serves as the
# reference of the checks on its data pins, so it is listed apart and not
# counted as unconstrained.
set unconstrained [open $out.unconstrained.rpt w]
set ends [find_timing_paths -unconstrained -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_min -1e30 -slack_max -1e29]
set figure(unconstrained_endpoints) 0
set figure(clock_pin_ends) 0
foreach end $ends {
  set pin [get_property $end endpoint]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[get_property $pin is_clock] && [llength $clocks] > 0} {
    puts $unconstrained "[get_full_name $pin] clock pin without arcs, reached by [join [lsort -unique $clocks] {, }]"
    incr figure(clock_pin_ends)
  } else {
    puts $unconstrained "[get_full_name $pin] unconstrained"
    incr figure(unconstrained_endpoints)
  }
}
close $unconstrained

# AREA AND THRESHOLD MIX
report_design_area > $out.area.rpt
array set count {cells 0 L 0 SL 0 R 0 buffers 0 flops 0 scan 0 latches 0}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr count(cells)
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    incr count($vt)
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr count(buffers)
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr count(flops)
  }
  if {[regexp {^SDF} $name]} {
    incr count(scan)
  }
  if {[regexp {^(DLL|DHL)} $name]} {
    incr count(latches)
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set macro_area 0.0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set figure(cell_area_um2) [expr {$cell_area / ($dbu * $dbu)}]
set figure(utilization_pct) [expr {100.0 * ($figure(cell_area_um2) + $macro_area + $tap_area) / $core_area}]
set figure(cells) $count(cells)
set figure(flops) $count(flops)
set figure(scan_flops) $count(scan)
set figure(latches) $count(latches)
set figure(buffers) $count(buffers)
set figure(slvt_pct) [expr {100.0 * $count(SL) / max(1, $count(cells))}]
set figure(rvt_cells) $count(R)
set report [open $out.area.rpt a]
puts $report [format "cells %d, flops %d (scan %d), latches %d, buffers %d, LVT %d, SLVT %d (%.1f%%), RVT %d" \
  $count(cells) $count(flops) $count(scan) $count(latches) $count(buffers) $count(L) $count(SL) \
  $figure(slvt_pct) $count(R)]
close $report

# PLACEMENT, SUPPLIES, ROUTING
# Every instance placed and legal, every supply pin on its net, and on a
# routed stage every net of two pins or more carrying wire.
set figure(placement_legal) [expr {![catch {check_placement -verbose}]}]
set unplaced 0
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
set figure(unplaced_instances) $unplaced
set figure(unconnected_supply_pins) $open_supplies

# Macros must stay fixed inside the core and clear of one another
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set illegal_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set overlap 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {!$inside || $overlap || [$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
    puts "Illegal macro: [$inst getName] inside $inside overlap $overlap status [$inst getPlacementStatus]"
    incr illegal_macros
  }
}
set figure(illegal_macros) $illegal_macros
if {$routed} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set figure(unrouted_nets) $unrouted
}

set figure(report_seconds) [expr {[clock seconds] - $started}]
set figures [open $out.figures w]
foreach name [lsort [array names figure]] {
  set value $figure($name)
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  puts $figures "$name $value"
}
close $figures
close $summary
write_def $out.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
