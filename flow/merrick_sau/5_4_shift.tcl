# Top hold in scan shift on the routed layout

# Load the fast corner with the shift constraints
# The shift stage before routing repairs on estimated wires, and the AXI inputs lost up to 8 ps of
# hold once routed. This stage repairs them again on the routed layout's own parasitics.
set build $::env(TOP_DIR)
set ::env(TOP_CORNER) fast
read_db $build/5_4_rcx.odb
source flow/merrick_sau/corners.tcl
set ::clock_tree_built 1

# Read the parasitics ahead of the constraints
# The shift constraints refer the ports to the mean clock arrival, which must be taken on the
# extracted wires, as sign-off takes it.
read_spef -corner fast $build/5_4_rcx.spef

# Read the shift constraints with test_mode left free
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves
# every gated register unclocked, out of the mean arrival and out of repair.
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
set report $build/5_4_shift.rpt
set file [open $report w]
puts $file "before shift hold repair: [slack_line fast]"
close $file

# Repair hold with the margin of the functional mode
remove_fillers
global_route -start_incremental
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
global_route -end_incremental
global_connect

set file [open $report a]
puts $file "after shift hold repair: [slack_line fast]"
puts $file "new cells [expr {[llength [$block getInsts]] - [array size start_cell]}]"
close $file
write_db $build/5_4_shift.odb
