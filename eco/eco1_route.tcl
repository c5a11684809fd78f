# ECO 1 routing of the changed nets and fill

set build $::env(ECO_DIR)
set start $::env(ECO_START)
read_db $build/eco1_2_shift.odb
set block [ord::get_db_block]
set report $build/eco1_route.rpt

# Open the 1.0 layout beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start/6_final.odb
set start_block [[$start_db getChip] getBlock]

# Check that no 1.0 cell moved or changed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set before [$start_block findInst [$inst getName]]
  if {$before eq "NULL"} {
    incr added
    continue
  }
  if {[$inst getLocation] ne [$before getLocation] || [$inst getOrient] ne [$before getOrient]} {
    error "1.0 cell [$inst getName] moved"
  }
  if {[[$inst getMaster] getName] ne [[$before getMaster] getName]} {
    incr resized
  }
}

# Find the nets whose pins changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before [$start_block findNet [$net getName]]
  if {$before eq "NULL" || [net_pins $net] ne [net_pins $before]} {
    lappend touched $net
  }
}

# Take up the wires of those nets
set rerouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $rerouted nets to route"

# Route them on their guides
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/eco1_route.violations.rpt -verbose 1

# Put back the 1.0 fill, except where a new cell stands
set new_boxes {}
foreach inst [$block getInsts] {
  if {[$start_block findInst [$inst getName]] eq "NULL"} {
    lappend new_boxes [[$inst getBBox] getBox]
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
  set box [[$filler getBBox] getBox]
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
puts $file "cells_added        $added"
puts $file "cells_resized      $resized"
puts $file "nets_rerouted      $rerouted"
puts $file "fillers_removed    $dropped"
puts $file "fillers_added      $fill"
puts $file "router_violations  $violations"
puts $file "unrouted_nets      $open_nets"
puts $file "antenna_violations $antennas"
close $file
puts "eco: $violations router violations, $open_nets unrouted nets, $antennas antenna violations"

# The final stage of the 1.0 flow reads its input under this name
write_db $build/5_5_eco.odb
