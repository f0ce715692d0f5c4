source eco/metal_lib.tcl

set group csr
set center [group_center $group]

# DATA NET
# A register fed by another register through buffers at most has most of
# the cycle to spare. Synchronizers are left alone, because the added
# delay would come out of their settling time.
proc register_fed {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return 1
    }
    set input [single_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set register ""
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match spare_* $name] || [string match *sync* $name] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {[$net isDoNotTouch] || ![net_allowed $net] || ![register_fed $net]} {
    continue
  }
  set d [distance [$inst getLocation] $center]
  if {$register eq "" || $d < $best_distance} {
    set register $inst
    set best_distance $d
  }
}
if {$register eq ""} {
  utl::error ECO 110 "No register fed by a register near spare group $group"
}
set data_net [pin_net $register D]
lappend signal_notes data "[$data_net getName] ([plain_name $register]/D before the ECO)"

# BUFFER OF TWO INVERTERS
# The pair keeps the function, so the ECO netlist must still prove
# equivalent to the RTL.
set first [take_spare $group INVx1_ASAP7_75t_L [$register getLocation]]
set second [take_spare $group INVx1_ASAP7_75t_L [$register getLocation]]
set inverted [drive_net $first data_n]
set buffered [drive_net $second data]
move_pin [$first findITerm A] $data_net
move_pin [$second findITerm A] $inverted
move_pin [$register findITerm D] $buffered

finish_eco
