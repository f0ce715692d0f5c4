# The SRAM clock pins stay on their nets. The tree builder balances them
# with the registers around them, which keeps each macro's hold window at its
# address and data registers to the skew of the tree.
source [file dirname [info script]]/../constraints/scan_lockup.tcl

# The output registers' clock gates take out_ready, unregistered, on their
# enables. Copies of them next to their registers would spread that enable
# over some 200 pins, whose buffer tree took 211 ps at SS in the whole
# sign-off run on route-4, so the tree builder leaves these sixteen as they
# are.
set output_gates [get_cells u_egress.g_out*.u_gate.u_icg]
if {[llength $output_gates] != 16} {
  error "cts.tcl: [llength $output_gates] output clock gates found, 16 expected"
}
set_dont_touch $output_gates

# OUTPUT REGISTERS
# The 32 registers behind each output gate are drawn together at their
# centre before the tree is built. Left where placement put them, a group
# spread over up to 60 um, and its gate, which stays by out_ready, needed a
# subtree one level deeper, to which the tree builder delayed every other
# branch (clk_core from 381 to 421 ps at the tree on run 10a, 371 to 411 ps
# with the groups drawn together).
set block [ord::get_db_block]
foreach gate $output_gates {
  set gate_inst [$block findInst [get_full_name $gate]]
  set registers {}
  set x_sum 0
  set y_sum 0
  foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    set register [$iterm getInst]
    if {$register eq $gate_inst} {
      continue
    }
    lassign [$register getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    lappend registers $register
  }
  if {[llength $registers] != 32} {
    error "cts.tcl: [$gate_inst getName] drives [llength $registers] registers, 32 expected"
  }
  set x_centre [expr {round($x_sum / 32.0)}]
  set y_centre [expr {round($y_sum / 32.0)}]
  foreach register $registers {
    $register setLocation $x_centre $y_centre
  }
}
detailed_placement
