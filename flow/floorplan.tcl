# SCAN FLOPS
# Every flop takes its scan twin before the die is sized from the cell area.
source [file dirname [info script]]/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds up to a multiple of step, counted from the die origin.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Index that follows a word in an instance name, as in g_lane[2]; -1 if none.
proc index_after {name word} {
  if {[regexp -nocase "${word}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
    return $index
  }
  return -1
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Pair of macros facing one pin channel: the west one mirrored (pins east),
# the east one as drawn (pins west). Both offsets stay on the x grid.
proc pair_offset {width channel} {
  return [snap_up [expr {$width + $channel}] 0.432]
}

proc place_pair {west east x y width channel} {
  set x [snap_up $x 0.432]
  place_fixed $west $x $y MY
  place_fixed $east [expr {$x + [pair_offset $width $channel]}] $y R0
}

# GRID
# Rows are 0.27 um and M4 tracks 0.048 um, so a macro whose lower edge lies on
# a multiple of 2.16 um has its M4 pins on track and its rows in step. The
# core margin is that same step, and x snaps to sites and M5 tracks. The die
# height is a whole number of rows, nearest to the target utilization.
set site_width 0.054
set row_height 0.27
set y_step 2.16
set x_step 0.432
set margin $y_step

# AREA
# Utilization counts standard cells, taps and macros over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization is planned for the routed layout. Repair, the clock trees and
# hold buffers grow the synthesized cell area by CELL_AREA_GROWTH, which is
# measured on the last routed run.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[microns [$tap_master getWidth]] / 25.0}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set routed_cell_area [expr {$cell_area * $::env(CELL_AREA_GROWTH)}]
set core_target [expr {($routed_cell_area + $macro_area) / ($utilization - $tap_share)}]

# A die of 2h by h with the margin all round gives a core of (2h - 2m)(h - 2m).
set die_height [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set die_height [expr {round($die_height / $row_height) * $row_height}]
if {[info exists ::env(DIE_HEIGHT)]} {
  set die_height $::env(DIE_HEIGHT)
}
set die_width [expr {2.0 * $die_height}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Floorplan: cells %.0f um2 (%.0f um2 routed), macros %.0f um2, die %.2f x %.2f um, utilization %.1f%% now and %.1f%% routed" \
  $cell_area $routed_cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_share * $core_width * $core_height) / ($core_width * $core_height)}] \
  [expr {100.0 * ($routed_cell_area + $macro_area + $tap_share * $core_width * $core_height) / ($core_width * $core_height)}]]

# MACROS BY ROLE
set route {}
set health {}
set fifo {}
set replay {}
set flow_state {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend route $name
    }
    fakeregfile_64x64 {
      if {[regexp -nocase {fifo} $name]} {
        lappend fifo $name
      } else {
        lappend health $name
      }
    }
    fakeregfile_128x64 {
      if {[regexp -nocase {flow|state} $name]} {
        lappend flow_state $name
      } else {
        lappend replay $name
      }
    }
  }
}
set fifo [lsort -dictionary $fifo]
set replay [lsort -dictionary $replay]

set lanes [expr {[llength $route] / 8}]
if {$lanes < 1 || [llength $route] != 8 * $lanes || [llength $health] != $lanes \
    || [llength $fifo] != 8 || [llength $replay] != 2 || [llength $flow_state] != 1} {
  utl::error FLW 901 "Floorplan: unexpected macros: [llength $route] route, [llength $health] health,\
    [llength $fifo] FIFO, [llength $replay] replay, [llength $flow_state] flow state"
}

# Route macros by lane, in the order of their generate index
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_route($lane) {}
}
foreach name $route {
  set lane [index_after $name lane]
  if {$lane < 0 || $lane >= $lanes} {
    utl::error FLW 902 "Floorplan: no lane index in $name"
  }
  lappend lane_route($lane) $name
}
foreach name $health {
  set lane_health([index_after $name lane]) $name
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_route($lane) [lsort -dictionary $lane_route($lane)]
  if {[llength $lane_route($lane)] != 8 || ![info exists lane_health($lane)]} {
    utl::error FLW 903 "Floorplan: lane $lane lacks route or health macros"
  }
}

# SIZES
set route_master [[ord::get_db] findMaster fakeram_256x128]
set route_width [microns [$route_master getWidth]]
set route_height [microns [$route_master getHeight]]
set small_master [[ord::get_db] findMaster fakeregfile_64x64]
set small_width [microns [$small_master getWidth]]
set small_height [microns [$small_master getHeight]]
set replay_master [[ord::get_db] findMaster fakeregfile_128x64]
set replay_height [microns [$replay_master getHeight]]

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# CHANNELS
# The two macros of a bank face a 12 um pin channel, whose rows keep a tap at
# each end. Pairs and tiles stand back to back without rows between. The
# small macros' pairs face a narrow channel of pins only.
set pin_channel [snap_up 12.0 $site_width]
set pair_width [snap_up [expr {[pair_offset $route_width $pin_channel] + $route_width}] $x_step]
set tile_width [expr {2.0 * $pair_width}]
set small_channel [snap_up [expr {4.0 + 2.0 * $halo_x}] $site_width]
set small_pair_width [expr {[pair_offset $small_width $small_channel] + $small_width}]

# FIT
# Lane tiles fill the north band, with the spine between the two middle
# lanes. The south band takes what the tiles leave. It holds replay and flow
# state if the channel between the tiers can give up height for them, down
# to 6 um; else these stand at the foot of the spine, which then widens to
# hold them, and the band holds only the FIFO and health macros.
set tier_channel 10.0
set tier_least 6.0
set south_gap [expr {2.0 * $halo_y}]
set upper_y [snap_down [expr {$core_ury - $route_height}] $y_step]
set tile_y [snap_up [expr {$core_lly + $replay_height + $south_gap}] $y_step]
set replay_in_spine [expr {$upper_y - $route_height - $tile_y < $tier_least}]
if {$replay_in_spine} {
  set tile_y [snap_up [expr {$core_lly + $small_height + $south_gap}] $y_step]
}
set tile_y [expr {max($tile_y, [snap_down [expr {$upper_y - $route_height - $tier_channel}] $y_step])}]
set tier_channel [expr {$upper_y - $route_height - $tile_y}]
set tile_height [expr {$core_ury - $tile_y}]
set south_height [expr {$tile_y - $core_lly}]
set spine_least [expr {$replay_in_spine ? $small_pair_width + 2.0 * $halo_x + 4.0 : 16.0}]
set west_lanes [expr {($lanes + 1) / 2}]
set spare [expr {$core_width - $lanes * $tile_width - $spine_least - $lanes * $x_step}]
if {$spare < 0 || $tier_channel < $tier_least} {
  utl::error FLW 904 [format "Floorplan: %d lane tiles of %.1f x %.1f um and a %.1f um spine do not fit the %.1f x %.1f um core" \
    $lanes $tile_width [expr {2.0 * $route_height + $tier_least}] $spine_least $core_width $core_height]
}

# The spare width goes in equal parts to the gaps beside each tile and to the spine.
set gap [expr {$spare / ($lanes + 1)}]
set spine_width [expr {$spine_least + $gap}]

# NORTH BAND
# Lane 0 lies west. In each tile, banks 0 and 1 form the upper tier and banks
# 2 and 3 the lower, each bank a pair facing its pin channel. The channel
# between the tiers holds the bank select, compare and rank select.
set x [expr {$core_llx + $gap / 2.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $west_lanes} {
    set spine_x $x
    set x [expr {$x + $spine_width}]
  }
  set x [snap_up $x $x_step]
  set tile_x($lane) $x
  for {set bank 0} {$bank < 4} {incr bank} {
    set pair_x [expr {$x + ($bank % 2) * $pair_width}]
    set pair_y [expr {$bank < 2 ? $upper_y : $tile_y}]
    place_pair [lindex $lane_route($lane) [expr {2 * $bank}]] \
      [lindex $lane_route($lane) [expr {2 * $bank + 1}]] \
      $pair_x $pair_y $route_width $pin_channel
  }
  set x [expr {$x + $tile_width + $gap}]
}

# SOUTH BAND
# Each pair of FIFO macros holds one slot and stands over that slot's input
# pins, which fill the west half in bit order. Replay and flow state stand at
# the east end over the NAK pins, or at the foot of the spine. The health
# macro of a lane stands under the middle of its tile. All stand on the
# core's south edge.
set south_y $core_lly
set slot_span [expr {($core_width / 2.0) / 4.0}]
set occupied {}
for {set slot 0} {$slot < 4} {incr slot} {
  set center [expr {$core_llx + ($slot + 0.5) * $slot_span}]
  set x [snap_up [expr {$center - $small_pair_width / 2.0}] $x_step]
  place_pair [lindex $fifo [expr {2 * $slot}]] [lindex $fifo [expr {2 * $slot + 1}]] \
    $x $south_y $small_width $small_channel
  lappend occupied [list [expr {$x - $halo_x}] [expr {$x + $small_pair_width + $halo_x}]]
}

# The replay macros carry their M4 supply stripes 24 nm from the pin ends. With
# its pins on an M5 track, the east macro took vias on the pins whose M4 ends
# shorted those stripes, so it stands half an M5 pitch off the track grid (four
# sites east) and its pins are reached along M4, as the mirrored one's are.
set replay_offset [expr {[pair_offset $small_width $small_channel] + 4 * $site_width}]
set replay_width [expr {$replay_offset + $small_width}]
if {$replay_in_spine} {
  set replay_x [snap_up [expr {$spine_x + ($spine_width - $replay_width) / 2.0}] $x_step]
  set flow_x [snap_up [expr {$spine_x + ($spine_width - $small_width) / 2.0}] $x_step]
  set flow_y [snap_up [expr {$south_y + $replay_height + 2.0 * $halo_y}] $y_step]
  lappend occupied [list [expr {$replay_x - $halo_x}] [expr {$replay_x + $replay_width + $halo_x}]]
} else {
  set replay_x [snap_down [expr {$core_urx - $replay_width - 4.0}] $x_step]

  # The east replay macro's pin edge keeps the place against the M5 strap
  # pairs that routed clean on run 7, 0.78 um after the start of a pair. At
  # 2.29 um and at 0.95 um the router shorted pins to the macro's M4 supply
  # stripes. The strap offset and pitch are those of the power grid script.
  set strap_start [expr {$core_llx + 0.3}]
  set strap_pitch 5.4
  set pin_phase 0.78
  for {set step 0} {$step < 25} {incr step} {
    set pin_edge [expr {$replay_x + $replay_offset - $step * $x_step}]
    set phase [expr {fmod($pin_edge - $strap_start, $strap_pitch)}]
    if {abs($phase - $pin_phase) < 0.01} {
      break
    }
  }
  if {$step == 25} {
    utl::error FLW 909 "Floorplan: no place for the replay macros at $pin_phase um after an M5 strap pair"
  }
  set replay_x [expr {$replay_x - $step * $x_step}]
  set flow_x [snap_down [expr {$replay_x - 2.0 * $halo_x - $small_width - 4.0}] $x_step]
  set flow_y $south_y
  lappend occupied [list [expr {$flow_x - $halo_x}] $core_urx]
}
place_fixed [lindex $replay 0] $replay_x $south_y MY
place_fixed [lindex $replay 1] [expr {$replay_x + $replay_offset}] $south_y R0
place_fixed [lindex $flow_state 0] $flow_x $flow_y MY

# A health macro that meets another south macro moves west of it.
for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} {
  set x [snap_down [expr {$tile_x($lane) + ($tile_width - $small_width) / 2.0}] $x_step]
  foreach span [lsort -real -decreasing -index 0 $occupied] {
    lassign $span low high
    if {$x + $small_width + $halo_x > $low && $x - $halo_x < $high} {
      set x [snap_down [expr {$low - $halo_x - $small_width - 4.0}] $x_step]
    }
  }
  place_fixed $lane_health($lane) $x $south_y R0
  lappend occupied [list [expr {$x - $halo_x}] [expr {$x + $small_width + $halo_x}]]
}

# CHECKS
# Every macro must be placed inside the core, on the row grid, and apart.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [expr {round($core_llx * $dbu)}] || [$box yMin] < [expr {round($core_lly * $dbu)}] \
      || [$box xMax] > [expr {round($core_urx * $dbu)}] || [$box yMax] > [expr {round($core_ury * $dbu)}]} {
    utl::error FLW 906 "Floorplan: [$inst getName] lies outside the core"
  }
  if {([$box yMin] - round($core_lly * $dbu)) % round($row_height * $dbu) != 0} {
    utl::error FLW 907 "Floorplan: [$inst getName] is off the row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 908 "Floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

puts [format "Floorplan: %d lanes, tiles %.1f x %.1f um, tier channel %.1f um, gap %.1f um, spine %.1f um at x %.1f, south band %.1f um, replay %s" \
  $lanes $tile_width $tile_height $tier_channel $gap $spine_width $spine_x $south_height \
  [expr {$replay_in_spine ? "in the spine" : "in the south band"}]]


source [file dirname [info script]]/channels.tcl
source [file dirname [info script]]/ties.tcl
source [file dirname [info script]]/clock_floorplan.tcl
