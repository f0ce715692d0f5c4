# MACRO TIES
# The floorplan gives every tied input its own tie cell beside the pin. The
# register files tie all 64 write mask bits high, so 64 tie cells stood in
# the narrow pin channel of each replay macro. One tie cell for each macro
# and value drives all of them.
set block [ord::get_db_block]
set merged 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach macro $macros {
  array unset tie_of
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getInst] ne $macro} {
        set driver [$other getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIEHI|TIELO)} $master -> value]} {
      continue
    }
    if {![info exists tie_of($value)]} {
      set tie_of($value) $net
      continue
    }
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $tie_of($value)
    incr merged
  }
}
puts "Ties: $merged tie cells at macro pins merged into one a macro and value"
