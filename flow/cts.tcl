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

# BANK GATES
# Every bank and macro clock gate of the RTL takes the SLVT cell before the
# tree is built, so that the builder balances with its delay. The
# controllers' gates are sized by the routed ECO.
set gate_slvt [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L" && ![string match u_clock_* [$inst getName]]} {
    $inst swapMaster $gate_slvt
    incr swapped
  }
}
utl::info FLW 962 "Clock: $swapped bank clock gates take the SLVT cell"
