# ROUTED ECO
# Repairs setup and hold on the extracted wires of the routed and filled
# database, routes the changes and places the fillers again. The flow's own
# repairs run on estimated wires; on route-4 the extracted wires read 25 ps
# of setup and 3 ps of hold worse than those estimates had left, on paths
# that the whole sign-off run also found failing.
#
# Inputs from the environment: ECO_IN (routed odb), ECO_SDC, ECO_OUT (odb
# written), ECO_REPORTS (folder of the stage's reports), ECO_REPAIR (the
# script that runs the repair rounds on the loaded design), PLATFORM_DIR,
# DONT_USE_CELLS, FILL_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER.
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set here [file dirname [info script]]

# LIBRARIES
# Setup at the slow corner, hold at the fast one, as in the stage reports.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set lib_files($corner) {}
  foreach vt {LVT SLVT} {
    foreach lib [glob $libs/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
      lappend lib_files($corner) $lib
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty -corner $corner $libs/$macro.lib
    lappend lib_files($corner) $libs/$macro.lib
  }
}

read_db $::env(ECO_IN)

# MODES
# The flow's own constraints time the functional clocks with the scan paths
# that share their trees. In shift every domain runs on scan_clk, so the
# paths between domains, such as the ring node's request fields into the
# register block, have a hold check there that the flow's constraints leave
# out; the whole sign-off run on the first layout with this stage found them
# 17.9 ps short at FF. The shift mode's own constraints are therefore timed
# as well, at the fast corner, where hold is judged, and at the slow one,
# which gives scan_clk's arrivals at SS for the link tree's scan delay below.
# The flow's extraction
# reads the clock trees about 2% faster than sign-off's (268.2 against
# 273.8 ps from scan_clk to u_csr.cmd_data[12] at FF), which a path between
# two trees does not get back from their common part, so the late clock
# derate of that mode is raised from 5 to 7%.
set_mode func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $here/../constraints/scan_lockup.tcl

set_mode shift
define_scene shift_fast -mode shift -liberty $lib_files(fast)
set ::clock_tree_built 1
read_sdc $here/../constraints/shift.sdc
set_propagated_clock [all_clocks]
set_timing_derate -clock -late 1.07
define_scene shift_slow -mode shift -liberty $lib_files(slow)

set_mode func
source $here/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING
# The same layers and global-route adjustments as the routed stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $here/global_route.tcl

# The fillers leave the rows while the repair places its cells.
remove_fillers

# PORT BUFFERS
# Inserted on the routed database rather than with the tree, since run 9b,
# which inserted them after the tree was built, routed the clock nets
# otherwise and took clk_core from 362 to 372 ps at SS. Here only the new
# buffers move in the legalisation, and only the nets that they change are
# routed again.
source $here/port_buffers.tcl
set block [ord::get_db_block]
global_route -start_incremental

# CONTROLLER CHAINS
# Each clock port also clocks its controller's own flops, which the tree
# builder balances with the tree behind the controller through a chain of
# buffers from the port. The chain keeps the delay of its cells while the
# tree routes faster than the builder's estimate, so the flops end up as the
# latest sinks of their clock (run 11d, 325.1 against 279.0 ps). On the
# extracted wires, buffers are taken out of the chain from its top while
# that narrows the spread of the clock's arrivals. The head buffer and the
# one that fans out stay, and the shortened net is routed with the port nets.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set chain_spef [file join $::env(ECO_REPORTS) clock_chains.spef]
write_spef $chain_spef
read_spef $chain_spef
file delete $chain_spef

# The arrival properties take the latest over every scene, the shift mode's
# included, and scan_clk reaches the ring tree about 50 ps later than
# clk_ring does in func. Arrivals are therefore read path by path and kept
# for the named clock only.
proc clock_arrival {pin clock_name} {
  get_property $pin arrival_max_rise
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock_name} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

set sink_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
      if {[get_property $pin is_clock]} {
        lappend sink_pins $pin
      }
    }
  }
}
set clock_ports {clk_core clk_link clk_ring}
foreach port $clock_ports {
  set arrivals($port) {}
}
foreach pin $sink_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 1 && [info exists arrivals($clocks)]} {
    set arrival [clock_arrival $pin $clocks]
    if {$arrival ne ""} {
      lappend arrivals($clocks) [list $arrival [[sta::sta_to_db_pin $pin] getInst]]
    }
  }
}

set chain_nets {}
foreach port $clock_ports {
  set chain {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend chain [$iterm getInst]
    }
  }
  if {[llength $chain] != 1} {
    utl::info FLW 960 "Clock chain: $port drives [llength $chain] buffers, left as it is"
    continue
  }
  while {1} {
    set loads {}
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$next getMaster] getName]]} {
      break
    }
    lappend chain $next
  }

  # Sinks behind the chain
  set chain_sinks {}
  set pending [list [lindex $chain end]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending buffer]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending $inst
      } else {
        dict set chain_sinks $inst 1
      }
    }
  }
  set chain_late -1e9
  set chain_early 1e9
  set tree_late -1e9
  set tree_early 1e9
  foreach entry $arrivals($port) {
    lassign $entry arrival inst
    if {[dict exists $chain_sinks $inst]} {
      set chain_late [expr {max($chain_late, $arrival)}]
      set chain_early [expr {min($chain_early, $arrival)}]
    } else {
      set tree_late [expr {max($tree_late, $arrival)}]
      set tree_early [expr {min($tree_early, $arrival)}]
    }
  }
  if {$chain_late < $chain_early || $tree_late < $tree_early} {
    utl::info FLW 960 "Clock chain: $port has no timed sinks on both sides of its chain, left as it is"
    continue
  }

  # Each buffer taken out moves the flops earlier by its own stage delay.
  set stage_arrivals [lmap buffer $chain {clock_arrival [sta::db_to_sta_pin [$buffer findITerm A]] $port}]
  set spread [expr {max($chain_late, $tree_late) - min($chain_early, $tree_early)}]
  set best_spread $spread
  set removed 0
  for {set count 1} {$count < [llength $chain] - 1} {incr count} {
    set gain [expr {[lindex $stage_arrivals [expr {$count + 1}]] - [lindex $stage_arrivals 1]}]
    set trial [expr {max($chain_late - $gain, $tree_late) - min($chain_early - $gain, $tree_early)}]
    if {$trial < $best_spread - 0.5} {
      set best_spread $trial
      set removed $count
    }
  }
  utl::info FLW 961 [format "Clock chain: %s, %d buffers to %d sinks at %.1f to %.1f ps, %d other sinks at %.1f to %.1f ps, spread %.1f ps; %d buffers out, spread %.1f ps expected" \
    $port [llength $chain] [dict size $chain_sinks] $chain_early $chain_late [expr {[llength $arrivals($port)] - [dict size $chain_sinks]}] \
    $tree_early $tree_late $spread $removed $best_spread]
  if {$removed == 0} {
    continue
  }
  set head_net [[[lindex $chain 0] findITerm Y] getNet]
  foreach buffer [lrange $chain 1 $removed] {
    set out_net [[$buffer findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $head_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
  }
  lappend chain_nets $head_net
}

lassign [buffer_far_inputs 30 BUFx4f_ASAP7_75t_L] port_buffers port_nets
lappend port_nets {*}$chain_nets

# CORE SCAN GATE
# In shift, scan_clk enters the core tree through the core controller's scan
# gate and OR. The flow's constraints stop scan_clk at that gate, so neither
# placement nor repair treats it as part of the tree. On run 10 it stood
# 16 um from its OR as an LVT cell, 9.4 ps slower than the fast gate beside
# the OR, and shift insertion reached 394.3 ps against 371.9 ps in func. It
# takes the fast gate's SLVT cell and a place beside the OR, and its nets are
# routed again with the port nets. The link and ring scan gates stay as they
# are, since their trees are the earliest in shift.
set scan_gate [$block findInst u_clock_ctrl_core.u_gate_scan.u_icg]
set core_or [$block findInst u_clock_ctrl_core.u_or.u_or]
if {$scan_gate eq "NULL" || $core_or eq "NULL"} {
  error "eco.tcl: the core controller's scan gate or OR is missing"
}
# Repair may have sized the fast gate up, so the scan gate copies its cell.
set fast_gate [$block findInst u_clock_ctrl_core.u_gate_fast.u_icg]
if {$fast_gate eq "NULL"} {
  error "eco.tcl: the core controller's fast gate is missing"
}
$scan_gate swapMaster [$fast_gate getMaster]
lassign [$core_or getLocation] or_x or_y
$scan_gate setLocation $or_x $or_y
$scan_gate setPlacementStatus PLACED
foreach iterm [$scan_gate getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend port_nets $net
  }
}
lappend port_buffers $scan_gate

# SCAN RUN ENDS
# The lockup latch at the end of a domain's run of a chain must not take its
# data from a synchronizer's first stage, whose output would then feed more
# than its second stage. The stitch guards the chain ends and the first flop
# of each domain, but on run 10 the ring domain's run ended on
# u_ring_node.u_sync_core.stage1[0]. Such a first stage changes places with
# the flop before it in the chain, the three scan nets are routed again with
# the port nets, and the chain report follows.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set chain_report $::env(ECO_REPORTS)/scan_chains.rpt
set swaps {}
foreach lockup [$block getInsts] {
  if {![string match scan_lockup_* [$lockup getName]]} {
    continue
  }
  set lockup_input [$lockup findITerm D]
  set stage_net [$lockup_input getNet]
  set stage [scan_driver $stage_net]
  if {$stage eq "NULL" || ![regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$stage getName]]} {
    continue
  }
  set stage_input [$stage findITerm SI]
  set before_net [$stage_input getNet]
  set before [scan_driver $before_net]
  if {$before eq "NULL" || ![regexp {^SDFH} [[$before getMaster] getName]]} {
    error "eco.tcl: the flop before [$stage getName] in its chain is not found"
  }
  set before_input [$before findITerm SI]
  set first_net [$before_input getNet]
  $stage_input disconnect
  $stage_input connect $first_net
  $before_input disconnect
  $before_input connect $stage_net
  $lockup_input disconnect
  $lockup_input connect $before_net
  lappend port_nets $first_net $stage_net $before_net
  lappend swaps [list [string map {\\ {}} [$before getName]] [string map {\\ {}} [$stage getName]]]
  utl::info FLW 959 "Scan: [$stage getName] moved ahead of [$before getName], before [$lockup getName]"
}

# The report lists each chain in scan order and each lockup latch with the
# flops on either side. A swap already in it is left.
if {[llength $swaps] > 0} {
  set handle [open $chain_report r]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  foreach swap $swaps {
    lassign $swap before stage
    set before_line -1
    set stage_line -1
    for {set i 0} {$i < [llength $lines]} {incr i} {
      set words [regexp -all -inline {\S+} [lindex $lines $i]]
      if {[llength $words] == 4 && [lindex $words 3] eq $before} {
        set before_line $i
      }
      if {[llength $words] == 4 && [lindex $words 3] eq $stage} {
        set stage_line $i
      }
    }
    if {$before_line < 0 || $stage_line < 0} {
      error "eco.tcl: $before or $stage is missing from the chain report"
    }
    if {$stage_line == $before_line + 1} {
      lassign [regexp -all -inline {\S+} [lindex $lines $before_line]] chain position domain
      lassign [regexp -all -inline {\S+} [lindex $lines $stage_line]] stage_chain stage_position stage_domain
      set lines [lreplace $lines $before_line $stage_line \
        [format "%-6d %8d %-10s %s" $chain $position $stage_domain $stage] \
        [format "%-6d %8d %-10s %s" $stage_chain $stage_position $domain $before]]
    } elseif {$before_line != $stage_line + 1} {
      error "eco.tcl: $before and $stage are not neighbours in the chain report"
    }
    set lines [lmap line $lines {
      expr {[string match scan_lockup_* $line] ? [string map [list "$stage /" "$before /"] $line] : $line}
    }]
  }
  set handle [open $chain_report w]
  puts $handle [join $lines "\n"]
  close $handle
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $port_buffers} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net $port_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
file mkdir $::env(ECO_REPORTS)

# LINK SCAN DELAY
# In shift every domain runs on scan_clk, and the plan's skew limit and aim
# hold across all of its sinks. scan_clk reaches the link tree through the
# link controller's scan gate and OR, and the core tree through the core
# controller's. The link tree is the shallower, so its sinks come first in
# shift: on run 14 at SS the earliest link sink came 23 ps before the
# earliest core sink and 70 ps before the latest, while in func and capture
# only each clock's own skew counts. Buffers between the link scan gate and
# its OR delay the link tree in shift only: one at a time, until the
# earliest link sink is within shift_skew_aim of the latest other sink at
# SS, with the derates of the shift mode's own constraints. The aim is the plan's 50 ps less 6 ps for
# the difference between this extraction and sign-off's. A buffer that
# would take the latest link sink past the latest other sink is not added.
# It runs on the extracted wires once the port nets and the core scan gate's
# nets are routed. The buffers stand beside the OR, and their nets are
# routed in an incremental round of their own.
set shift_skew_aim 44.0
set link_scan_buffers 4
set link_scan_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set link_gate [$block findInst u_clock_ctrl_link.u_gate_scan.u_icg]
set link_or [$block findInst u_clock_ctrl_link.u_or.u_or]
if {$link_gate eq "NULL" || $link_or eq "NULL" || $link_scan_master eq "NULL"} {
  error "eco.tcl: the link controller's scan gate or OR, or the delay buffer, is missing"
}
set scan_input [$link_or findITerm B]
if {[[$scan_input getNet] getName] ne [[[$link_gate findITerm GCLK] getNet] getName]} {
  error "eco.tcl: the link controller's scan gate does not drive its OR's input B"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set link_spef [file join $::env(ECO_REPORTS) link_scan.spef]
write_spef $link_spef
read_spef $link_spef
file delete $link_spef
set link_pins {}
set other_pins {}
foreach pin $sink_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks eq "clk_link"} {
    lappend link_pins $pin
  } else {
    lappend other_pins $pin
  }
}

# Earliest and latest shift arrival of a list of sinks at SS
proc shift_spread {pins} {
  set early 1e9
  set late -1e9
  set early_pin ""
  set late_pin ""
  foreach pin $pins {
    set arrival [clock_arrival $pin scan_clk]
    if {$arrival eq ""} {
      continue
    }
    if {$arrival < $early} {
      set early $arrival
      set early_pin [get_full_name $pin]
    }
    if {$arrival > $late} {
      set late $arrival
      set late_pin [get_full_name $pin]
    }
  }
  return [list $early $late $early_pin $late_pin]
}

set_mode shift
set_timing_derate -clock -late 1.05
lassign [shift_spread $other_pins] other_early other_late other_early_pin other_late_pin
lassign [shift_spread $link_pins] link_early link_late link_early_pin link_late_pin
if {$other_late < $other_early || $link_late < $link_early} {
  error "eco.tcl: no shift arrivals at SS for the link sinks or the others"
}
utl::info FLW 966 [format "Link scan delay: in shift at SS the link sinks arrive at %.1f (%s) to %.1f ps (%s), the others at %.1f (%s) to %.1f ps (%s)" \
  $link_early $link_early_pin $link_late $link_late_pin $other_early $other_early_pin $other_late $other_late_pin]
set lx [lindex [$link_or getLocation] 0]
set ly [lindex [$link_or getLocation] 1]
set count 0
set link_buffers {}
set link_nets {}
global_route -start_incremental
while {$link_early < $other_late - $shift_skew_aim && $count < $link_scan_buffers} {
  set scan_net [$scan_input getNet]
  set buffer [odb::dbInst_create $block $link_scan_master link_scan_delay_$count]
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block link_scan_delay_${count}_out]
  $scan_input disconnect
  [$buffer findITerm A] connect $scan_net
  [$buffer findITerm Y] connect $out_net
  $scan_input connect $out_net
  lassign [shift_spread $link_pins] trial_early trial_late
  if {$trial_late > $other_late} {
    $scan_input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    $scan_input connect $scan_net
    utl::info FLW 967 [format "Link scan delay: a further buffer would take the latest link sink to %.1f ps, past %.1f ps" \
      $trial_late $other_late]
    break
  }
  lappend link_buffers $buffer
  lappend link_nets $scan_net $out_net
  set link_early $trial_early
  set link_late $trial_late
  incr count
}
set_timing_derate -clock -late 1.07
set_mode func
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $link_buffers} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net $link_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {$count > 0} {
  detailed_route -droute_end_iter 64 -verbose 0
}
utl::info FLW 968 [format "Link scan delay: %d buffers, link sinks at %.1f to %.1f ps in shift at SS, skew %.1f ps expected" \
  $count $link_early $link_late [expr {max($other_late, $link_late) - min($other_early, $link_early)}]]

source $here/clock_skew.tcl

# REPAIR
# The repair script extracts, repairs, routes the changes and extracts again,
# round by round, and writes the stage's router report.
file mkdir $::env(ECO_REPORTS)
source $::env(ECO_REPAIR)

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
