foreach library $env(SDF_LIBS) {
  read_liberty $library
}
read_verilog $env(SDF_NETLIST)
link_design buteo_rte
read_spef $env(SDF_SPEF)

# PORT DRIVE
# No clock is created, so every clock net is timed with the slews of its own
# buffers and not with the ideal slew of an unpropagated clock.
source [file join [file dirname [info script]] .. constraints ports_drive.tcl]

report_parasitic_annotation
write_sdf -divider . -digits 4 $env(SDF_OUT)
