# Flat setup and hold of both levels

source [file dirname [info script]]/flat_load.tcl

# Find the sinks without a clock
sta::worst_slack_cmd max
set sinks [clock_sinks]
set unclocked {}
foreach pin $sinks {
  if {![dict size [clock_arrivals $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "[llength $sinks] clock sinks, [llength $unclocked] without a clock"
foreach name [lrange $unclocked 0 9] {
  puts "UNCLOCKED $name"
}

# Report setup and hold
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 1
# Report the update path from the top's skid registers into the banks' landing slots
set update_pins [get_pins -quiet u_bank*/upd*]
if {[llength $update_pins]} {
  set paths [find_timing_paths -through $update_pins -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    # Take the figures before the report, which frees the path
    set path [lindex $paths 0]
    set update_line [format "UPDATE %s %s slack %.1f from %s to %s" $mode $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -through $update_pins -path_delay max -fields {fanout capacitance slew} -digits 1
    puts $update_line
  }
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f setup_failing %d hold_wns %.1f hold_tns %.1f hold_failing %d unclocked %d endpoints %d" \
  $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [llength $unclocked] [sta::endpoint_count]]
