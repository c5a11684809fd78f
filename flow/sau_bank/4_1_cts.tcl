# Bank clock tree

set build $::env(BANK_DIR)
read_db $build/3_3_scan_stitch.odb
source flow/sau_bank/corners.tcl
read_sdc constraints/sau_bank.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, which suits M1 to M3. The tree is routed from M4 up,
# mostly on M5 at 19 ohm/um, so the stock figure would size it for wires three times too resistive.
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports {scan_en test_mode}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_dont_use $dont_use
keep_slvt_out
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/4_1_cts.rpt
file delete $report

# Take the register files off the clock
# The tree builder gives macros a tree of their own and balances it coarsely against the flops.
# Their clock pins are joined to the register tree once it is built instead.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks [$inst getName] $iterm
    $iterm disconnect
  }
}

# Build the tree from large buffers
# BUFx12f drives a sink cluster or a long M5 branch alike, so the tree stays shallow. Clusters
# of at most 20 um and balanced levels hold the flops' spread to about 20 ps at the slow corner,
# against 24 ps with the default 50 um clusters. The tree builder finds no layout for its dummy
# load cell (CTS-0118), so it adds none.
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -balance_levels \
  -repair_clock_nets -dont_use_dummy_load

# Find the buffers that drive flops
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}
puts "bank: [llength $leaves] leaf buffers"

# Hang each register file clock pin on the register tree
# A buffer of the leaves' own kind, beside the pin, is fed from the net that feeds the nearest
# leaf buffer. Each pin loads its buffer with 25 fF, about as much as a leaf's cluster of flops,
# so the macro's clock arrives within a few picoseconds of the latest flop.
set gap [expr {round(2.5 * $dbu)}]
dict for {name iterms} $sram_clocks {
  set macro [$block findInst $name]
  set macro_box [$macro getBBox]
  foreach iterm $iterms {
    set pin [[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
      set box [$leaf getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_${pin}_buffer"]
    regsub -all {/} "${name}_${pin}" {_} net_name
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Put the buffer just outside the macro's halo, on the pin side
    if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMax] + $gap}]
    } else {
      set x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "bank: $name/$pin clocked from [$parent getName] by [$buffer getName]"
  }
}
global_connect

# Legalise the tree
detailed_placement

# Time the built tree
# The constraints are read again, so that the port budgets count from the registers' mean
# clock arrival at each corner.
set ::clock_tree_built 1
read_sdc constraints/sau_bank.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
tee -file $report -append {puts "before repair"}
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}

# Repair setup, then hold with a margin
# Flat timing at the top reads hold inside the bank 4 to 6 ps worse than the bank alone, and
# routing took another 5 ps from the placement estimate, so hold is repaired to 15 ps. Hold
# buffers may not eat into the setup margin, which global routing needs.
repair_setup $dont_use -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 20
detailed_placement
check_placement

# Report
estimate_parasitics -placement
tee -file $report -append {puts "after repair"}
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
foreach scene {slow fast} {
  tee -file $report -append "report_clock_latency -scenes $scene"
  set arrival [format %.1f [mean_clock_arrival clk $scene]]
  tee -file $report -append [list puts "mean clock arrival $scene $arrival"]
}
tee -file $report -append {report_cts}
tee -file $report -append {report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1}
tee -file $report -append {report_wns -max}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_wns -min}
tee -file $report -append {report_tns -min}
foreach scene {slow fast} {
  tee -file $report -append "report_checks -path_delay min_max -scenes $scene -format end"
}

# Save
write_db $build/4_1_cts.odb
