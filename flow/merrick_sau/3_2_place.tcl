# Placement

# Read the slow corner
# Placement is timed at SS 0.63 V 100 C alone. The banks come in by their own slow view.
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
source flow/thresholds.tcl
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*]
  }
}
read_liberty $::env(BANK_VIEWS)/sau_bank_slow.lib
read_db $::env(TOP_DIR)/3_1_scan_swap.odb
read_sdc constraints/merrick_sau.func.sdc
set block [ord::get_db_block]
set reports $::env(TOP_DIR)/reports
set summary [open $reports/3_2_place.summary w]

# Set wire parasitics
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops drop analysis later on. These are the
# extraction rules' values, in the Liberty units loaded above.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the mapping's cell set
# The flop without a scan twin, the scan flops and clock gates, and the smallest cells, which are
# hard to reach with pins, stay out of repair.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use $dont_use
keep_slvt_out

# Give each tied input its own tie cell
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Place globally
# The top logic fills under half of the west column, so the density target only spreads it
# enough to route.
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Put in the spare cells of the spare base (make SPARE=1), which detailed placement legalizes
if {[info exists ::env(SAU_SPARES)] && $::env(SAU_SPARES) eq "1"} {
  source flow/spares.tcl
  insert_spares top
}

# Free the test controls for electrical repair
# Case analysis holds scan_en and test_mode constant, and repair_design then leaves their nets
# unbuffered, although they reach every scan flop and clock gate.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Hold the test controls low again for functional timing
# Scan shift is timed in its own mode, as in the functional constraints.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup
estimate_parasitics -placement
repair_setup $dont_use
detailed_placement
check_placement -verbose

# Report timing per clock
# The clocks are still ideal. Slack includes uncertainty and the 5% derates.
estimate_parasitics -placement
foreach clock {clk axi_clk} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" \
    $clock $worst $total $failing [llength $paths]]
  puts $line
  puts $summary $line
  report_checks -path_delay max -path_group $clock -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_2_place.$clock.rpt
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/3_2_place.hold.rpt

# Report the update path
# The P stage runs from the lane skid registers through the credit check and grant into the
# bank's update pins, whose only register is the landing slot inside the bank.
set skid_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_lane* [get_full_name $pin]]} {
    lappend skid_clocks $pin
  }
}
set update_pins [get_pins -filter "direction == input" {u_bank*/upd*}]
report_checks -path_delay max -from $skid_clocks -to $update_pins -group_path_count 8 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/3_2_place.update_path.rpt
set update_path [lindex [find_timing_paths -path_delay max -from $skid_clocks -to $update_pins] 0]
set line [format "update path: slack %.1f ps, %s to %s" [get_property $update_path slack] \
  [get_full_name [get_property $update_path startpoint]] [get_full_name [get_property $update_path endpoint]]]
puts $line
puts $summary $line

# Report slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_2_place.electrical.rpt
set line [format "electrical: %d slew, %d capacitance, %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $line
puts $summary $line

# Report the area
# Taps and end caps are left out of the cell area, and the banks count by their outline.
set cell_area 0.0
set bank_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] ** 2}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDefUnits] ** 2}]
set line [format "area: %d top cells of %.1f um2, banks %.1f um2, core %.1f um2, top cells %.1f%% of the core" \
  $cells $cell_area $bank_area $core_area [expr {100.0 * $cell_area / $core_area}]]
puts $line
puts $summary $line

# Check congestion
# A global route on the placed cells shows whether the lane and stream wires fit between the
# west edge and the banks.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/3_2_place.congestion.rpt
close $summary

write_db $::env(TOP_DIR)/3_2_place.odb
