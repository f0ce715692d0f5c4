set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 931 "Scan: port scan_en drives no net"
}

# SCAN TWINS
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. The
# new cell keeps the instance name, since the sign-off and equivalence checks
# pair registers by name. The flops of the clock controllers run on the
# free-running port clocks in every mode and stay as they are.
set excluded {^u_clock_ctrl_core\. ^u_clock_ctrl_link\. ^u_clock_mux_ring\.}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[regexp $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    utl::error FLW 932 "Scan: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.scan_swap"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {[$inst isPlaced]} {
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  incr swapped
}

# Exceptions that named the old flops' pins were dropped with them, so the
# constraints are read again onto the scan flops. Scan inputs are joined when
# the chains are stitched after placement.
read_sdc $::env(FLOW_SDC)

puts "Scan: $swapped flops swapped for their scan twins, $kept clock controller flops kept"
