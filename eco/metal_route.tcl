# Routes the nets that the ECO changed with every other wire held. The held
# nets become special nets with their wires as special wires, which the
# routers treat as fixed, so neither neighbours nor clock nets move. This
# runs on a scratch copy read from the patched DEF; only the changed nets'
# wiring is taken from it.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT_DIR)/patched.def
set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(ECO_OUT_DIR)/changed_nets.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set changed [lindex [split $line "\t"] 0] 1
  }
}
close $file

# HELD NETS
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held, [dict size $changed] to route"

# ROUTING
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] \
  -output_drc $::env(ECO_OUT_DIR)/route_drc.rpt -verbose 1

write_def $::env(ECO_OUT_DIR)/routed_changes.def
