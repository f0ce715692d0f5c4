# The SRAM clock pins stay on their nets. The tree builder balances them
# with the registers around them, which keeps each macro's hold window at its
# address and data registers to the skew of the tree.
source [file dirname [info script]]/../constraints/scan_lockup.tcl
