source eco/metal_lib.tcl

# DATA NET
# A register fed by another register of the same clock through buffers at
# most has most of the cycle to spare. The one nearest a spare group takes
# the buffer from that group. Synchronizers are left alone, because the
# added delay would come out of their settling time.
proc source_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The cell at the root of a register's clock tree, through buffers and
# clock gates
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [pin_net $cell CLK]
    } elseif {[single_input $cell] ne ""} {
      set net [[single_input $cell] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

set centers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_tielo_0$} [$inst getName] -> group]} {
    dict set centers $group [group_center $group]
  }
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
  if {[$net isDoNotTouch] || ![net_allowed $net]} {
    continue
  }
  set source [source_register $net]
  if {$source eq "" || [clock_root $inst] eq "" || [clock_root $inst] ne [clock_root $source]} {
    continue
  }
  dict for {group center} $centers {
    set d [distance [$inst getLocation] $center]
    if {$register eq "" || $d < $best_distance} {
      set register $inst
      set best_group $group
      set best_distance $d
    }
  }
}
if {$register eq ""} {
  utl::error ECO 110 "No register fed by a register of its own clock"
}
set group $best_group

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
