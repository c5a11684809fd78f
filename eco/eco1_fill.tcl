# ECO 1 fill and the count of the change

set build $::env(ECO_DIR)
set start $::env(ECO_START)
read_db $build/eco1_3_route.odb
set block [ord::get_db_block]
set report $build/eco1_fill.rpt

# Open the 1.0 layout beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start/6_final.odb
set start_block [[$start_db getChip] getBlock]

# Put back the 1.0 fill, except where a new cell stands
set new_boxes {}
foreach inst [$block getInsts] {
  if {[$start_block findInst [$inst getName]] eq "NULL"} {
    lappend new_boxes [$inst getBBox]
  }
}
set db [ord::get_db]
set kept 0
set dropped 0
foreach filler [$start_block getInsts] {
  set master [[$filler getMaster] getName]
  if {![string match FILLER* $master]} {
    continue
  }
  set box [$filler getBBox]
  set clear 1
  foreach other $new_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set copy [odb::dbInst_create $block [$db findMaster $master] [$filler getName]]
  $copy setOrient [$filler getOrient]
  $copy setLocation {*}[$filler getLocation]
  $copy setPlacementStatus [$filler getPlacementStatus]
  incr kept
}

# Fill what the removed fillers leave around the new cells
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# Count what is left
set violations 0
if {[file exists $build/eco1_route.violations.rpt]} {
  set file [open $build/eco1_route.violations.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
set antennas [check_antennas -report_file $build/eco1_route.antennas.rpt]
set fill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILLER_* [$inst getName]]} {
    incr fill
  }
}
set file [open $report w]
puts $file "fillers_removed    $dropped"
puts $file "fillers_added      $fill"
puts $file "router_violations  $violations"
puts $file "unrouted_nets      $open_nets"
puts $file "antenna_violations $antennas"
close $file
puts "eco: $violations router violations, $open_nets unrouted nets, $antennas antenna violations"

# The final stage of the 1.0 flow reads its input under this name
write_db $build/5_5_eco.odb
