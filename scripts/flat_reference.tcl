# Port references of the top alone

# Read the settings
# The top's database is read as sign-off reads it, with the bank as a block and its Liberty
# view, so that each port budget counts from the same register: the top's register nearest the
# mean clock arrival of the top's own registers. Read flat, the banks' registers would move that
# mean by some 10 ps. FLAT_REFERENCE_SDC names the constraints written for the flat session.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_db [setting FLAT_TOP_DB]
set top_spef [lindex [setting FLAT_TOP] 1]
set bank_lib [setting FLAT_BANK_LIB]
set sdc [setting FLAT_SDC]
set out [setting FLAT_REFERENCE_SDC]
foreach file [list {*}[setting FLAT_LIBS] $bank_lib $top_db $top_spef $sdc] {
  if {$file ne "none" && ![file exists $file]} {
    puts "ERROR $file is missing"
    exit 1
  }
}
puts "reference session: mode $mode, corner $corner"

# Read the cells, the bank's view and the top's database
suppress_msg 1212
foreach file [list {*}[setting FLAT_LIBS] $bank_lib] {
  read_liberty $file
}
read_db $top_db
if {$top_spef ne "none"} {
  read_spef $top_spef
}

# Free the test mode in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every register
# behind a gate unclocked. The constraints' case on test_mode is dropped while they are read, so
# that the gated registers are timed and counted in the mean clock arrival. This times the same
# shift paths as long as test_mode reaches nothing but the gates' test enables and the banks'
# test_mode pins, which nothing inside the bank reads.
# Follow a net through buffers to the inputs that it drives
proc leaf_loads {net} {
  set found {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      lappend found {*}[leaf_loads [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
    } else {
      lappend found $load
    }
  }
  return $found
}

if {$mode eq "shift"} {
  foreach load [leaf_loads [get_nets test_mode]] {
    set cell [get_cells -of_objects $load]
    set ref [get_property $cell ref_name]
    set pin [get_property $load lib_pin_name]
    if {!(([string match ICG* $ref] && $pin eq "SE") || ($ref eq "sau_bank" && $pin eq "test_mode"))} {
      puts "ERROR test_mode reaches [get_full_name $load] ($ref), not only clock gate test enables"
      exit 1
    }
  }
  rename set_case_analysis constrained_case_analysis
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] ne "test_mode"} {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      constrained_case_analysis $value $kept
    }
  }
}

# Constrain the mode with the tree in place and write the constraints as read
# Before the clock trees (FLAT_CLOCKS=ideal), clocks stay ideal and the budgets count from the edge.
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set ::clock_tree_built $propagated
read_sdc $sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $out
foreach clock [array names ::clock_arrival::chosen] {
  puts "port budgets of [lindex [split $clock ,] 0] count from [lindex [split $clock ,] 1]"
}
puts "wrote $out"
