# Bank global route

set build $::env(BANK_DIR)
read_db $build/4_1_cts.odb
source flow/sau_bank/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/sau_bank.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_dont_use $dont_use
keep_slvt_out

set report $build/5_1_grt.rpt
file delete $report

# Route signals on M2 to M7 and the clock from M4 up
# M8 and M9 belong to the top's power mesh, so no net of the bank goes above M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $report -append {global_route -congestion_report_file $build/5_1_grt_congestion.rpt -verbose}
estimate_parasitics -global_routing
tee -file $report -append {puts "after global route"}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_tns -min}

# Repair with routed parasitics
# Cells that repair adds or resizes are legalised, and only their nets are routed again. Hold
# keeps the clock tree stage's margin, since detailed routing takes about 5 ps of it.
global_route -start_incremental
repair_design
repair_setup $dont_use -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 5
detailed_placement
tee -file $report -append {global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_repair.rpt -verbose}
check_placement

# Check antennas
# The kit's technology LEF has no antenna rules and its library no diode, so nothing is repaired.
# The check still runs, so that a changed kit would show here.
check_antennas -report_file $build/5_1_grt_antennas.rpt

# Report
estimate_parasitics -global_routing
tee -file $report -append {puts "after repair"}
tee -file $report -append {report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1}
foreach scene {slow fast} {
  tee -file $report -append "report_checks -path_delay min_max -scenes $scene -format end"
}
tee -file $report -append {report_wns -max}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_wns -min}
tee -file $report -append {report_tns -min}
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}

# Save
write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
