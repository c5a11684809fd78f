# Bank placement

set build $::env(BANK_DIR)
read_db $build/3_1_scan_swap.odb
source flow/sau_bank/corners.tcl
read_sdc constraints/sau_bank.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Check the functional constraints as sign-off reads them
set report $build/3_2_place.rpt
file delete $report
tee -file $report -append {puts "check_setup"}
tee -file $report -append {check_setup -verbose}

# Free the scan enable and the test mode, which the functional constraints hold low, so that
# repair buffers the scan enable net and sees the shift paths too.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the platform's don't-use cells and the flop without a scan twin out of repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_dont_use $dont_use
keep_slvt_out

# Route signals on M2 to M7 and the clock from M4 up, as the top expects
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Measure the area that the rows offer
proc row_area {} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# Sum cell area, taps included, and macro area
proc cell_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Place globally
# The target density sits 10 points above the rows' fill, so the placer spreads cells a little
# for the buffers that repair adds, and no further.
lassign [cell_area] cells macros
set fill [expr {$cells / [row_area]}]
set density [format %.2f [expr {min($fill + 0.10, 0.90)}]]
puts "bank: rows [format %.1f%% [expr {100 * $fill}]] full, placement density $density"
global_placement -timing_driven -routability_driven -density $density

# Put in the spare cells of the spare base (make SPARE=1), which detailed placement legalizes
if {[info exists ::env(SAU_SPARES)] && $::env(SAU_SPARES) eq "1"} {
  source flow/spares.tcl
  insert_spares bank
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns -max

# Legalise
detailed_placement

# Repair setup at the slow corner
# Repair aims 20 ps past zero, because routing estimates read some 20 to 40 ps worse than
# placement on the update port paths.
estimate_parasitics -placement
repair_setup $dont_use -setup_margin 20 -repair_tns 100
detailed_placement
check_placement

# Report
estimate_parasitics -placement
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
tee -file $report -append {report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -format end -group_path_count 5}
tee -file $report -append {report_wns -max}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_wns -min}
tee -file $report -append {report_tns -min}

# Count the cells and the core's fill
lassign [cell_area] cells macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]
puts "bank: $summary"
set file [open $report a]
puts $file $summary
close $file

# Save
write_db $build/3_2_place.odb

# Estimate congestion by a global route
global_route -congestion_report_file $build/3_2_place_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
tee -file $report -append {puts "after global route"}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_wns -max}
tee -file $report -append {report_tns -max}
