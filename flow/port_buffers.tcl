# PORT BUFFERS
# A data input whose loads lie far from its pin carries the whole wire on the
# port net. The timing model that the block hands over holds a port as a
# lumped pin load, which times that wire otherwise than flat timing does: on
# run 8 the ring data inputs, 70 to 100 um from their first gates, read up to
# 12.1 ps of setup and 5.3 ps of hold apart between model and flat timing,
# while the ports within 30 um of their gates agreed within 3 ps. Each such
# input gets a buffer at its pin, which then drives the wire inside the
# block's own timing.
#
# buffer_far_inputs REACH_UM MASTER inserts the buffers into the loaded
# design, each at the core's edge next to its pin, and returns the new
# instances and the nets that they changed. Clock ports are left to their
# trees. The caller legalises and routes.
proc buffer_far_inputs {reach_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port_buffers.tcl: $master_name not found"
  }
  set core [$block getCoreArea]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set insts {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set reach 0
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getInst] isDoNotTouch]} {
        set kept 1
      }
      lappend loads $iterm
      set inst_box [[$iterm getInst] getBBox]
      set dx [expr {abs(([$inst_box xMin] + [$inst_box xMax]) / 2 - $px)}]
      set dy [expr {abs(([$inst_box yMin] + [$inst_box yMax]) / 2 - $py)}]
      set reach [expr {max($reach, $dx + $dy)}]
    }
    # A port that feeds a cell kept as it is, such as the buffer that the
    # scan stitch puts on each scan input, cannot be moved behind a new one.
    if {$loads eq {} || $kept || $reach <= $reach_um * $dbu} {
      continue
    }
    set name "port_buffer_[llength $insts]"
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {max([$core xMin], min($px, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($py, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set wire [odb::dbNet_create $block "${name}_out"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $wire
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $wire
    lappend insts $inst
    lappend nets $net $wire
    utl::info FLW 957 [format "Port buffer %s at %s, loads %.1f um away" $name $port [expr {double($reach) / $dbu}]]
  }
  utl::info FLW 958 "Port buffers: [llength $insts] inputs with loads more than $reach_um um from their pins"
  return [list $insts $nets]
}
