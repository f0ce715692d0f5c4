# CLOCK CONTROLLERS
# The clock pins enter at the top of the spine. Both clock controllers and
# the ring clock mux stand in a fence right under them, so that each port
# net is a few microns long and the port drives its controller without a
# buffer. Their outputs are the roots of the trees, which start from there
# down the spine. Left to placement, the controllers sat about 50 um down
# the spine and the tree builder put a BUFx24 on each port net, 33.5 ps of
# the 365.3 ps of clk_core insertion on run 7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set controller_cells {}
set controller_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_clock_ctrl_core|u_clock_ctrl_link|u_clock_mux_ring)\.} [$inst getName]]} {
    lappend controller_cells $inst
    set master [$inst getMaster]
    set controller_area [expr {$controller_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $controller_cells] < 20} {
  utl::error FLW 921 "Clock floorplan: [llength $controller_cells] controller cells found"
}

# The fence is four rows high and filled to about a third. It is centred on
# the gap between the middle lane tiles, where the pin script puts the clock
# pins.
set fence_rows 4
set fence_height [expr {$fence_rows * $row_height}]
set fence_width [snap_up [expr {3.0 * $controller_area / $fence_height}] $x_step]
set pin_center [expr {($tile_x([expr {$west_lanes - 1}]) + $tile_width + $tile_x($west_lanes)) / 2.0}]
set fence_x [snap_down [expr {$pin_center - $fence_width / 2.0}] $site_width]
set fence_y [expr {$core_ury - $fence_height}]

set region [odb::dbRegion_create $block clock_controllers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x * $dbu)}] [expr {round($fence_y * $dbu)}] \
  [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round($core_ury * $dbu)}]
set group [odb::dbGroup_create $region clock_controllers]
foreach inst $controller_cells {
  $group addInst $inst
}
puts [format "Clock floorplan: %d controller cells of %.1f um2 in a %.2f x %.2f um fence at x %.2f" \
  [llength $controller_cells] $controller_area $fence_width $fence_height $fence_x]
