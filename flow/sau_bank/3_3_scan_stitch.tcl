# Bank scan chains

set build $::env(BANK_DIR)
read_db $build/3_2_place.odb
source flow/sau_bank/corners.tcl
read_sdc constraints/sau_bank.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/sau_bank/scan_chains.tcl

# Free the scan enable and the test mode, as in placement, so that repair sees the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
keep_slvt_out
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their centres
# The chains are stitched on the legal placement rather than after global placement. The order
# needs each flop's place only to within a column, which both give, and a stage of its own
# keeps placement and its timing report apart from scan.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
puts "bank: $count scan flops"

# Order a band of flops in columns, walking up one column and down the next
# The walk runs west to east, or east to west when westward is set.
set column [expr {round(2.16 * $dbu)}]
proc serpentine {band westward} {
  set columns {}
  foreach flop $band {
    dict lappend columns [expr {[lindex $flop 1] / $::column}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set cells [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    set upward [expr {!$upward}]
  }
  return $order
}

# Split the flops into two chains of equal length
# The scan ports sit at the south end of the west edge. Chain 0 takes the southern half of the
# flops and chain 1 the northern half. Each chain runs east through the lower half of its band
# and back west through the upper half, so both of its ends lie near the west edge.
set by_height [lsort -integer -index 2 $flops]
set half [expr {($count + 1) / 2}]
set bands [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]]
set chains {}
foreach band $bands {
  set middle [expr {[llength $band] / 2}]
  set outward [serpentine [lrange $band 0 [expr {$middle - 1}]] 0]
  set back [serpentine [lrange $band $middle end] 1]
  lappend chains [concat $outward $back]
}

# Find the net that a port drives or is driven by, and make one where there is none
proc port_net {name} {
  set term [$::block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# Remove the scan output ties
# Synthesis drives scan_out from a tie cell, through a buffer or directly. The tie is cut off
# here, and the buffer, where there is one, is kept as the port's driver.
set ties {}
foreach index {0 1} {
  set net [port_net "scan_out\[$index\]"]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_out\[$index\] has no driver"
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $driver disconnect
    set input ""
  } else {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$inst getName], not from a tie"
    }
    $input disconnect
  }
  dict set ties $index $input
}

# Delete tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    puts "bank: removing tie [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitch each chain from its scan input to its scan output
set length_um {}
foreach index {0 1} chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  set x [expr {round(0.12 * $dbu)}]
  set y [[[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox] yMin]
  set length 0
  foreach flop $chain {
    lassign $flop inst fx fy
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr length [expr {abs($fx - $x) + abs($fy - $y)}]
    set x $fx
    set y $fy
  }
  set input [dict get $ties $index]
  if {$input eq ""} {
    [$block findBTerm "scan_out\[$index\]"] disconnect
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  } else {
    $input connect $previous
  }
  lappend length_um [expr {double($length) / $dbu}]
}

# Buffer every signal port
# Each port then meets one buffer, which isolates the top's wiring from the bank's logic.
buffer_ports -inputs -outputs

# Repair the long scan nets and legalise
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Trace both chains in the netlist
set report $build/3_3_scan_stitch.rpt
file delete $report
set file [open $report w]
foreach index {0 1} length $length_um {
  lassign [trace_scan_chain $block $index] flops inversions
  set line [format "chain %d  flops %d  inversions %d  wire %.0f um" $index $flops $inversions $length]
  puts "bank: $line"
  puts $file $line
}
close $file

# Report timing with the chains in
estimate_parasitics -placement
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -max}

# Save
write_db $build/3_3_scan_stitch.odb
