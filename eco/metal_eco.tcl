# Metal revision 1 on release 1.3's routed database: the replay high-water
# flag of STATUS bit 9 and the new ID, built from spare cells. Every cell
# stays where it is. The nets whose pins change lose their wires here and
# are routed again by eco/metal_route.tcl with every other wire held.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT_DIR)
file mkdir $out

# ALLOWED LAYERS
# A tapped net is routed again in full, so it may carry only wires and vias
# of the layers that the ECO may change.
set allowed_layers {M1 M2 M3 M4 V1 V2 V3}

proc wire_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc net_allowed {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::allowed_layers} {
      return 0
    }
  }
  return 1
}

# REGISTERS
# Instance names carry the synthesis suffix and escaped brackets.
proc find_register {block name} {
  foreach inst [$block getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      return $inst
    }
  }
  utl::error ECO 101 "No register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 102 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# SIGNAL SOURCES
# A signal may be taken from its own net or from any net of the buffer and
# inverter tree around it, with the tree's polarity. The nearest net to the
# patch whose wires lie on the allowed layers is taken.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc buffer_tree {net} {
  set found [dict create]
  set todo [list [list $net 0]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net $inverted
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [single_input $inst]
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend todo [list [$input getNet] [expr {$inverted ^ $flip}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[single_input $inst] eq ""} {
        continue
      }
      set flip [string match INV* [[$inst getMaster] getName]]
      set output [driver_iterm_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend todo [list [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_center {net} {
  set box [$net getTermBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SPARE GROUPS
# A spare is free while every input sits on one of its group's tie nets.
proc group_center {block group} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "spare_${group}_*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error ECO 103 "No spare group $group"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc free_spares {block group master} {
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "spare_${group}_low_*" [$net getName]]} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

set csr_center [group_center $block csr]
set replay_center [group_center $block replay]
set used [dict create]

proc take_spare {block group master near} {
  set best ""
  foreach inst [free_spares $block $group $master] {
    if {[dict exists $::used $inst]} {
      continue
    }
    if {[string match SDFH* $master] && ![net_allowed [pin_net $inst QN]]} {
      continue
    }
    set d [distance [$inst getLocation] $near]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error ECO 104 "No free $master in spare group $group"
  }
  dict set ::used $best 1
  return $best
}

# SOURCES OF THE PATCH
# Each is a register pin of release 1.3 and the polarity of its net against
# the signal named here. A flop of the kit has only QN, so QN carries the
# inverse of the register's value, and D its next value.
set sources {
  a0_n u_csr.cmd_addr[0] QN 0
  a1_n u_csr.cmd_addr[1] QN 0
  a2_n u_csr.cmd_addr[2] QN 0
  a3_n u_csr.cmd_addr[3] QN 0
  a4_n u_csr.cmd_addr[4] QN 0
  a5_n u_csr.cmd_addr[5] QN 0
  a6_n u_csr.cmd_addr[6] QN 0
  write_n u_csr.cmd_write QN 0
  data9_n u_csr.cmd_data[9] QN 0
  s0_n u_csr.state[0] QN 0
  s1_n u_csr.state[1] QN 0
  s2_n u_csr.state[2] QN 0
  rst u_csr.core_reset D 0
  queue_high_n u_replay.queue_high QN 0
}

# Each changed bit of the result register keeps its old cone at D, ORed
# with the new term.
set result_bits {
  result4_old u_csr.result[4]
  result9_old u_csr.result[9]
}

# PATCH NETLIST
# name, spare group, master, inputs as PIN SIGNAL, output signal
set gates {
  addr65     csr    NAND2x1 {A a6_n B a5_n}               addr65_n
  addr43     csr    NAND2x1 {A a4_n B a3_n}               addr43_n
  addr_high  csr    NOR2x1  {A addr65_n B addr43_n}       high_zero
  read_low   csr    NAND2x1 {A write_n B high_zero}       read_low_n
  addr10     csr    NAND2x1 {A a1_n B a0_n}               addr10_n
  addr10_inv csr    INVx1   {A addr10_n}                  addr10_zero
  read4      csr    NOR2x1  {A read_low_n B a2_n}         read4
  id_bit     csr    AOI21x1 {A1 read4 A2 addr10_zero B result4_old} result4_n
  id_out     csr    INVx1   {A result4_n}                 result4_d
  addr21     csr    NAND2x1 {A a1_n B a2_n}               addr21_n
  read1      csr    NOR2x1  {A read_low_n B a0_n}         read1
  flag_read  csr    NOR2x1  {A addr21_n B replay_high_n}  flag_addr21
  status_bit csr    AOI21x1 {A1 read1 A2 flag_addr21 B result9_old} result9_n
  status_out csr    INVx1   {A result9_n}                 result9_d
  state12    csr    NAND2x1 {A s1_n B s2_n}               state12_n
  exec       csr    NOR2x1  {A s0_n B state12_n}          exec
  write9     csr    NOR2x1  {A write_n B data9_n}         write9
  addr1_low  csr    NOR2x1  {A a0_n B addr21_n}           addr1_low
  exec_write csr    NAND2x1 {A exec B write9}             exec_write9_n
  addr1      csr    NAND2x1 {A addr1_low B high_zero}     status_addr_n
  clear      csr    NOR2x1  {A exec_write9_n B status_addr_n} clear
  keep       csr    NOR2x1  {A replay_high_n B clear}     keep
  queue_inv  replay INVx2   {A queue_high_n}              queue_high
  set_keep   csr    NOR2x1  {A queue_high B keep}         set_or_keep_n
  next       csr    NOR2x1  {A rst B set_or_keep_n}       replay_high_d
}

# SIGNAL NETS
set changed [dict create]
set signal_net [dict create]
set signal_note [dict create]

proc mark_changed {net why} {
  if {![dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] $why
  }
}

# Inverters that a source of the wrong polarity needs come from the same
# group, so they are added to the patch ahead of its gates.
set fixes {}
foreach {signal register pin inverted} $sources {
  set inst [find_register $block $register]
  set net [pin_net $inst $pin]
  set near [expr {$signal eq "queue_high_n" ? $replay_center : $csr_center}]
  set best ""
  dict for {candidate flip} [buffer_tree $net] {
    if {![net_allowed $candidate]} {
      continue
    }
    set d [distance [net_center $candidate] $near]
    set d [expr {$d + ($flip != $inverted ? 20000 : 0)}]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_flip [expr {$flip ^ $inverted}]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error ECO 105 "No net of $register/$pin lies on the allowed layers"
  }
  if {$best_flip} {
    dict set signal_net ${signal}_inverse $best
    set group [expr {$signal eq "queue_high_n" ? "replay" : "csr"}]
    lappend fixes ${signal}_fix $group INVx1 [list A ${signal}_inverse] $signal
    dict set signal_note $signal "[$best getName] (inverse of $register/$pin)"
  } else {
    dict set signal_net $signal $best
    dict set signal_note $signal "[$best getName] ($register/$pin)"
  }
}
set gates [concat $fixes $gates]

foreach {signal register} $result_bits {
  set inst [find_register $block $register]
  dict set signal_net $signal [pin_net $inst D]
  dict set result_d $signal $inst
  dict set signal_note $signal "[[pin_net $inst D] getName] ($register/D before the ECO)"
}

# FLAG REGISTER
# A spare flop of the CSR group holds replay_high. It keeps its clock, scan
# enable and chain place, so its QN feeds the next flop's SI as before.
set flag [take_spare $block csr SDFHx1_ASAP7_75t_L $csr_center]
dict set signal_net replay_high_n [pin_net $flag QN]
dict set signal_note replay_high_n "[[pin_net $flag QN] getName] ([$flag getName]/QN)"

# GATES
proc signal_location {signal} {
  if {[dict exists $::gate_inst $signal]} {
    return [[dict get $::gate_inst $signal] getLocation]
  }
  return [net_center [dict get $::signal_net $signal]]
}

set gate_inst [dict create]
set table {}
foreach {name group master inputs output} $gates {
  set points {}
  foreach {pin signal} $inputs {
    lappend points [signal_location $signal]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
  set inst [take_spare $block $group ${master}_ASAP7_75t_L [list $x $y]]
  dict set gate_inst $output $inst
  lappend table [list $name $output [$inst getName] $master]
}

# CONNECTIONS
# Spares and their tie nets are dont_touch, which keeps a net from taking
# or losing pins, so the marks are lifted while the pins move.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old "loses [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $old setDoNotTouch 0
    $iterm disconnect
  }
  mark_changed $net "takes [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

foreach {name group master inputs output} $gates {
  set inst [dict get $gate_inst $output]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block "eco1_$output"]
  $net setSigType SIGNAL
  dict set signal_net $output $net
  [$inst findITerm Y] connect $net
  mark_changed $net "new, driven by [$inst getName]"
}

foreach {name group master inputs output} $gates {
  set inst [dict get $gate_inst $output]
  foreach {pin signal} $inputs {
    if {![dict exists $signal_net $signal]} {
      utl::error ECO 106 "Signal $signal of $name has no net"
    }
    move_pin [$inst findITerm $pin] [dict get $signal_net $signal]
  }
  $inst setDoNotTouch 1
}

move_pin [$flag findITerm D] [dict get $signal_net replay_high_d]
move_pin [[dict get $result_d result4_old] findITerm D] [dict get $signal_net result4_d]
move_pin [[dict get $result_d result9_old] findITerm D] [dict get $signal_net result9_d]

foreach net [$block getNets] {
  if {[string match "spare_*_low_*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# WIRES
# Every changed net is routed again on the allowed layers, so none may
# reach above them.
set too_high {}
dict for {name why} $changed {
  set net [$block findNet $name]
  if {![net_allowed $net]} {
    lappend too_high "$name ([join [wire_layers $net] " "])"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $too_high] > 0} {
  utl::warn ECO 107 "Changed nets with wires above M4: [join $too_high ", "]"
}

# RESULTS
set file [open $out/changed_nets.txt w]
dict for {name why} $changed {
  puts $file "$name\t$why"
}
close $file

# The ends of the new paths: the patched data pins and every register or
# macro input on a changed net, for the timing comparison with sign-off.
set ends [dict create]
foreach pin [list [$flag findITerm D] [[dict get $result_d result4_old] findITerm D] [[dict get $result_d result9_old] findITerm D]] {
  dict set ends "[string map {"\\" ""} [[$pin getInst] getName]]/[[$pin getMTerm] getName]" 1
}
dict for {name why} $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master getType] eq "BLOCK")} {
      dict set ends "[string map {"\\" ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set file [open $out/new_ends.txt w]
puts $file [join [lsort [dict keys $ends]] "\n"]
close $file

set file [open $out/registers.map w]
puts $file "[$flag getName] u_csr.replay_high"
close $file

set file [open $out/patch.tsv w]
puts $file "gate\toutput\tinstance\tcell"
foreach row $table {
  puts $file [join $row "\t"]
}
puts $file ""
puts $file "signal\tnet"
dict for {signal note} $signal_note {
  puts $file "$signal\t$note"
}
close $file

puts [format "ECO: %d spare cells used, %d nets changed, flag register %s" \
  [dict size $used] [dict size $changed] [$flag getName]]
write_db $out/patched.odb
write_def $out/patched.def
