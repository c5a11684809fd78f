# Top hold between the core and AXI clocks

# Load the fast corner alone
# With two corners in one session, the generated axi_clk keeps the slow corner's latency up to its
# gate at the fast corner too, so the clock tree stage repaired hold with the paths between clk and
# axi_clk hidden. With one corner loaded their latency is right, and they are repaired here.
set build $::env(TOP_DIR)
set ::env(TOP_CORNER) fast
read_db $build/4_1_cts.odb
source flow/merrick_sau/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/merrick_sau.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
keep_slvt_out
set_routing_layers -signal M2-M7 -clock M4-M7

set report $build/4_2_hold.rpt
file delete $report

# Count the paths between the two clocks that miss hold with a margin of 10 ps
proc crossing_misses {} {
  set count 0
  set worst ""
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max 10] {
      incr count
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [format "%d endpoints under 10 ps, worst %s ps" $count [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
}

estimate_parasitics -placement
set file [open $report w]
puts $file "before repair: [crossing_misses]"
puts $file [slack_line fast]
close $file

# Repair hold with the same margin as the clock tree stage
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
set file [open $report a]
puts $file "after repair: [crossing_misses]"
puts $file [slack_line fast]
close $file

# Join the new cells to the supplies
global_connect

write_db $build/4_2_hold.odb
