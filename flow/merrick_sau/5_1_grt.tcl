# Top global route

set build $::env(TOP_DIR)
# The 900 MHz grade starts from its shift hold stage (TOP_GRT_FROM), the 800 MHz parts from 4_2_hold.
set start 4_2_hold
if {[info exists ::env(TOP_GRT_FROM)]} {
  set start $::env(TOP_GRT_FROM)
}
read_db $build/$start.odb
source flow/merrick_sau/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/merrick_sau.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
hide_crossing_hold
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use $dont_use
keep_slvt_out

set report $build/5_1_grt.rpt
file delete $report
set log $build/reports/5_1_grt.route.log
file delete $log

# Report overflow, slack and slew in the stage report
proc report_stage {title} {
  global report log
  set file [open $log]
  set text [read $file]
  close $file
  set overflow -1
  foreach {-> value} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text] {
    set overflow $value
  }
  set file [open $report a]
  puts $file $title
  puts $file "overflow $overflow"
  foreach corner [dict keys $::corner_names] {
    puts $file [slack_line $corner]
  }
  puts $file [electrical_line]
  close $file
}

# Route signals on M2 to M7 and the clock from M4 up
# M8 and M9 carry the power mesh. A quarter of each layer is held back, as in the congestion check
# at placement, to leave the detailed router room at the west column's pin fans.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -quiet -file $log {global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_grt.congestion.rpt -verbose}
estimate_parasitics -global_routing
report_stage "after global route"

# Repair with routed parasitics
# Cells that repair adds or resizes are legalised, and only their nets are routed again. Slew and
# capacitance keep a margin of 25%, because the extracted slew of the update spine, one BUFx2 to
# all four banks, came out 15% over this stage's estimate and up to 10 ps over the limit. In the
# 900 MHz grade one spine net came out 0.4 ps over with that margin, so TOP_SLEW_MARGIN raises it.
set slew_margin 25
if {[info exists ::env(TOP_SLEW_MARGIN)]} {
  set slew_margin $::env(TOP_SLEW_MARGIN)
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 25
repair_setup $dont_use -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5
detailed_placement
tee -quiet -append -file $log {global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion_repair.rpt -verbose}
check_placement

# Check antennas
# The kit's technology LEF has no antenna rules and its library no diode, so nothing can be
# repaired. The check still runs, so that a changed kit would show here.
set antennas [check_antennas -report_file $build/reports/5_1_grt.antennas.rpt]

# Report
estimate_parasitics -global_routing
report_stage "after repair"
set file [open $report a]
puts $file "antenna violations $antennas"
close $file
tee -file $build/reports/5_1_grt.paths.rpt {report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 -group_path_count 5}
tee -file $build/reports/5_1_grt.paths.rpt -append {report_checks -path_delay min -corner fast -fields {fanout capacitance slew} -digits 1 -group_path_count 5}
tee -file $build/reports/5_1_grt.paths.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Join the new cells to the supplies
global_connect

write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
