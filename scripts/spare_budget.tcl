# Setup budget of a metal fix

# Read the settings
# BUDGET_DB names a routed top database with its extracted parasitics beside it, and BANK_VIEWS the
# folder of its bank's views. Each level that a metal fix takes from a spare is counted at 60 ps.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set db [setting BUDGET_DB build/base_spare/merrick_sau/6_final.odb]
set spef [file rootname $db].spef
set level_ps 60.0
foreach file [list $db $spef] {
  if {![file exists $file]} {
    puts "ERROR $file is missing"
    puts "BUDGET FAIL"
    exit 1
  }
}

# Load the slow corner with the functional constraints
set ::env(TOP_CORNER) slow
read_db $db
source flow/merrick_sau/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/merrick_sau.func.sdc
read_spef $spef
puts "budget: $db at SS, parasitics $spef"

# Report the worst path into each group of pins
set failures 0
proc budget {name from to} {
  if {![llength $to]} {
    puts "ERROR $name: no endpoint pins"
    incr ::failures
    return
  }
  if {[llength $from]} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $to -path_delay max -group_path_count 1]
  }
  if {![llength $paths]} {
    puts "ERROR $name: no timed path"
    incr ::failures
    return
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set levels [expr {$slack < 0 ? 0 : int(floor($slack / $::level_ps))}]
  puts [format "BUDGET %-28s %8.1f ps  %d levels  %s to %s" $name $slack $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the top's own paths
# The update path crosses into the bank, so its budget is taken from flat timing (make flat-timing).
budget "drain handshake" [get_ports sp_out_ready] [get_pins -quiet {u_stream_port.sp_out_valid*/D}]
budget "CTRL clear on drain" {} [get_pins -quiet {u_regs.clear_on_drain*/D}]
set rdata_12 {}
foreach pin [get_pins -quiet u_regs.s_axi_rdata*/D] {
  if {[string first {[12]} [get_full_name $pin]] >= 0} {
    lappend rdata_12 $pin
  }
}
budget "ID read data, bit 12" {} $rdata_12

if {$failures} {
  puts "BUDGET FAIL"
  exit 1
}
puts "BUDGET PASS"
