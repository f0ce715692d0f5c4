# BANK GATES
# Each bank clock gate of the RTL moves to the middle of the registers that
# it clocks, so that the tree below it starts where its loads are. Placement
# leaves a gate beside its enable logic, which on run 10 stood the replay
# pin gate 65 um west of its registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set distance_moved 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [regexp {^u_clock_} $name]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set target_x [expr {round($sum_x / $count)}]
  set target_y [expr {round($sum_y / $count)}]
  set distance [expr {(abs($target_x - $x) + abs($target_y - $y)) / double($dbu)}]
  if {$distance < 10.0} {
    continue
  }
  $inst setLocation $target_x $target_y
  incr moved
  set distance_moved [expr {$distance_moved + $distance}]
}
detailed_placement
utl::info FLW 977 [format "Bank gates: %d moved to their registers, %.0f um in all" $moved $distance_moved]

# CLOCK TRUNK
# clk_core leaves its controller's OR at the top of the spine, runs down the
# spine to a centre buffer and from there along the arms west and east to
# taps in the lane tiles and the south band. The taps' buffers stand at
# places taken from the macros, and the tree builder builds only below them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FLOORPLAN OBJECTS
# Lane tiles are the boxes around each lane's route macros. The tier channel
# lies between the tiers of the tiles, the south band under the tiles.
array unset ::tile
set tier_low 0
set tier_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"
      || ![regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.g_route} [$inst getName] -> lane]} {
    continue
  }
  set box [$inst getBBox]
  set llx [um [$box xMin]]
  set lly [um [$box yMin]]
  set urx [um [$box xMax]]
  set ury [um [$box yMax]]
  if {[info exists ::tile($lane)]} {
    lassign $::tile($lane) x0 y0 x1 y1
    set ::tile($lane) [list [expr {min($x0, $llx)}] [expr {min($y0, $lly)}] [expr {max($x1, $urx)}] [expr {max($y1, $ury)}]]
  } else {
    set ::tile($lane) [list $llx $lly $urx $ury]
  }
  lappend tier_bottoms [format %.3f $lly]
  lappend tier_tops [format %.3f $ury]
}
set lanes [array size ::tile]
if {$lanes < 2} {
  utl::error FLW 970 "Clock trunk: $lanes lane tiles found"
}
set bottoms [lsort -real -unique $tier_bottoms]
set tops [lsort -real -unique $tier_tops]
if {[llength $bottoms] != 2 || [llength $tops] != 2} {
  utl::error FLW 971 "Clock trunk: the route macros do not form two tiers"
}
set tier_y [expr {([lindex $tops 0] + [lindex $bottoms 1]) / 2.0}]
set core [$block getCoreArea]
set south_y [expr {([um [$core yMin]] + [lindex $bottoms 0]) / 2.0}]
set arm_y [expr {($tier_y + $south_y) / 2.0}]

set west_lanes [expr {($lanes + 1) / 2}]
set spine_x [expr {([lindex $::tile([expr {$west_lanes - 1}]) 2] + [lindex $::tile($west_lanes) 0]) / 2.0}]
proc tile_center {lane} {
    return [expr {([lindex $::tile($lane) 0] + [lindex $::tile($lane) 2]) / 2.0}]
}
set west_x 0.0
for {set lane 0} {$lane < $west_lanes} {incr lane} {
  set west_x [expr {$west_x + [tile_center $lane] / $west_lanes}]
}
set east_x 0.0
for {set lane $west_lanes} {$lane < $lanes} {incr lane} {
  set east_x [expr {$east_x + [tile_center $lane] / ($lanes - $west_lanes)}]
}

# ROOT
set root [$block findInst u_clock_ctrl_core.u_or.u_or]
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set root_y [um $root_y]

# PLACES
# Each buffer goes to the nearest free site of its row, clear of macros,
# taps and the buffers placed before it.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set ::site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "BLOCK" \
      || [[$inst getMaster] isEndCap] || [regexp {^TAPCELL} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend ::fixed_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend ::fixed_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set ::fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::fence_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 - 1e-6 && $a0 < $x1 - 1e-6 && $y0 < $b1 - 1e-6 && $b0 < $y1 - 1e-6} {
      return 1
    }
  }
  return 0
}

proc place_trunk_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set best ""
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $height / 2.0 - $y)}]
    if {$dy > 20.0} {
      continue
    }
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set cx [expr {$x - $width / 2.0 + $sign * $step * $::site_width}]
        set cx [expr {$row_x0 + round(($cx - $row_x0) / $::site_width) * $::site_width}]
        if {$cx < $row_x0 || $cx + $width > $row_x1} {
          continue
        }
        if {[overlaps $cx $row_y [expr {$cx + $width}] [expr {$row_y + $height}] $::fixed_boxes]
            || [overlaps $cx $row_y [expr {$cx + $width}] [expr {$row_y + $height}] $::fence_boxes]} {
          continue
        }
        set cost [expr {abs($cx + $width / 2.0 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cx $row_y $orient]
        }
        break
      }
      if {$best ne "" && $step * $::site_width > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "Clock trunk: no free site for [$inst getName] near $x $y"
  }
  lassign $best cost cx cy orient
  $inst setOrient $orient
  $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
  return [list [expr {$cx + $width / 2.0}] [expr {$cy + $height / 2.0}]]
}

# BUFFERS
# A buffer drives a new net, named after it, from its parent's net.
set ::trunk_cells {}
set trunk_nets [list $root_net]
set tap_nets {}
set tap_places {}
proc add_buffer {name parent_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent_net
  [$inst findITerm Y] connect $net
  set place [place_trunk_cell $inst $x $y]
  lappend ::trunk_cells $inst
  utl::info FLW 973 [format "Clock trunk: %s at %.2f %.2f" $name {*}$place]
  return [list $net $place]
}

# The loads of the root net move to the taps, so take them first.
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
}

lassign [add_buffer trunk_core_0 $root_net $spine_x $arm_y] center_net
lappend trunk_nets $center_net
set tap_index 0
foreach {side arm_x first last} [list west $west_x 0 [expr {$west_lanes - 1}] east $east_x $west_lanes [expr {$lanes - 1}]] {
  lassign [add_buffer trunk_core_$side $center_net $arm_x $arm_y] arm_net
  lappend trunk_nets $arm_net
  for {set lane $first} {$lane <= $last} {incr lane} {
    foreach tap_y [list $tier_y $south_y] {
      lassign [add_buffer tap_core_$tap_index $arm_net [tile_center $lane] $tap_y] tap_net tap_place
      lappend tap_nets $tap_net
      lappend tap_places $tap_place
      incr tap_index
    }
  }
}
lassign [add_buffer trunk_core_spine $center_net $spine_x $arm_y] spine_net
lappend trunk_nets $spine_net
foreach tap_y [list $tier_y $arm_y $south_y] {
  lassign [add_buffer tap_core_$tap_index $spine_net $spine_x $tap_y] tap_net tap_place
  lappend tap_nets $tap_net
  lappend tap_places $tap_place
  incr tap_index
}

# SINKS
# Every load of the root net hangs on the nearest tap.
array unset tap_loads
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  set x [um $x]
  set y [um $y]
  set best -1
  set best_distance 1e9
  set index 0
  foreach place $tap_places {
    lassign $place tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  $iterm connect [lindex $tap_nets $best]
  incr tap_loads($best)
}
foreach index [lsort -integer [array names tap_loads]] {
  utl::info FLW 974 "Clock trunk: tap_core_$index drives $tap_loads($index) loads"
}

# RULES
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst $::trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# With fixed nets the builder leaves the trunk as drawn but does not even out
# the taps. Left free, the nets are buffered and evened out by the builder.
if {$::env(CLOCK_TRUNK) eq "fixed"} {
  foreach net [lrange $trunk_nets 1 end] {
    set_dont_touch [get_nets [$net getName]]
  }
}
global_connect

