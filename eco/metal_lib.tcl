read_db $::env(ECO_START)
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)
set prefix $::env(ECO_VARIANT)
file mkdir $out

set changed [dict create]
set used [dict create]
set new_nets {}
set signal_notes {}
set registers [dict create]

# ALLOWED LAYERS
# A changed net is routed again in full on ECO_LAYERS, with pin access on
# M1, so it may carry only wires and vias from M1 up to the top ECO layer.
if {![regexp {^M([0-9]+)-M([0-9]+)$} $::env(ECO_LAYERS) -> bottom_level top_level] || $bottom_level > $top_level} {
  utl::error ECO 100 "ECO_LAYERS is $::env(ECO_LAYERS), not Mn-Mm"
}
set allowed_layers {}
for {set level 1} {$level <= $top_level} {incr level} {
  lappend allowed_layers M$level
  if {$level < $top_level} {
    lappend allowed_layers V$level
  }
}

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

# INSTANCES BY RTL NAME
# Instance names carry the synthesis suffix and escaped brackets.
proc plain_name {inst} {
  string map {"\\" ""} [$inst getName]
}

proc find_register {name} {
  foreach inst [$::block getInsts] {
    set plain [plain_name $inst]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      return $inst
    }
  }
  utl::error ECO 101 "No register or instance $name"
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
# inverter tree around it, with the tree's polarity.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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

# Every net of the tree around a net, with its polarity against it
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
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend todo [list [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

proc net_center {net} {
  set box [$net getTermBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The net of the tree nearest to a point whose wires lie on the allowed
# layers, as {net inverted}. A net of the wrong polarity counts 20 um
# farther, because it costs one more spare inverter.
proc source_net {net inverted near} {
  set best ""
  dict for {candidate flip} [buffer_tree $net] {
    if {![net_allowed $candidate]} {
      continue
    }
    set d [expr {[distance [net_center $candidate] $near] + ($flip != $inverted ? 20000 : 0)}]
    if {$best eq "" || $d < $best_distance} {
      set best [list $candidate [expr {$flip ^ $inverted}]]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error ECO 105 "No net of the tree of [$net getName] lies on the allowed layers"
  }
  return $best
}

# SPARE GROUPS
# A spare is free while every input sits on one of its group's tie nets.
proc group_center {group} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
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

proc spare_free {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "spare_${group}_low_*" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a master, with the kit's suffix
proc take_spare {group master near} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $::used $inst] || ![spare_free $inst $group]} {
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

# CONNECTIONS
# Spares and their tie nets are dont_touch, which keeps a net from taking
# or losing pins, so the marks are lifted while a pin moves.
proc mark_changed {net why} {
  if {![dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] $why
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old "loses $pin"
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  mark_changed $net "takes $pin"
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $inst_kept
}

# A new net named after the ECO, driven by a spare's output
proc drive_net {inst name} {
  set net [odb::dbNet_create $::block "${::prefix}_$name"]
  if {$net eq "NULL"} {
    utl::error ECO 106 "Net ${::prefix}_$name exists"
  }
  $net setSigType SIGNAL
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [output_iterm $inst] connect $net
  $inst setDoNotTouch $kept
  mark_changed $net "new, driven by [$inst getName]"
  lappend ::new_nets [list [$net getName] [$inst getName] [[$inst getMaster] getName]]
  return $net
}

# RESULTS
# The changed nets lose their wires, to be routed again on the ECO layers.
# The ends of the new paths are every register or macro input on a changed
# net. registers.map names the spare flops that take an RTL register.
proc finish_eco {} {
  set too_high {}
  dict for {name why} $::changed {
    set net [$::block findNet $name]
    if {![net_allowed $net]} {
      lappend too_high "$name ([join [wire_layers $net] " "])"
    }
  }
  if {[llength $too_high] > 0} {
    utl::error ECO 107 "Changed nets with wires off the layers $::allowed_layers: [join $too_high ", "]"
  }

  set ends [dict create]
  set file [open $::out/changed_nets.txt w]
  dict for {name why} $::changed {
    puts $file "$name\t$why"
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master getType] eq "BLOCK")} {
        dict set ends "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  close $file

  set file [open $::out/new_ends.txt w]
  puts $file [join [lsort [dict keys $ends]] "\n"]
  close $file

  set file [open $::out/registers.map w]
  dict for {inst name} $::registers {
    puts $file "$inst $name"
  }
  close $file

  set file [open $::out/patch.tsv w]
  puts $file "net\tdriver\tcell"
  foreach row $::new_nets {
    puts $file [join $row "\t"]
  }
  puts $file ""
  puts $file "signal\tnet"
  foreach {signal note} $::signal_notes {
    puts $file "$signal\t$note"
  }
  close $file

  puts [format "ECO: %d spare cells used, %d nets changed, %d new" \
    [dict size $::used] [dict size $::changed] [llength $::new_nets]]
  write_db $::out/patched.odb
  write_def $::out/patched.def
}
