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

