set block [ord::get_db_block]

# Clock nets of the tree below a net, through buffers and inverters, with
# the sense of each: 0 for the source's polarity.
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net sense
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
        continue
      }
      set next_sense [expr {[regexp {INV} $master] ? 1 - $sense : $sense}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $next_sense]
          lappend queue [list [$output getNet] $next_sense]
        }
      }
    }
  }
  return $found
}

# Whether a net of the tree drives a register or clock gate, not only buffers
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SRAM CLOCK PINS
# A macro clock pin loads as much as fifty flops, so each macro gets a leaf
# buffer of its own: a copy of the nearest leaf buffer of its clock, beside
# it and driven from the same net. The macro is then clocked with the
# registers around it.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach pair [tree_nets [$block findNet $net_name]] {
    lassign $pair net sense
    if {$sense != 0 || ![is_leaf $net]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        lassign [$term getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best [$term getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "CTS: no leaf buffer of $net_name for $inst_name/$pin_name"
  }
  set parent ""
  foreach term [$best getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set parent [$term getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
  set leaf [odb::dbNet_create $block "sram_clock_net_$index"]
  $leaf setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $parent
    } elseif {[$term isOutputSignal]} {
      $term connect $leaf
    }
  }
  $iterm connect $leaf
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# REPAIR
# Port budgets count from the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
