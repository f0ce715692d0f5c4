set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so LVT comes first and the
# macros' views, which are in ns, come last.
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# Flops are DFFHQN only, since scan insertion swaps each one for its SDFH
# twin. DFFHQx4, falling-edge, set/reset flops and latches have no such twin.
# Sequential cells stay LVT, and the weak xp cells are barred as in the flow.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
  DFF*_ASAP7_75t_SL
}

# SOURCES
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so that the
# sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The constraints source pieces beside themselves and the sign-off helper.
set sdc_dirs {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Instantiated clock gates stay, the always-enabled ones too.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cell_usage.rpt

# Cell counts by kind and threshold voltage
array set count {total 0 macro 0 sequential 0 clock_gate 0 buffer 0 inverter 0 L 0 SL 0 R 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    incr count(macro)
    continue
  }
  incr count(total)
  if {[regexp {^ICG} $master]} {
    incr count(clock_gate)
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr count(sequential)
  } elseif {[regexp {^(BUF|HB)} $master]} {
    incr count(buffer)
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    incr count(inverter)
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    incr count($vt)
  }
}
set report [open $out/counts.rpt w]
puts $report [format "%-22s %8d" "standard cells" $count(total)]
puts $report [format "%-22s %8d" "flops and latches" $count(sequential)]
puts $report [format "%-22s %8d" "clock gates" $count(clock_gate)]
puts $report [format "%-22s %8d" "buffers" $count(buffer)]
puts $report [format "%-22s %8d" "inverters" $count(inverter)]
puts $report [format "%-22s %8d" "LVT" $count(L)]
puts $report [format "%-22s %8d" "SLVT" $count(SL)]
puts $report [format "%-22s %8d" "RVT" $count(R)]
puts $report [format "%-22s %8.1f" "SLVT percent" [expr {100.0 * $count(SL) / max(1, $count(total))}]]
puts $report [format "%-22s %8d" "macros" $count(macro)]
close $report

write_netlist $out/$top.v
