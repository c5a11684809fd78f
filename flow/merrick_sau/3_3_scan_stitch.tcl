# Top scan chains

set build $::env(TOP_DIR)
read_db $build/3_2_place.odb
source flow/merrick_sau/corners.tcl
read_sdc constraints/merrick_sau.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/merrick_sau/scan_chains.tcl

# Free the scan enable and the test mode, so that repair sees the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
keep_slvt_out
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/3_3_scan_stitch.rpt
file delete $report

# Collect the scan flops with their centres
# The reset synchronizer flops were kept plain by the scan swap, so no chain passes through them.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
puts "top: $count scan flops"

# Cut the column into eight bands of equal count, north to south
# Chain c takes band c, so the chains of bank 0 lie furthest north and those of bank 3 furthest
# south, and each segment ends close to the bank that follows it.
set by_height [lsort -integer -decreasing -index 2 $flops]
set bands {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend bands [lrange $by_height $first $last]
}

# Order a band in strips of four rows, north to south, alternately eastward and westward
set strip [expr {round(1.08 * $dbu)}]
proc serpentine {band} {
  set strips {}
  foreach flop $band {
    dict lappend strips [expr {[lindex $flop 2] / $::strip}] $flop
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $strips]] {
    set cells [lsort -integer -index 1 [dict get $strips $key]]
    if {!$eastward} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Order a band by clock net, then by place
# Flops behind different clock gates share only the root of the clock tree, so a shift path
# between them sees on-chip variation on both branches and needs hold buffers. Each clock net's
# flops in the band are therefore kept together, the nets taken north to south.
proc band_order {band} {
  set groups {}
  foreach flop $band {
    dict lappend groups [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
  }
  set ranked {}
  dict for {name members} $groups {
    set total 0
    foreach flop $members {
      incr total [lindex $flop 2]
    }
    lappend ranked [list [expr {$total / [llength $members]}] $name]
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 1]]]
  }
  return $order
}

# Find the net behind a port's own buffer, or the port's net where it has none
proc buffered_input {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the tie behind each scan output
# Synthesis drives scan_out from a tie cell, through the port buffer. The buffer is kept as the
# port's driver and takes the bank's scan output instead.
set outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $driver disconnect
    set input ""
  } else {
    set input [$inst findITerm A]
    set tie [[[$input getNet] getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName], not from a tie"
    }
    $input disconnect
  }
  lappend outputs $input
}

# Delete tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    puts "top: removing tie [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitch each port chain: scan_in, the band's flops, the bank chain, scan_out
# The bank's scan input is taken off the scan_in port, where the netlist left it.
set wire_um {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bank [$block findInst "u_bank[expr {$chain / 2}]"]
  set bank_input [$bank findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set bank_output [$bank findITerm "scan_out\[[expr {$chain % 2}]\]"]
  $bank_input disconnect

  set previous [buffered_input "scan_in\[$chain\]"]
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set length 0
  foreach flop [band_order [lindex $bands $chain]] {
    lassign $flop inst fx fy
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr length [expr {abs($fx - $x) + abs($fy - $y)}]
    set x $fx
    set y $fy
  }
  $bank_input connect $previous
  set pin [$bank_input getBBox]
  incr length [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]

  set output [$bank_output getNet]
  if {$output eq "NULL"} {
    regsub -all {[][]} "u_bank[expr {$chain / 2}]_scan_out_[expr {$chain % 2}]" {} name
    set output [odb::dbNet_create $block $name]
    $bank_output connect $output
  }
  set input [lindex $outputs $chain]
  if {$input eq ""} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $output
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  } else {
    $input connect $output
  }
  lappend wire_um [expr {double($length) / $dbu}]
}

# Check the test controls
# The netlist already joins scan_en to every scan enable and test_mode to every clock gate's test
# enable and to the banks. Placement buffered both nets, so each pin is traced back to its port.
proc port_behind {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set wrong {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {scan_en scan_en test_mode test_mode}
  } elseif {[string match SDFH* [$master getName]]} {
    set pins {SE scan_en}
  } elseif {[string match ICG* [$master getName]]} {
    set pins {SE test_mode}
  } else {
    continue
  }
  foreach {pin port} $pins {
    if {[port_behind [$inst findITerm $pin]] ne $port} {
      lappend wrong "[$inst getName]/$pin"
    }
  }
}
if {[llength $wrong]} {
  error "[llength $wrong] test control pins do not reach their port: [lrange $wrong 0 9]"
}

# Buffer the long scan nets and legalise
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Trace the chains in the netlist
# Every SDFH inverts, since it has only QN. The shift simulation needs each chain's length and
# the parity of its inversions, which count the top's flops and inverters and the bank chain.
set bank_figures [bank_chain_figures]
set file [open $report w]
if {[llength $bank_figures]} {
  puts $file "bank chains from [lindex $bank_figures 0]"
} else {
  puts $file "bank chains: no bank report with chain figures, so only the top's part is counted"
}
puts $file [format "%-6s %-20s %9s %10s %10s %11s %10s %12s %9s" chain bank top_flops top_invert wire_um bank_flops bank_invert after_invert length]
for {set chain 0} {$chain < 8} {incr chain} {
  set trace [trace_scan_chain $block $chain]
  set top_flops [dict get $trace flops]
  set top_inversions [dict get $trace inversions]
  set after [dict get $trace after]
  if {[llength $bank_figures]} {
    lassign [lindex $bank_figures 1 [expr {$chain % 2}]] bank_flops bank_inversions
    set total [expr {$top_flops + $bank_flops}]
    set parity [expr {($top_inversions + $bank_inversions + $after) % 2 ? "inverting" : "true"}]
    set line [format "%-6d %-20s %9d %10d %10.0f %11d %10d %12d %9d %s" $chain [dict get $trace bank] \
      $top_flops $top_inversions [lindex $wire_um $chain] $bank_flops $bank_inversions $after $total $parity]
  } else {
    set line [format "%-6d %-20s %9d %10d %10.0f %11s %10s %12d %9s" $chain [dict get $trace bank] \
      $top_flops $top_inversions [lindex $wire_um $chain] - - $after -]
  }
  puts "top: chain $line"
  puts $file $line
}
close $file

# Report timing with the chains in
estimate_parasitics -placement
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}

write_db $build/3_3_scan_stitch.odb
