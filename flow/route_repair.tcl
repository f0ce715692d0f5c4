# ROUTER VIOLATIONS
# The router can leave a pin end of the east replay macro touching the
# macro's M4 supply stripe, on whichever net reaches that pin (rdata_out[8],
# wmask_in[0] and wmask_in[6] in one run, another data pin in the next). The
# nets that its report names lose their wires and are routed again with
# another seed of the router, until none is left or four seeds are spent.
# Taken alone, one such net routed clean in 5 s with seed 1 and kept its
# violations with seed 2.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set seed 1} {$seed <= 4} {incr seed} {
  set nets {}
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} {
    break
  }
  utl::info FLW 979 "Router violations: [llength $nets] nets routed again with seed $seed: [join $nets {, }]"
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -droute_end_iter 64 -verbose 0 -or_seed $seed -output_drc $report
}
