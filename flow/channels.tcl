# SOFT BLOCKAGES
# The channel between the south band and the lower tier of route macros
# carries the wires from the spine to the south edge and to the east ports.
# Cells placed there took its tracks with their pins, and global routing
# overflowed where it opens into the spine. Wherever a macro stands both
# below and above the channel, it is kept free of logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_top [expr {round($tile_y * $dbu)}]

set below {}
set above {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == $channel_top} {
    lappend above [list [$box xMin] [$box xMax]]
  } elseif {[$box yMax] < $channel_top} {
    lappend below [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

set blockages 0
set area 0.0
foreach south $below {
  foreach north $above {
    set low [expr {max([lindex $south 0], [lindex $north 0])}]
    set high [expr {min([lindex $south 1], [lindex $north 1])}]
    if {$high > $low} {
      set blockage [odb::dbBlockage_create $block $low [lindex $south 2] $high $channel_top]
      $blockage setSoft
      incr blockages
      set area [expr {$area + double($high - $low) * ($channel_top - [lindex $south 2]) / ($dbu * $dbu)}]
    }
  }
}
puts [format "Channels: %d soft blockages of %.0f um2 between the south band and the route macros" $blockages $area]

# SPINE FOOT
# The spine's wires fan out into the south band at its foot, where the wide
# AND-OR cells had gathered at up to 80 % density and the router was left
# with shorts and cut spacing faults. Global placement there is held to
# 50 %.
set foot [odb::dbBlockage_create $block [expr {round($spine_x * $dbu)}] [expr {round($core_lly * $dbu)}] \
  [expr {round(($spine_x + $spine_width) * $dbu)}] $channel_top]
$foot setMaxDensity 50
puts [format "Channels: spine foot %.1f to %.1f um held to 50 %% density" $spine_x [expr {$spine_x + $spine_width}]]
