set block [ord::get_db_block]

# SCAN ORDER ON THE BUILT TREE
# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves. A scan hop between
# leaves carries their skew into its hold check, and before this step such
# hops took about 17,000 of the 29,300 hold buffers of the routed layout.
# Within each run of one domain the flops are therefore taken leaf by leaf.
# The first and last flop of every run stay in place, so that the lockup
# latches, the scan ports and the chain ends keep their neighbours.

proc plain {name} {
  return [string map [list "\\" ""] $name]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Scan loads of a net, looking through the buffers and inverter pairs that
# repair put on it
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $iterm]
    set pin [[$iterm getMTerm] getName]
    set element 0
    if {[regexp {^SDFH} $master] && $pin eq "SI"} {
      set element 1
    } elseif {[regexp {^DLL} $master] && [string match scan_lockup_* [$inst getName]]} {
      set element 1
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      set element 1
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
    if {$element} {
      if {$inverted} {
        utl::error FLW 955 "Scan order: [$inst getName] takes its scan input inverted"
      }
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    return [[$inst findITerm QN] getNet]
  }
  if {[regexp {^DLL} $master]} {
    return [[$inst findITerm Q] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# TRACE
# Each chain as a list of runs; a run is the flops between two lockup
# latches, or between a latch and a scan port.
set chain_count 0
while {[$block findInst "scan_in_buffer_$chain_count"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 951 "Scan order: no scan_in buffers found"
}
set hops 0
set crossings_before 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set runs($chain) {}
  set run {}
  set net [scan_output [$block findInst "scan_in_buffer_$chain"]]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 952 "Scan order: net [$net getName] of chain $chain reaches [llength $loads] scan elements"
    }
    set inst [[lindex $loads 0] getInst]
    set name [$inst getName]
    if {[string match scan_out_buffer_* $name]} {
      lappend runs($chain) $run
      break
    }
    if {[string match scan_lockup_* $name]} {
      lappend runs($chain) $run
      set run {}
    } else {
      if {[llength $run] > 0 && [leaf_of [lindex $run end]] ne [leaf_of $inst]} {
        incr crossings_before
      }
      lappend run $inst
      incr hops
    }
    set net [scan_output $inst]
  }
}

# ORDER
# Leaves follow one another in the mean of their flops' old positions, which
# keeps the old path through the die, and the flops of a leaf keep their old
# order among themselves.
proc order_run {run} {
  if {[llength $run] <= 3} {
    return $run
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set inner [lrange $run 1 end-1]
  set groups [dict create]
  set index 0
  foreach inst $inner {
    dict lappend groups [leaf_of $inst] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set ordered [list $first]
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }
  lappend ordered $last
  return $ordered
}

# RESTITCH
# Each flop after the first of its run takes its scan input straight from
# the new predecessor's output. Buffers and inverters that fed only scan
# inputs are left without loads and are removed below.
set moved 0
set crossings_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set new_runs {}
  foreach run $runs($chain) {
    set ordered [order_run $run]
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set previous [lindex $ordered [expr {$i - 1}]]
      set inst [lindex $ordered $i]
      if {[leaf_of $previous] ne [leaf_of $inst]} {
        incr crossings_after
      }
      if {$inst eq [lindex $run $i] && $previous eq [lindex $run [expr {$i - 1}]]} {
        continue
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect [scan_output $previous]
      incr moved
    }
    lappend new_runs $ordered
  }
  set runs($chain) $new_runs
}

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}

# REPORT
# The chain report is written again with the new flop order. Its chain and
# lockup lines do not change, since every run keeps its ends.
set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set handle [open $report_file r]
set old_lines [split [read $handle] "\n"]
close $handle
set domain_of [dict create]
set head {}
set in_flops 0
foreach line $old_lines {
  if {[regexp {^chain\s+position\s+domain\s+flop} $line]} {
    set in_flops 1
    continue
  }
  if {$in_flops} {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position domain flop]} {
      dict set domain_of $flop $domain
    }
  } else {
    lappend head $line
  }
}
set handle [open $report_file w]
foreach line $head {
  puts $handle $line
}
puts $handle [format "%-6s %8s %-10s %s" chain position domain flop]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach run $runs($chain) {
    foreach inst $run {
      set name [plain [$inst getName]]
      if {![dict exists $domain_of $name]} {
        utl::error FLW 953 "Scan order: $name is missing from the chain report"
      }
      puts $handle [format "%-6d %8d %-10s %s" $chain $position [dict get $domain_of $name] $name]
      incr position
    }
  }
}
close $handle

utl::info FLW 954 "Scan order: $hops flops, $moved scan inputs moved, hops between leaves $crossings_before before and $crossings_after after, $removed unloaded buffers removed"
