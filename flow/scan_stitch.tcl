# SPARE CELLS
# The spare groups come first, so that their flops are stitched too.
source [file dirname [info script]]/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Instance name without the database's escapes, as the timer gives it
proc plain {name} {
  return [string map [list "\\" ""] $name]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# DOMAINS
# Each scan flop takes the one functional clock that reaches it. The scan
# clock stops at the scan side of the clock switches in these constraints.
set domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input"] {
  if {![regexp {^(.*)/CLK$} [get_full_name $pin] -> inst_name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set names {}
  foreach clock $clocks {
    lappend names [get_name $clock]
  }
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    utl::error FLW 941 "Scan: $inst_name is clocked by [llength $names] clocks ($names)"
  }
  dict set domain_of $inst_name [lindex $names 0]
}

# ORDER
# Flops are taken column by column, up one column and down the next, so
# that neighbours in a chain stand close. Domains follow one another, the
# small ones first, so that a domain changes only a few times in all. The
# ring domain runs east to west and ends beside the link domain's logic.
set die [$block getDieArea]
set columns [expr {4 * $chain_count}]
set column_width [expr {double([$die xMax] - [$die xMin]) / $columns}]
set domain_order {clk_ring clk_link clk_core}
foreach domain $domain_order {
  set members($domain) {}
}
foreach inst $flops {
  set name [$inst getName]
  if {![dict exists $domain_of [plain $name]]} {
    utl::error FLW 942 "Scan: no clock reaches $name"
  }
  set domain [dict get $domain_of [plain $name]]
  if {[lsearch -exact $domain_order $domain] < 0} {
    utl::error FLW 943 "Scan: $name is clocked by $domain"
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$die xMin]) / $column_width))}]
  if {$domain eq "clk_ring"} {
    set column [expr {$columns - 1 - $column}]
  }
  set along [expr {$column % 2 == 0 ? $y : -$y}]
  lappend members($domain) [list $column $along $x $name]
}
# DOMAIN ENTRIES
# Where a chain passes from one domain to the next, the lockup latch feeds
# the scan input of a synchronizer's first stage, followed by its second.
# In the functional and capture modes that path then crosses between the
# clocks into a synchronizer, as every other crossing does, and its
# exception is of the same kind. The first stage nearest the end of the
# domain before is taken.
set order {}
set previous_end {}
foreach domain $domain_order {
  set sorted [lsort -dictionary -index 3 $members($domain)]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set names {}
  foreach entry $sorted {
    lappend names [lindex $entry 3]
  }
  if {[llength $order] > 0} {
    lassign $previous_end end_x end_y
    set entry ""
    set nearest 0
    foreach name $names {
      if {![regexp {^(.*\.)stage1((\\?\[[0-9]+\\?\])?\$.*)$} $name -> prefix suffix]} {
        continue
      }
      lassign [[$block findInst $name] getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$entry eq "" || $distance < $nearest} {
        set entry $name
        set second "${prefix}stage2$suffix"
        set nearest $distance
      }
    }
    if {$entry eq ""} {
      utl::error FLW 948 "Scan: no synchronizer first stage in $domain to enter the domain at"
    }
    set names [lsearch -all -inline -not -exact $names $entry]
    set head [list $entry]
    if {[lsearch -exact $names $second] >= 0} {
      set names [lsearch -all -inline -not -exact $names $second]
      lappend head $second
    }
    set names [concat $head $names]
  }
  lappend order {*}$names
  set previous_end [[$block findInst [lindex $names end]] getLocation]
}

# CHAINS
# Lengths differ by one flop at most. A chain must not end on the first
# stage of a synchronizer, which would then drive a scan output as well as
# its second stage, so the last flop that is no such stage moves to the end.
set total [llength $order]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set members_of_chain [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  for {set i [expr {$length - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [lindex $members_of_chain $i]]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 944 "Scan: chain $chain holds synchronizer first stages only"
  }
  if {$i != $length - 1} {
    set last [lindex $members_of_chain $i]
    set members_of_chain [concat [lreplace $members_of_chain $i $i] [list $last]]
  }
  set chain_flops($chain) $members_of_chain
}

# SCAN PORTS
# The RTL ties every scan output low until the chains exist. The ties and
# the buffers behind them go, and each port gets a buffer of its own. The
# port buffers are marked dont_touch, because timing repair removed one and
# left its port driving a flop directly.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
      utl::error FLW 945 "Scan: [$net getName] is driven by [$driver getName] ($master)"
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc port_position {bterm} {
  set box [$bterm getBBox]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
  return [list $x $y]
}

# STITCHING
set lockups {}
set report_rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names $chain_flops($chain)

  # scan_in to the first flop, through a buffer beside the port
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [output_net $in_buffer Y]
  place_at $in_buffer {*}[port_position $in_port]
  $in_buffer setDoNotTouch 1
  set previous_domain ""
  set previous_inst ""
  set domains {}

  foreach name $names {
    set inst [$block findInst $name]
    set domain [dict get $domain_of [plain $name]]
    if {[lsearch -exact $domains $domain] < 0} {
      lappend domains $domain
    }

    # Lockup latch on a change of domain: it is open while the launching
    # clock is low, so the next domain's flop takes the bit half a cycle late
    # whatever the skew between the two trees.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set index [llength $lockups]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      place_at $latch {*}[$previous_inst getLocation]
      lappend lockups [list [$latch getName] $chain $previous_domain $domain [$previous_inst getName] $name]
    }

    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 946 "Scan: $name is stitched twice"
    }
    $scan_input connect $previous
    set previous [output_net $inst QN]
    set previous_domain $domain
    set previous_inst $inst
  }

  # last flop to scan_out, through a buffer beside the port
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$chain\]"]
    $out_port connect $out_net
  } else {
    remove_drivers $out_net
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_at $out_buffer {*}[port_position $out_port]
  $out_buffer setDoNotTouch 1

  lappend report_rows [list $chain [llength $names] [join $domains ","] \
    [llength [lsearch -all -index 1 $lockups $chain]] [lindex $names 0] [lindex $names end]]
}

# CHECKS
# Every scan flop must have its scan input and its scan enable.
set open_inputs 0
foreach inst $flops {
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs > 0} {
  utl::error FLW 947 "Scan: $open_inputs scan inputs or enables left open"
}
global_connect

source [file dirname [info script]]/../constraints/scan_lockup.tcl

# REPORT
# One line a chain, then the lockup latches, then every flop in shift order
# (the first flop is nearest scan_in). Each flop inverts, since it has only QN.

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %-26s %8s  %s" chain length domains lockups "first flop / last flop"]
foreach row $report_rows {
  lassign $row chain length domains latches first last
  puts $report [format "%-6d %7d %-26s %8d  %s / %s" $chain $length $domains $latches [plain $first] [plain $last]]
}
puts $report ""
puts $report [format "%-16s %-6s %-10s %-10s  %s" lockup chain from to "after flop / before flop"]
foreach latch $lockups {
  lassign $latch name chain from to after before
  puts $report [format "%-16s %-6d %-10s %-10s  %s / %s" $name $chain $from $to [plain $after] [plain $before]]
}
puts $report ""
puts $report [format "%-6s %8s %-10s %s" chain position domain flop]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach name $chain_flops($chain) {
    puts $report [format "%-6d %8d %-10s %s" $chain $position [dict get $domain_of [plain $name]] [plain $name]]
    incr position
  }
}
close $report

puts "Scan: $total flops on $chain_count chains of $base to [expr {$base + ($longer > 0)}], [llength $lockups] lockup latches"
