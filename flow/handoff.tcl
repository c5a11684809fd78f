# Hand-off abstract and timing views of the top

# One session per view, since with several corners loaded every timing view would take the slow
# clock-to-output.
set build $::env(TOP_DIR)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set view_name merrick_sau_$::env(REV)

read_db $build/6_final.odb

# Write the abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$view_name.lef
  exit
}

# Load one corner with the routed parasitics of both levels
set ::env(TOP_CORNER) $view
source flow/merrick_sau/corners.tcl
read_sdc constraints/merrick_sau.view.sdc
read_spef $build/6_final.spef

# Give every input the edge of the sign-off's port driver
# write_timing_model keeps a driving cell and would count its delay into every arc, which is the
# chip's own. The transition alone is set instead, at the rise slew that BUFx2_ASAP7_75t_R makes
# at the clk pin with 10 fF at each corner, so that the arcs count from the pin.
set pin_slew [dict get {slow 97 typical 61 fast 42} $view]
set_input_transition $pin_slew [all_inputs]

# Write the raw view, named after the kit's corner
# The view handed off is a copy of it with the kit's supply pins, which make handoff writes.
set corner [dict get {slow SS typical TT fast FF} $view]
file mkdir $out/raw
set liberty $out/raw/${view_name}_$corner.lib
write_timing_model -library_name ${view_name}_$corner -cell_name merrick_sau $liberty

# Measure the clock latency at clk into every sink
# The banks' own tree is counted from their Liberty views, as report_clock_latency does.
with_output_to_variable report {report_clock_latency -clock clk -include_internal_latency -digits 3}
set latencies {}
foreach edge {rise fall} {
  if {![regexp "$edge -> $edge\n.*?\n-+\n *(\[-0-9.\]+) +(\[-0-9.\]+) latency" $report -> early late]} {
    error "no $edge latency for clk in report_clock_latency"
  }
  dict set latencies $edge [list $early $late]
}
puts "clk latency at $corner: rise [dict get $latencies rise], fall [dict get $latencies fall]"

# Replace the clock tree paths of clk with the measured latency
# write_timing_model gives the network delay of the sinks that it picks without the banks' internal
# latency, so its maximum falls below its minimum.
set file [open $liberty]
set text [read $file]
close $file
foreach side {min max} index {0 1} {
  set start [string first "timing_type : ${side}_clock_tree_path;" $text [string first {pin("clk")} $text]]
  if {$start < 0} {
    error "no ${side}_clock_tree_path for clk in $liberty"
  }
  foreach edge {rise fall} {
    set value [lindex [dict get $latencies $edge] $index]
    set table [string map [list EDGE $edge] {(cell_EDGE\(scalar\) \{\s*values\(")[-0-9.]+}]
    regsub -start $start $table $text "\\1$value" text
  }
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
