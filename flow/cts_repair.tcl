# PORT NETS
# The controllers stand under the clock pins, so each port drives its few
# controller pins directly and the tree builder's buffer on the port net
# only adds its own delay. Every sink moves to the port net.
set block [ord::get_db_block]
foreach port {clk_core clk_link clk_ring scan_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set buffer_net [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $port_net
  }
  set buffer_name [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  utl::info FLW 956 "Clock: $buffer_name removed from $port, [llength $sinks] sinks on the port net"
}

# CLOCK GATE COPIES
# The tree builder sizes each gate that it copies by its load but gives it
# the LVT cell, whatever the original's. Each copy takes the SLVT cell of
# the same size and footprint, like the originals.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]
      && ![string match u_clock_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr swapped
  }
}
utl::info FLW 963 "Clock: $swapped copied clock gates take the SLVT cell"

# SCAN ORDER
source [file dirname [info script]]/scan_reorder.tcl

# REPAIR
# Port budgets count from the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file dirname [info script]]/../constraints/scan_lockup.tcl
estimate_parasitics -placement

# Repair options of the layout tool
source $::env(REPAIR_TOOL_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
