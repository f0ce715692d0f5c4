set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Bits of a bus in ascending order, or the port itself if it is one bit.
proc bits {port} {
  set block [ord::get_db_block]
  if {[$block findBTerm $port] ne "NULL"} {
    return [list $port]
  }
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $port} {
      lappend found [list $index [$bterm getName]]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 911 "Pins: no port $port"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc ports {args} {
  set names {}
  foreach port $args {
    lappend names {*}[bits $port]
  }
  return $names
}

# Spreads pins evenly over a stretch of one edge, each on a track of its layer.
# Positions run west to east on the south and north edges, south to north on
# the others.
proc place_row {names edge layer first last} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge eq "south" || $edge eq "north"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$pitch / double($dbu)}]
  set step [expr {($last - $first) / [llength $names]}]
  if {$step < 2.0 * $pitch} {
    utl::error FLW 912 "Pins: [llength $names] pins do not fit on $edge from $first to $last um"
  }
  set die [[ord::get_db_block] getDieArea]
  set i 0
  foreach name $names {
    set along [expr {$first + ($i + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# LANDMARKS
# The spine is the widest gap between route macros, and the south band ends
# at their lowest edge.
set spans {}
set south_band_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set south_band_top [expr {min($south_band_top, [$box yMin] / double($dbu))}]
}
set spine_center [expr {$die_width / 2.0}]
set widest 0.0
set reach 0.0
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {$reach > 0.0 && $low - $reach > $widest} {
    set widest [expr {$low - $reach}]
    set spine_center [expr {($low + $reach) / 2.0}]
  }
  set reach [expr {max($reach, $high)}]
}

set corner 3.0
set middle [expr {$die_width / 2.0}]

# SOUTH EDGE
# The link layer abuts the west half and the crossbar the east half, each
# bus in ascending bit order from west to east.
place_row [ports in_data in_valid in_ready] south M5 $corner [expr {$middle - 1.0}]
place_row [ports out_data out_valid out_ready nak_data nak_valid nak_ready] \
  south M5 [expr {$middle + 1.0}] [expr {$die_width - $corner}]

# NORTH EDGE
# Clocks enter at the top of the spine, with test ports to the west and link
# events to the east.
set north [ports scan_in scan_out scan_en test_mode \
  rst_link_n clk_link rst_core_n clk_core scan_clk clk_ring rst_ring_n \
  evt_valid evt_ready evt_len evt_prefix]
set north_span [expr {0.288 * [llength $north]}]
place_row $north north M5 [expr {$spine_center - $north_span / 2.0}] [expr {$spine_center + $north_span / 2.0}]

# RING
# The ring enters on the west and leaves on the east, in the south band
# where its logic sits.
set ring_span [expr {$south_band_top - $corner - 2.0}]
place_row [ports ring_in_valid ring_in_data] west M4 $corner [expr {$corner + $ring_span}]
place_row [ports ring_out_valid ring_out_data] east M4 $corner [expr {$corner + $ring_span}]

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 913 "Pins: port [$bterm getName] has no place"
  }
}
