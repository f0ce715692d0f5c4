# LOCKUP LATCHES
# A lockup latch hands a chain from one clock domain to the next, and that
# step is timed on scan_clk in the shift mode. The flow times scan paths at
# the functional clocks, which keep no fixed phase between domains, so the
# path out of each latch is left untimed here.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -through $lockup_outputs
}
