# Top final database and reports

set build $::env(TOP_DIR)
read_db $build/5_5_eco.odb
source flow/merrick_sau/corners.tcl
source flow/merrick_sau/clock_groups.tcl
source flow/merrick_sau/scan_chains.tcl
set ::clock_tree_built 1
read_sdc constraints/merrick_sau.func.sdc

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops drop analysis (PSM-0021). These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set report $build/6_final.rpt
file delete $report

# Write the database, the DEF and the netlist
# Extraction drops the router's patches, so both layouts are written before it.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] && [lsearch -exact $physical $master] < 0} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Extract parasitics with the platform's rules
# The kit has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [dict keys $corner_names] {
  read_spef -corner $corner $build/6_final.spef
}

# Trace the scan chains again, since repair may have buffered them
set bank_figures [bank_chain_figures]
set file [open $report w]
for {set chain 0} {$chain < 8} {incr chain} {
  set trace [trace_scan_chain $block $chain]
  set line [format "chain %d  top flops %d  top inversions %d  after bank %d" $chain \
    [dict get $trace flops] [dict get $trace inversions] [dict get $trace after]]
  if {[llength $bank_figures]} {
    lassign [lindex $bank_figures 1 [expr {$chain % 2}]] bank_flops bank_inversions
    set total [expr {[dict get $trace inversions] + $bank_inversions + [dict get $trace after]}]
    append line [format "  bank flops %d  bank inversions %d  length %d  %s" $bank_flops $bank_inversions \
      [expr {[dict get $trace flops] + $bank_flops}] [expr {$total % 2 ? "inverting" : "true"}]]
  }
  puts $file $line
}
close $file

# Report the clock and the timing of both corners
# Hold between clk and axi_clk is timed by the report of each corner on its own.
hide_crossing_hold
report_groups [clock_heads $block] $report "clock arrival, extracted (ps)"
set file [open $report a]
foreach corner [dict keys $corner_names] {
  puts $file [slack_line $corner]
}
puts $file [electrical_line]
close $file

# Estimate the static drop of each rail
# The mesh is fed at bumps on M9 spread at the bump pitch.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -voltage_file $build/reports/6_final.$net.voltage.rpt -error_file $build/reports/6_final.$net.errors.rpt
}
set details $build/reports/6_final.rpt
tee -quiet -file $details {report_clock_skew -setup}
tee -quiet -file $details -append {report_clock_skew -hold}
foreach corner [dict keys $corner_names] {
  tee -quiet -file $details -append "report_checks -path_delay min_max -corner $corner -format end"
}
tee -quiet -file $details -append {report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 -group_path_count 5}
tee -quiet -file $details -append {report_checks -path_delay min -corner fast -fields {fanout capacitance slew} -digits 1 -group_path_count 5}
tee -quiet -file $details -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
