# Top hold ECO on the routed layout

# Load the fast corner alone on the routed layout's own parasitics
# Hold before routing is repaired on estimated wires, and a few port paths come out a few ps
# faster once the real wires are extracted. This stage repairs them on the routed database.
set build $::env(TOP_DIR)
set ::env(TOP_CORNER) fast
# The 900 MHz grade starts from its routed shift hold stage (TOP_ECO_FROM), the 800 MHz parts from 5_4_rcx.
set start 5_4_rcx
if {[info exists ::env(TOP_ECO_FROM)]} {
  set start $::env(TOP_ECO_FROM)
}
read_db $build/$start.odb
source flow/merrick_sau/corners.tcl
source flow/fillers.tcl
set ::clock_tree_built 1
read_sdc constraints/merrick_sau.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
keep_slvt_out
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report $build/5_5_eco.rpt
file delete $report

# Time on the parasitics of the routed layout
read_spef -corner fast $build/5_4_rcx.spef
set file [open $report w]
puts $file "before repair: [slack_line fast]"
close $file

# Note each cell and its master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold with the margin of the stages before routing
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 10

# Place the new and resized cells only
# Every other cell is locked, so that no routed pin moves.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "top: ECO changed [llength $changed] cells"

# Take up every signal wire and keep the global route
# Routing only the nets of the changed cells stopped with DRT-1231 on the pin of an untouched flop
# next to a new buffer, so every signal net is routed again on its guides.
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}

# Route every signal net again
global_route -end_incremental
detailed_route -output_drc $build/reports/5_5_eco.violations.rpt -verbose 1

# Fill the rows again and join the supplies
filler_placement [filler_masters]
global_connect
check_placement

# Count what is left
set violations 0
if {[file exists $build/reports/5_5_eco.violations.rpt]} {
  set file [open $build/reports/5_5_eco.violations.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
set file [open $report a]
puts $file "changed cells [llength $changed], rerouted nets $nets, router violations $violations"
close $file
puts "top: $violations router violations after the ECO"

write_db $build/5_5_eco.odb
