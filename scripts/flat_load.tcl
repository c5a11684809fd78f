# Flat timing session of both levels

# Read the settings
# FLAT_LIBS lists one corner's Liberty files. FLAT_TOP and FLAT_BANK each give a netlist and its
# SPEF (none for a netlist without a layout), and FLAT_SDC the top's constraints of one mode.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

proc give_up {message} {
  puts "ERROR $message"
  exit 1
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
lassign [setting FLAT_TOP] top_netlist top_spef
lassign [setting FLAT_BANK] bank_netlist bank_spef
set sdc [setting FLAT_SDC]
foreach file [list {*}[setting FLAT_LIBS] $top_netlist $top_spef $bank_netlist $bank_spef $sdc] {
  if {$file ne "none" && ![file exists $file]} {
    give_up "$file is missing"
  }
}
puts "flat session: mode $mode, corner $corner"

# Read the cells and both netlists, and link the top
# The kit's output pins carry timing groups that OpenSTA warns about and ignores.
suppress_msg 1212
foreach file [setting FLAT_LIBS] {
  read_liberty $file
}
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design merrick_sau]} {
  give_up "merrick_sau does not link"
}
set banks [get_cells -filter "ref_name == sau_bank" *]
if {[llength $banks] != 4} {
  give_up "the top holds [llength $banks] sau_bank instances, expected 4"
}

# Read the top's parasitics and the bank's under each bank instance
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$bank_spef ne "none"} {
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }
}

# Check that the parasitics match the netlists
# Unread ports and tie cells have no wires and stay bare. A SPEF whose names miss the netlist
# leaves most drivers bare instead.
if {$top_spef ne "none"} {
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> bare]} {
    give_up "cannot read the parasitic annotation report"
  }
  set cells [llength [get_cells -hierarchical *]]
  puts "parasitics: $bare drivers without parasitics among $cells cells"
  if {$bare > 0.02 * $cells} {
    give_up "$bare drivers have no parasitics, more than 2% of $cells cells"
  }
}

# Follow a net through buffers and into the banks to the leaf inputs that it drives
proc leaf_loads {net} {
  global visited
  set found {}
  if {[info exists visited([get_full_name $net])]} {
    return $found
  }
  set visited([get_full_name $net]) 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} {
      lappend found {*}[leaf_loads [get_nets [get_full_name $load]]]
      continue
    }
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      lappend found {*}[leaf_loads [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# Free the test mode in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every register
# behind a gate unclocked. The constraints' case on test_mode is dropped while they are read, so
# that the gated registers are timed and counted in the mean clock arrival. This times the same
# shift paths as long as test_mode reaches nothing but the gates' test enables.
if {$mode eq "shift"} {
  foreach load [leaf_loads [get_nets test_mode]] {
    set cell [get_cells -of_objects $load]
    if {![string match ICG* [get_property $cell ref_name]] || [get_property $load lib_pin_name] ne "SE"} {
      give_up "test_mode reaches [get_full_name $load] ([get_property $cell ref_name]), not only clock gate test enables"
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

# Constrain the mode with the tree in place
# The port budgets then count from the registers' mean clock arrival, as at sign-off.
# Before the clock trees (FLAT_CLOCKS=ideal), clocks stay ideal and the budgets count from the edge.
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set ::clock_tree_built $propagated
read_sdc $sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename constrained_case_analysis set_case_analysis
  puts "test_mode left free, since it reaches only clock gate test enables"
}

# Derate the register files' typical view by 10%, as the bank's own constraints do
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Find every clock sink of both levels
# Sinks are the registers' clock pins and the register files' rclk and wclk. Clock gates pass the
# clock on and are no sinks.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend sinks $pin
  }
  foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    foreach name {rclk wclk} {
      set pin [get_pins [get_full_name $macro]/$name]
      if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return the latest rising arrival of each clock at a pin, less the clock's edge, as {clock seconds ...}
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}
