set platform $::env(PLATFORM_DIR)
set out $::env(REPORT_OUT)

# LIBRARIES
# Setup is judged at the slow corner alone.
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source [file dirname [info script]]/rc.tcl
estimate_parasitics -placement

# SETUP
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out.setup.rpt
report_wns -digits 1 > $out.summary.rpt
report_tns -digits 1 >> $out.summary.rpt

# Worst and total negative slack by capturing clock
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
foreach end $ends {
  set clock [get_property $end endpoint_clock]
  set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  set slack [get_property $end slack]
  if {![info exists worst($name)]} {
    set worst($name) $slack
    set total($name) 0.0
    set count($name) 0
  }
  set worst($name) [expr {min($worst($name), $slack)}]
  if {$slack < 0} {
    set total($name) [expr {$total($name) + $slack}]
    incr count($name)
  }
}
set report [open $out.summary.rpt a]
puts $report [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach name [lsort [array names worst]] {
  puts $report [format "%-10s %10.1f %12.1f %10d" $name $worst($name) $total($name) $count($name)]
}
close $report

# LOOKUP STAGES
# The worst path into each lane's L3 and L4 registers
foreach stage {l3 l4} {
  set registers [get_cells -quiet "*u_lane.${stage}_*"]
  if {[llength $registers] > 0} {
    report_checks -path_delay max -from [get_clocks clk_core] -to $registers -group_path_count 1 \
      -fields {slew cap fanout input_pins} -digits 1 > $out.$stage.rpt
  } else {
    puts "Report: no ${stage} registers found"
  }
}

# AREA AND THRESHOLD MIX
report_design_area > $out.area.rpt
array set count {cells 0 L 0 SL 0 R 0 buffers 0 flops 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr count(cells)
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    incr count($vt)
  }
  if {[regexp {^(BUF|HB)} $master]} {
    incr count(buffers)
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr count(flops)
  }
}
set report [open $out.area.rpt a]
puts $report [format "cells %d, flops %d, buffers %d, LVT %d, SLVT %d (%.1f%%), RVT %d" \
  $count(cells) $count(flops) $count(buffers) $count(L) $count(SL) \
  [expr {100.0 * $count(SL) / max(1, $count(cells))}] $count(R)]
close $report
write_def $out.def
