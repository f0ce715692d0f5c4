read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_register {master} {
  regexp {^(S?DFF|SDF|DHL|DLL)} [$master getName]
}

# LOAD AND DRIVER KINDS
proc load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    regsub {\[[0-9]+\]$} $pin "" pin
    return sram:$pin
  }
  if {[is_register $master]} {
    if {$pin eq "SI"} {
      return scan_si
    }
    return flop:$pin
  }
  return logic
}

proc driver_kind {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK"} {
        return sram
      }
      if {[is_register $master]} {
        return flop
      }
      # The flow buffers every input at its pin (input<N>), and the routed
      # ECO adds a second buffer to far inputs (port_buffer_<N>).
      if {[regexp {^(input|port_buffer_)[0-9]+$} [[$iterm getInst] getName]]} {
        return port
      }
      return logic
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  return none
}

# Classes of the run records, in this order: a chain that reaches a scan
# input, one that starts at an input port or reaches an output port, one
# whose every load is an SRAM pin, one that starts at or reaches a register,
# and the chains that end in logic alone.
proc class_of {driver kinds} {
  if {"scan_si" in $kinds} {
    return scan
  }
  if {$driver eq "port" || "port" in $kinds} {
    return ports
  }
  if {[llength [lsearch -all -inline -not -glob $kinds sram:*]] == 0} {
    return sram
  }
  if {$driver eq "flop" || [llength [lsearch -all -glob $kinds flop:*]] > 0} {
    return flops
  }
  return logic
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CHAINS
set classes {scan flops logic sram ports}
foreach class $classes {
  set buffers($class) 0
  set chains($class) 0
}
set total 0
set chain_lines {}
set broken {}

foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set head_net [input_net $inst]
  if {$head_net eq "NULL"} {
    lappend broken "[$inst getName] has no input net"
    continue
  }
  set head 1
  foreach iterm [$head_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set head 0
    }
  }
  if {!$head} {
    continue
  }

  set queue [list $inst]
  set members {}
  set leaves {}
  set kinds {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lappend members [$current getName]
    set net [output_net $current]
    if {$net eq "NULL"} {
      lappend broken "[$current getName] has no output net"
      continue
    }
    set ends_here 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_hold [$load getInst]]} {
        lappend queue [$load getInst]
      } else {
        lappend kinds [load_kind $load]
        set ends_here 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend kinds port
      set ends_here 1
    }
    if {$ends_here} {
      lappend leaves [$current getName]
    }
  }
  set kinds [lsort -unique $kinds]
  set driver [driver_kind $head_net]
  if {$driver eq "none" || [llength $kinds] == 0} {
    lappend broken "chain at [$inst getName] has driver $driver and loads {$kinds}"
    continue
  }
  set class [class_of $driver $kinds]
  incr buffers($class) [llength $members]
  incr chains($class)
  lappend chain_lines [list $class [$inst getName] [llength $members] $driver [join $kinds ,] [join $leaves ,] [join $members ,]]
}

if {[llength $broken] > 0} {
  foreach line [lrange $broken 0 19] {
    puts "hold_census: $line"
  }
  error "hold_census: [llength $broken] hold buffers or chains could not be classified"
}

# TABLE
set titles {
  scan  "scan Q to SI"
  flops "short functional paths, flop to flop"
  logic "functional paths ending in logic"
  sram  "SRAM data, mask and address pins"
  ports "link and ring inputs"
}
set counted 0
set rule "==================================== ======== ========"
set handle [open $::env(CENSUS_OUT) w]
puts $handle "Hold buffers of [file tail $::env(CENSUS_DB)]\n"
puts $handle $rule
puts $handle [format "%-36s %8s %8s" Class Buffers Chains]
puts $handle $rule
foreach class $classes {
  puts $handle [format "%-36s %8d %8d" [dict get $titles $class] $buffers($class) $chains($class)]
  incr counted $buffers($class)
}
set all_chains [tcl::mathop::+ {*}[lmap class $classes { set chains($class) }]]
puts $handle [format "%-36s %8d %8d" total $total $all_chains]
puts $handle $rule
close $handle

if {$counted != $total} {
  error "hold_census: $counted of $total hold buffers fall in a chain"
}

if {[info exists ::env(CENSUS_CHAINS)] && $::env(CENSUS_CHAINS) ne ""} {
  set handle [open $::env(CENSUS_CHAINS) w]
  puts $handle "# class head buffers driver loads leaves members"
  foreach line $chain_lines {
    puts $handle [join $line "\t"]
  }
  close $handle
}
puts "hold_census: $total hold buffers in $all_chains chains"
