# Constraints of one mode

# Read the functional or the shift constraints
# In shift, test_mode is left free: OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, which would leave every gated register unclocked and out of the check, as
# in the 1.0 shift stages.
proc read_mode_sdc {mode} {
  if {$mode eq "func"} {
    read_sdc constraints/merrick_sau.func.sdc
    return
  }
  if {$mode ne "shift"} {
    error "mode is func or shift, not $mode"
  }
  rename set_case_analysis sta_set_case_analysis
  proc set_case_analysis {value ports} {
    set kept {}
    foreach port $ports {
      if {[get_full_name $port] ne "test_mode"} {
        lappend kept $port
      }
    }
    if {[llength $kept]} {
      sta_set_case_analysis $value $kept
    }
  }
  read_sdc constraints/merrick_sau.shift.sdc
  rename set_case_analysis {}
  rename sta_set_case_analysis set_case_analysis
}

# List hold endpoints below a slack, in ps: {pin slack}, in the order of their names
proc hold_endpoints {limit} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    lappend ends [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
  return [lsort -index 0 $ends]
}
