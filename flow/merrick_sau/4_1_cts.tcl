# Top clock tree

set build $::env(TOP_DIR)
read_db $build/3_3_scan_stitch.odb
source flow/merrick_sau/corners.tcl
source flow/merrick_sau/clock_groups.tcl
read_sdc constraints/merrick_sau.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, which suits M1 to M3. The tree is routed from M4 up,
# mostly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports {scan_en test_mode}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use $dont_use
keep_slvt_out
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report $build/4_1_cts.rpt
file delete $report
set clock_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L

# Add a buffer at x y that takes input_net and drives a new clock net
proc add_buffer {master name input_net x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Move the listed loads onto another net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Find the clock port and the root gates
# The root gates are the clock gates that the port drives in the clock and reset unit: the AXI
# gate, the four bank gates and the stream port gate.
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set root_gates {}
set bank_gates {}
foreach iterm [net_loads $port_net] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_clock_reset* [$inst getName]]} continue
  lappend root_gates $inst
  foreach load [net_loads [[$inst findITerm GCLK] getNet]] {
    set target [$load getInst]
    if {[[$target getMaster] isBlock]} {
      dict set bank_gates [$target getName] $inst
    }
  }
}
if {[llength $root_gates] != 6 || [dict size $bank_gates] != 4} {
  error "expected six root gates with four bank gates, found [llength $root_gates] and [dict size $bank_gates]"
}

# Place the root buffer and the root gates under the clock pin
# The root buffer sits two rows below the core's north edge and the six gates in the two rows
# under it.
set root_y [expr {$core_top - 2 * double($row_height) / $dbu}]
set root_net [add_buffer $clock_buffer clock_root $port_net $root_x $root_y]
move_loads [lsearch -all -inline -not [net_loads $port_net] [[$block findInst clock_root] findITerm A]] $root_net
set slot 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
  set x [expr {$root_x + 2.4 * (($slot % 3) - 1)}]
  set y [expr {$core_top - (3 + $slot / 3) * double($row_height) / $dbu}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  incr slot
}

# Split the root into the bank gates and the top's own clock
# The bank gates stay on the root net. Everything else hangs on the top net behind one more
# buffer, where the shared delay that matches the banks' insertion delay goes later. The top net
# feeds the AXI and stream port gates, the trunk of the top's registers and the feed of the
# local gates beside the lanes.
set bank_gate_list [dict values $bank_gates]
set top_loads {}
foreach iterm [net_loads $root_net] {
  if {[lsearch -exact $bank_gate_list [$iterm getInst]] < 0} {
    lappend top_loads $iterm
  }
}
set top_net [add_buffer $clock_buffer clock_top $root_net [expr {$root_x + 3.0}] $root_y]
move_loads $top_loads $top_net
set registers {}
set local_gates {}
foreach iterm [net_loads $top_net] {
  set inst [$iterm getInst]
  if {[lsearch -exact $root_gates $inst] >= 0} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend local_gates $iterm
  } else {
    lappend registers $iterm
  }
}
set trunk_net [add_buffer $clock_buffer clock_trunk $top_net [expr {$root_x - 5.0}] $root_y]
move_loads $registers $trunk_net
set gate_net [add_buffer $clock_buffer clock_local_gates $top_net [expr {$root_x + 6.0}] $root_y]
move_loads $local_gates $gate_net
puts "top: [dict size $bank_gates] bank gates on the root, [expr {[llength $root_gates] - [dict size $bank_gates]}] root gates, [llength $registers] registers on the trunk and [llength $local_gates] local gates on the top net"

# Legalise the root
detailed_placement

# List the nets that get a tree
# Each gated net below the root gets its own tree, except the bank branches, which are built by
# hand below. The tree builder balances none of them against each other.
set tree_nets [list [$trunk_net getName] [$gate_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $bank_gate_list $inst] < 0} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Build the trees from large buffers
# BUFx12f drives a sink cluster or a long M5 branch alike, so the trees stay shallow. Dummy loads
# are left out, because the groups are balanced by pad buffers afterwards.
# The 900 MHz grade places the stream port's FIFO entries along the column's height, near each
# bank's slice of the pins, and a default leaf cluster then spans 100 um (64 to 101 ps of clock slew
# at TT). TOP_CLUSTER_DIAMETER holds its clusters to that many um.
set cluster_args {}
if {[info exists ::env(TOP_CLUSTER_DIAMETER)]} {
  lappend cluster_args -sink_clustering_max_diameter $::env(TOP_CLUSTER_DIAMETER)
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable {*}$cluster_args -repair_clock_nets -dont_use_dummy_load

# Split the leaves that reach too far
# Even with small clusters, the tree builder leaves a few of the load skid's flops, which sit at
# their pins along the column's height, on a leaf 130 um away. With TOP_LEAF_REACH set, a leaf
# buffer gives its flops further than that many um to a second buffer of its kind, placed at their
# centre and fed from the same net.
if {[info exists ::env(TOP_LEAF_REACH)]} {
  set reach [expr {$::env(TOP_LEAF_REACH) * $dbu}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} continue
    set leaf [$driver getInst]
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
        lappend far $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} continue
    set x [expr {$sum_x / [llength $far] / $dbu}]
    set y [expr {$sum_y / [llength $far] / $dbu}]
    set far_net [add_buffer $clock_buffer "[$leaf getName]_far" [[$leaf findITerm A] getNet] $x $y]
    move_loads $far $far_net
    incr split
  }
  puts "top: $split leaf nets split at $::env(TOP_LEAF_REACH) um"
}

# Run each bank branch down the west column
# A chain of clock buffers, one at the gate and one at the bank's clock pin and the others evenly
# between them, 40 um apart at most, runs south just west of the bank halo and then east.
set spacing 40.0
dict for {bank_name gate} $bank_gates {
  set bank [$block findInst $bank_name]
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {double([$box xMin]) / $dbu}]
  set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set gate_box [$gate getBBox]
  set gate_x [expr {double([$gate_box xMax]) / $dbu}]
  set gate_y [expr {double([$gate_box yMin]) / $dbu}]
  set column_x [expr {$pin_x - 4.0}]
  set length [expr {abs($column_x - $gate_x) + abs($gate_y - $pin_y) + abs($pin_x - $column_x)}]
  set stages [expr {2 + int($length / $spacing)}]
  set net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $net]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages - 1)}]
    set first [expr {abs($column_x - $gate_x)}]
    set second [expr {$first + abs($gate_y - $pin_y)}]
    if {$along <= $first} {
      set x [expr {$gate_x + ($column_x > $gate_x ? 1 : -1) * $along}]
      set y $gate_y
    } elseif {$along <= $second} {
      set x $column_x
      set y [expr {$gate_y - ($along - $first)}]
    } else {
      set x [expr {$column_x + ($along - $second) - 2.0}]
      set y $pin_y
    }
    set net [add_buffer $clock_buffer "${bank_name}_clock_$stage" $net $x $y]
  }
  move_loads $loads $net
  puts [format "top: %s branch of %d buffers over %.1f um" $bank_name $stages $length]
}
detailed_placement

# Collect the tree heads
# The trunk, each gated net with registers and each bank branch head a group.
set heads [clock_heads $block]
puts "top: [dict size $heads] clock groups"
puts [format "top: bank insertion delay %.1f to %.1f ps slow, %.1f to %.1f ps fast" \
  $bank_delay(slow,min) $bank_delay(slow,max) $bank_delay(fast,min) $bank_delay(fast,max)]

# Add count pad buffers in series in front of the listed loads of a net
# The buffers sit at the driver and are legalised later. Return the net that now feeds the loads.
proc add_pads {net loads count label} {
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set base "[string map {[ _ ] _ . _ / _ \\ {}} $label]_pad"
  set index 0
  while {[$::block findInst "${base}_$index"] ne "NULL"} {
    incr index
  }
  for {set stop [expr {$index + $count}]} {$index < $stop} {incr index} {
    set net [add_buffer $::pad_buffer "${base}_$index" $net \
      [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
  }
  move_loads $loads $net
  return $net
}

# Measure each group's mean late arrival at the slow corner
proc group_means {} {
  set means {}
  dict for {name sinks} $::heads {
    dict set means $name [mean [group_arrivals $sinks late]]
  }
  return $means
}

# Time the built trees
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [group_means]

# Delay the top's own clock as a whole
# The top's groups are padded together behind the top buffer, up to the latest group of the
# design less one step, so that their clock paths stay shared as far as possible. On-chip
# variation counts only on the parts that are not shared.
set top_groups [lsearch -all -inline -not [dict keys $before] *bank_gate*]
set top_latest [tcl::mathfunc::max {*}[lmap name $top_groups {dict get $before $name}]]
set target [tcl::mathfunc::max {*}[dict values $before]]
set guess 20.0
set shared [expr {int(($target - $top_latest) / $guess) - 1}]
set step $guess
if {$shared > 0} {
  set top_buffer [[$top_net getFirstOutput] getInst]
  set input [$top_buffer findITerm A]
  add_pads $root_net [list $input] $shared shared
  detailed_placement
  estimate_parasitics -placement
  set after [group_means]
  set step [expr {([tcl::mathfunc::max {*}[lmap name $top_groups {dict get $after $name}]] - $top_latest) / $shared}]
}
puts [format "top: %d shared pad buffers, one adds %.1f ps" [expr {max($shared, 0)}] $step]

# Pad each early group up to the latest one
# Pad buffers go right behind the group's driver, so every sink of the group moves alike. The
# first round pads to just under the target and the second rounds off.
for {set round 0} {$round < 3} {incr round} {
  set means [group_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {name arrival} $means {
    set short [expr {($target - $arrival) / $step}]
    set count [expr {$round == 0 ? int($short) : int(round($short))}]
    if {$count <= 0} continue
    set net [$block findNet $name]
    add_pads $net [net_loads $net] $count $name
    incr added $count
  }
  detailed_placement
  estimate_parasitics -placement
  puts "top: balance round $round, target [format %.1f $target] ps, $added pad buffers"
  if {!$added} break
}

# Time the tree with the constraints read again
# The port budgets then count from the registers' mean clock arrival at each corner.
read_sdc constraints/merrick_sau.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
hide_crossing_hold
estimate_parasitics -placement

set file [open $report a]
puts $file "clock arrival as built, before balancing, group means, slow (ps)"
dict for {name arrival} $before {
  puts $file [format "  %-44s %9.1f" $name $arrival]
}
close $file
report_groups $heads $report "clock arrival before repair (ps)"
set file [open $report a]
foreach corner [dict keys $corner_names] {
  puts $file [slack_line $corner]
}
close $file

# Repair setup, then hold with a margin
# Inputs with no minimum delay and shift paths between gated branches take about 1,200 hold
# buffers, a sixth of the cells, so the buffer limit is raised.
repair_setup $dont_use -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 40
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_groups $heads $report "clock arrival after repair (ps)"
set file [open $report a]
foreach corner [dict keys $corner_names] {
  puts $file [slack_line $corner]
}
puts $file [electrical_line]
close $file
set details $build/reports/4_1_cts.rpt
tee -quiet -file $details {report_clock_skew -setup}
tee -quiet -file $details -append {report_clock_skew -hold}
tee -quiet -file $details -append {report_clock_latency}
tee -quiet -file $details -append {report_cts}
foreach corner [dict keys $corner_names] {
  tee -quiet -file $details -append "report_checks -path_delay min_max -corner $corner -format end"
}
tee -quiet -file $details -append {report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1}
tee -quiet -file $details -append {report_checks -path_delay min -corner fast -fields {fanout capacitance slew} -digits 1}
tee -quiet -file $details -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Join the new cells to the supplies
global_connect

write_db $build/4_1_cts.odb
