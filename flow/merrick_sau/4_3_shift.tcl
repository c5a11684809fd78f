# Top hold in scan shift

# Load the fast corner with the shift constraints
# The clock tree stage repairs shift paths with the scan enable left free in the functional
# constraints, which refer the AXI inputs to the AXI clock. In shift they are referred to the mean
# arrival of clk, so this repair runs on the shift constraints themselves.
set build $::env(TOP_DIR)
set ::env(TOP_CORNER) fast
read_db $build/4_2_hold.odb
source flow/merrick_sau/corners.tcl
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Read the shift constraints with test_mode left free
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves
# every gated register unclocked, out of the mean arrival and out of repair. With test_mode free
# the gates pass the clock, and the mean and the paths are those that sign-off times.
rename set_case_analysis sta_set_case_analysis
proc set_case_analysis {value ports} {
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ne "test_mode"} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sta_set_case_analysis $value $kept
  }
}
read_sdc constraints/merrick_sau.shift.sdc
rename set_case_analysis {}
rename sta_set_case_analysis set_case_analysis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
keep_slvt_out
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report $build/4_3_shift.rpt
estimate_parasitics -placement
set file [open $report w]
puts $file "before shift hold repair: [slack_line fast]"
close $file

# Repair hold with the margin of the functional mode
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) 1
}
repair_timing -hold -hold_margin 10 -setup_margin 10

# Legalize the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_cell([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

estimate_parasitics -placement
set file [open $report a]
puts $file "after shift hold repair: [slack_line fast]"
close $file
write_db $build/4_3_shift.odb
