# Timing of the top in one mode at one corner

set mode $::env(TIMING_MODE)
set ::env(TOP_CORNER) $::env(TIMING_CORNER)
read_db $::env(TIMING_DB)
source flow/merrick_sau/corners.tcl
source eco/spare_sdc.tcl
set ::clock_tree_built 1
set corner $::env(TIMING_CORNER)
read_spef -corner $corner $::env(TIMING_SPEF)
read_mode_sdc $mode

# Write the slack line and the hold endpoints within 30 ps
set file [open $::env(TIMING_REPORT) w]
puts $file "$mode [slack_line $corner]"
if {$corner eq "fast"} {
  foreach end [hold_endpoints 30] {
    puts $file [format "endpoint %s %.2f" {*}$end]
  }
}
close $file
puts "timing: $mode [slack_line $corner]"
