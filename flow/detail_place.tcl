# The density caps on the spine foot steer global placement only. They would
# bar the taps under them in the placement check, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SETUP REPAIR
# The placement report judges timing before the clock tree, so long wires to
# the ports and macro outputs are buffered here rather than left to the tree
# stage.
estimate_parasitics -placement
repair_timing_helper -setup

# MACRO PIN TIES
# Ties that drive only macro pins stay where this placement leaves them, and
# one that stands beyond the far edge of its macro first moves beside the
# first of its pins, on the pin edge. Left free, the tie of the east replay
# macro's wmask_in[0] came to stand east of the macro after the tree, and its
# route round to the west pin edge shorted the macro's M4 supply stripe at
# the pin end. Moving all 640 ties onto the pin edges filled the pin
# channels and delayed the replay registers' clock by some 30 ps.
set block [ord::get_db_block]
set macro_ties {}
set moved_ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $master]} {
    continue
  }
  set net [[$inst findITerm [expr {[regexp {^TIEHI} $master] ? "H" : "L"}]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  set types [lsort -unique [lmap pin $pins {[[$pin getInst] getMaster] getType}]]
  if {$types ne "BLOCK"} {
    continue
  }
  set pin [lindex $pins 0]
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  lappend macro_ties $inst
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    if {$x < [$macro_box xMax]} {
      continue
    }
    set x [expr {[$macro_box xMin] - 2 * $width}]
  } else {
    if {$x + $width > [$macro_box xMin]} {
      continue
    }
    set x [expr {[$macro_box xMax] + $width}]
  }
  $inst setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lappend moved_ties $inst
}
detailed_placement
foreach inst $macro_ties {
  $inst setPlacementStatus FIRM
}
utl::info FLW 978 "Macro pin ties: [llength $macro_ties] fixed, [llength $moved_ties] of them moved to their macros' pin edges"
