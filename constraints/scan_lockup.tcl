# LOCKUP LATCHES
# A lockup latch hands a chain from one clock domain to the next, and that
# step is timed on scan_clk in the shift mode. Its output reaches only the SI
# pin of the next flop, which scan_en deselects in the functional and capture
# modes, and the functional clocks keep no fixed phase between domains, so
# the path out of each latch is left untimed outside the shift mode. The
# latches come with the chains, so the layout flow reads this file again
# after stitching.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -through $lockup_outputs
}
