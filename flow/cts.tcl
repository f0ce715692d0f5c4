# The SRAM clock pins stay on their nets. The tree builder balances them
# with the registers around them, which keeps each macro's hold window at its
# address and data registers to the skew of the tree.
source [file dirname [info script]]/../constraints/scan_lockup.tcl

# DESIGNED TRUNK
# Trials only. The release keeps the builder's own tree, since the trunk
# missed the insertion and skew aims (plan, Designed trunk).
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK) ne ""} {
  source [file dirname [info script]]/clock_trunk.tcl
}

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
