set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MIX
# SPARE_CELLS gives the cells of one group as MASTER:COUNT. A barred cell
# stops the run, because repair would never use it to match an ECO.
set mix {}
foreach entry $::env(SPARE_CELLS) {
  if {![regexp {^([^:]+):([0-9]+)$} $entry -> name count]} {
    utl::error FLW 951 "Spares: $entry is not MASTER:COUNT"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "Spares: no cell $name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      utl::error FLW 953 "Spares: $name is barred by $pattern"
    }
  }
  lappend mix $master $count
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]

# LANE TILES
# A tile is the box of its lane's route macros. Its tier channel lies
# between the top of the lower tier and the foot of the upper one.
set route_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp -nocase {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    utl::error FLW 954 "Spares: no lane index in [$inst getName]"
  }
  lappend route_macros $inst
  lappend lane_macros($lane) $inst
}
set lanes [array size lane_macros]
if {$lanes < 2} {
  utl::error FLW 955 "Spares: $lanes lane tiles found"
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set boxes {}
  foreach inst $lane_macros($lane) {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set xl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set yl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set xh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set yh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set tile($lane) [list $xl $yl $xh $yh]

  set lower_top [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 1] == $yl ? [lindex $box 3] : $yl}}]]
  set upper_foot $yh
  foreach box $boxes {
    if {[lindex $box 1] >= $lower_top} {
      set upper_foot [expr {min($upper_foot, [lindex $box 1])}]
    }
  }
  set channel_y($lane) [expr {($lower_top + $upper_foot) / 2}]
}

# SPINE
# The spine runs between the two middle tiles, from their foot up to the
# clock-controller fence.
set west_lanes [expr {($lanes + 1) / 2}]
set spine_xl [lindex $tile([expr {$west_lanes - 1}]) 2]
set spine_xh [lindex $tile($west_lanes) 0]
set spine_yl [lindex $tile($west_lanes) 1]
set spine_yh [$core yMax]
foreach region [$block getRegions] {
  if {[$region getName] eq "clock_controllers"} {
    foreach box [$region getBoundaries] {
      set spine_yh [expr {min($spine_yh, [$box yMin])}]
    }
  }
}

# PLACES
# A lane group stands in the middle of its tier channel and the spine group
# in the middle of the spine. A unit group stands on the unit cell nearest
# the median of the unit's cells, which global placement has just placed.
set targets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign $tile($lane) xl yl xh yh
  lappend targets lane$lane [list [expr {($xl + $xh) / 2}] $channel_y($lane)]
}
lappend targets spine [list [expr {($spine_xl + $spine_xh) / 2}] [expr {($spine_yl + $spine_yh) / 2}]]

foreach unit $::env(SPARE_UNITS) {
  set points {}
  foreach inst [$block getInsts] {
    if {[string first "u_$unit." [string map {"\\" ""} [$inst getName]]] == 0} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 956 "Spares: no cells of u_$unit"
  }
  set middle [expr {[llength $points] / 2}]
  set median_x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle]
  set median_y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]
  set nearest ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $median_x) + abs([lindex $point 1] - $median_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $point
      set best $distance
    }
  }
  lappend targets $unit $nearest
}

# CLOCK AND SCAN ENABLE
# The flops hang on the ungated clk_core root, the output of the core
# controller's OR, so that the tree builder takes them as sinks and the
# scan stitching finds them in clk_core.
set clock_net ""
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl_core\.u_or\.} [string map {"\\" ""} [$inst getName]]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set clock_net [$iterm getNet]
      }
    }
  }
}
if {$clock_net eq ""} {
  utl::error FLW 957 "Spares: no output net on the core clock controller's OR"
}

proc nearest_scan_enable {block x y} {
  set net ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$net eq "" || $distance < $best} {
      set net $enable
      set best $distance
    }
  }
  return $net
}

# GROUPS
# The cells of a group are laid in rows of 12.96 um, each followed by a gap
# of its own width, and detailed placement legalizes them. Every row has
# its own TIELO for all its inputs. The TIEHI is left unloaded for an ECO
# that needs a constant one.
set row_width [expr {round(12.96 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set total_area 0.0
set total_cells 0
foreach {group target} $targets {
  lassign $target center_x center_y
  set cells {}
  foreach {master count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $master
    }
  }
  set width 0
  foreach cell $cells {
    incr width [expr {2 * [$cell getWidth]}]
  }
  set row_count [expr {($width + $row_width - 1) / $row_width}]
  set x0 [expr {$center_x - $row_width / 2}]
  set y0 [expr {$center_y - $row_count * $row_height / 2}]
  set scan_enable [nearest_scan_enable $block $center_x $center_y]

  set row 0
  set x $x0
  set low_net ""
  set low_nets {}
  set index [dict create]
  set area 0.0
  foreach master $cells {
    if {$low_net eq "" || $x + [$master getWidth] > $x0 + $row_width} {
      if {$low_net ne ""} {
        incr row
      }
      set x $x0
      set tie [odb::dbInst_create $block $tie_low "spare_${group}_tielo_$row"]
      set low_net [odb::dbNet_create $block "spare_${group}_low_$row"]
      $low_net setSigType SIGNAL
      [$tie findITerm L] connect $low_net
      $tie setLocation $x [expr {$y0 + $row * $row_height}]
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      lappend low_nets $low_net
      set x [expr {$x + 2 * [$tie_low getWidth]}]
      set area [expr {$area + [$tie_low getWidth] * [$tie_low getHeight]}]
    }

    set kind [string tolower [lindex [split [$master getName] _] 0]]
    dict incr index $kind 0
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_[dict get $index $kind]"]
    dict incr index $kind
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $low_net}
      }
    }
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED

    # Flops stay free of dont_touch, which stops the tree builder.
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + 2 * [$master getWidth]}]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }

  # A dont_touch net takes no new pins, so the nets are marked last.
  foreach net $low_nets {
    $net setDoNotTouch 1
  }

  set high [odb::dbInst_create $block $tie_high "spare_${group}_tiehi_0"]
  $high setLocation $x [expr {$y0 + $row * $row_height}]
  $high setPlacementStatus PLACED
  $high setDoNotTouch 1
  set area [expr {($area + [$tie_high getWidth] * [$tie_high getHeight]) / double($dbu * $dbu)}]
  set count [expr {[llength $cells] + $row + 2}]

  puts [format "Spares: %-8s %3d cells, %6.2f um2, %d rows at (%.2f, %.2f) um" \
    $group $count $area [expr {$row + 1}] [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
  set total_area [expr {$total_area + $area}]
  incr total_cells $count
}
puts [format "Spares: %d cells, %.2f um2 in %d groups" $total_cells $total_area [expr {[llength $targets] / 2}]]
