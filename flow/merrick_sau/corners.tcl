# Top corners

source flow/thresholds.tcl

# List one corner's Liberty files for the cells of each flavor and the bank
proc corner_libraries {corner view} {
  set dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt $::vt_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $::env(BANK_VIEWS)/sau_bank_${view}.lib
  return $files
}

# Silence the kit's known Liberty warnings
# The kit has timing groups on output pins (STA-1212), and its fast XOR, XNOR and half adder cells
# carry arcs that the slow ones lack (STA-1111).
suppress_message STA 1212
suppress_message STA 1111

# Load the slow corner for setup and the fast one for hold, or the one that TOP_CORNER names
set corner_names {slow SS fast FF typical TT}
if {[info exists ::env(TOP_CORNER)]} {
  set corner_names [list $::env(TOP_CORNER) [dict get $corner_names $::env(TOP_CORNER)]]
} else {
  set corner_names [dict remove $corner_names typical]
}
define_corners {*}[dict keys $corner_names]
dict for {name corner} $corner_names {
  foreach file [corner_libraries $corner $name] {
    read_liberty -corner $name $file
  }
}

# Hide the hold checks between clk and axi_clk while both corners are loaded
# With two corners in one session, the generated axi_clk keeps the slow corner's latency up to its
# gate at the fast corner too, so hold between the two clocks reads about 250 ps short there.
# Repair runs with these checks hidden, and the report of each corner in a session of its own
# times them.
proc hide_crossing_hold {} {
  if {[llength [sta::scenes]] < 2} return
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
}

# Give one corner's worst and total negative slack for setup and hold, in ps
proc slack_line {corner} {
  set scene [sta::find_scene $corner]
  return [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Count the slew, capacitance and fanout violations
proc electrical_line {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set counts {}
  foreach check {slew capacitance fanout} {
    set section ""
    regexp "max $check\n(.*?)(\nmax |$)" $text -> section
    lappend counts [regexp -all {\(VIOLATED\)} $section]
  }
  return [format "electrical: %d slew, %d capacitance, %d fanout violations" {*}$counts]
}
