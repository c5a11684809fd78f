# Stage slack of the bank's loop

# Read the settings
# STAGE_DB names a bank database; STAGE_SPEF its extracted parasitics, or none to estimate them
# from placement.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set db [setting STAGE_DB build/base/sau_bank/3_2_place.odb]
set spef [setting STAGE_SPEF none]
if {![file exists $db]} {
  puts "ERROR $db is missing"
  exit 1
}

# Load the slow corner and the functional constraints
set ::env(BANK_CORNER) slow
read_db $db
source flow/sau_bank/corners.tcl
set block [ord::get_db_block]
set built 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet* [$net getName]]} {
    set built 1
    break
  }
}
set ::clock_tree_built $built
read_sdc constraints/sau_bank.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne "none"} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {$built} {
  set_propagated_clock [all_clocks]
}
puts "stage slack: $db, parasitics $parasitics, clocks [expr {$built ? "propagated" : "ideal"}]"

# Report the worst setup slack into each stage's registers
# R ends at the adder's operand registers, E1 to E3 at the next stage's registers, and E4 at the
# result register, which drives the SRAM write port.
set failures 0
foreach {stage pattern} {R e1_* E1 e2_* E2 e3_* E3 e4_* E4 out_*} {
  set pins [get_pins -quiet u_fpadd/$pattern/D]
  if {![llength $pins]} {
    puts "ERROR no register pins match u_fpadd/$pattern/D"
    incr failures
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "ERROR no path ends at u_fpadd/$pattern"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts [format "STAGE %-2s %8.1f ps  %4d endpoints  worst %s" $stage [get_property $path slack] \
    [llength $pins] [get_full_name [get_property $path endpoint]]]
}
if {$failures} {
  exit 1
}
