# Hand-off views read back

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}

set step [setting READBACK_STEP]
set rev [setting READBACK_REV]
set corner [setting READBACK_CORNER]
set views [setting READBACK_VIEWS]
set platform $::env(FLOW_HOME)/platforms/asap7
set name $views/merrick_sau_$rev

# Read the kit's Liberty of the corner and the register file's typical view
# The kit's output pins carry timing groups that OpenSTA warns about and ignores.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the kit's LEF
if {$step ne "flat"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# Compare the macro's LEF pins with its Liberty pins
if {$step eq "pins"} {
  read_lef $name.lef
  read_liberty ${name}_$corner.lib
  set db [ord::get_db]
  set micron [[$db getTech] getDbUnitsPerMicron]
  set macro [$db findMaster merrick_sau]
  if {$macro eq "NULL"} {
    puts "ERROR no macro merrick_sau in $name.lef"
    exit 1
  }

  # Read the LEF pins, the supplies by their use
  set lef_pins {}
  foreach term [$macro getMTerms] {
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      dict set lef_pins [$term getName] [string tolower $type]
    } else {
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
  }
  set lib_pins {}
  foreach pin [get_lib_pins merrick_sau_${rev}_$corner/merrick_sau/*] {
    if {![$pin is_bus]} {
      dict set lib_pins [$pin name] [get_property $pin direction]
    }
  }

  # Add the pg_pin groups, which get_lib_pins leaves out
  set ports [[get_lib_cells merrick_sau_${rev}_$corner/merrick_sau] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      dict set lib_pins [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  puts [format "PINS %s macro %.3f x %.3f um, %d LEF pins, %d Liberty pins" $corner \
    [expr {[$macro getWidth] / double($micron)}] [expr {[$macro getHeight] / double($micron)}] \
    [dict size $lef_pins] [dict size $lib_pins]]
  set mismatches 0
  dict for {pin direction} $lef_pins {
    if {![dict exists $lib_pins $pin]} {
      puts "MISMATCH $corner $pin: LEF $direction, no Liberty pin"
      incr mismatches
    } elseif {[dict get $lib_pins $pin] ne $direction} {
      puts "MISMATCH $corner $pin: LEF $direction, Liberty [dict get $lib_pins $pin]"
      incr mismatches
    }
  }
  dict for {pin direction} $lib_pins {
    if {![dict exists $lef_pins $pin]} {
      puts "MISMATCH $corner $pin: Liberty $direction, no LEF pin"
      incr mismatches
    }
  }
  puts "PINS $corner $mismatches mismatches"
  exit
}

# Link the netlist and count the cells of each level
if {$step eq "link"} {
  read_verilog $name.v
  link_design merrick_sau
  set counts {}
  set unresolved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set level top
    regexp {^(u_bank[0-9]+)/} [$inst getName] -> level
    dict incr counts $level
    set master [[$inst getMaster] getName]
    if {[sta::find_liberty_cell $master] eq "NULL"} {
      puts "UNRESOLVED [$inst getName] ($master has no Liberty cell)"
      incr unresolved
    }
  }
  dict for {level count} $counts {
    puts "LINK $level $count cells"
  }
  set macros [llength [get_cells -filter "ref_name == fakeregfile_128x64" *]]
  puts "LINK $macros fakeregfile_128x64, $unresolved unresolved"
  exit
}

# Load the routed design flat, as the flat timing check does
read_verilog $name.v
link_design merrick_sau
read_spef $name.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $views/sau_bank_$rev.spef
}
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found ([0-9]+) unannotated drivers} $annotation -> bare
puts "FLAT $corner $bare drivers without parasitics"
set ::clock_tree_built 1
read_sdc ${name}_func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Find each port's figure at its pin, counted from the clk edge at the clk pin
# Setup is the capture period less the latest arrival that meets, hold the earliest arrival
# that meets, and an output's figure its arrival. The unit's uncertainty stays in. The delay of
# the SDC's driver up to the clk pin is taken out, because the Liberty counts from the pin and the
# chip times its own driver.
set side [dict get {SS max FF min TT max} $corner]
foreach port [split [setting READBACK_PORTS]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set paths [list -from [get_ports $port]]
  } else {
    set paths [list -to [get_ports $port]]
  }
  sta::redirect_string_begin
  report_checks {*}$paths -path_delay $side -digits 2
  set report [sta::redirect_string_end]
  sta::redirect_string_begin
  report_checks {*}$paths -path_delay $side -format full_clock_expanded -digits 2
  set clock_pins [regexp -all -inline {([-0-9.]+) [v^] clk \(in\)} [sta::redirect_string_end]]
  set edges [regexp -all -inline {([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $report]
  set pin_line "(\[-0-9.\]+) \[v^\] [string map {[ {\[} ] {\]}} $port] \\((?:in|out)\\)"
  if {[llength $edges] < 4 || [llength $clock_pins] < 2 || ![regexp {([-0-9.]+)\s+slack} $report -> slack]
      || ![regexp $pin_line $report -> arrival]} {
    puts "FLAT $corner $port none"
    continue
  }
  set launch [lindex $edges 1]
  set capture [lindex $edges 3]
  if {$direction eq "output"} {
    set driver [expr {[lindex $clock_pins 1] - $launch}]
    set figure [expr {$arrival - $launch - $driver}]
    set kind [dict get {max clock_to_output min clock_to_output_min} $side]
  } elseif {$side eq "max"} {
    set driver [expr {[lindex $clock_pins end] - $capture}]
    set figure [expr {$capture - $arrival - $slack + $driver}]
    set kind setup
  } else {
    set driver [expr {[lindex $clock_pins end] - $capture}]
    set figure [expr {$arrival - $slack - $capture - $driver}]
    set kind hold
  }
  puts [format "FLAT %s clk driver %.1f" $corner $driver]
  regexp {Startpoint: (\S+)} $report -> start
  regexp {Endpoint: (\S+)} $report -> end
  set basis [expr {[string match *fakeregfile_128x64* $report] ? "estimate" : "exact"}]
  puts [format "FLAT %s %s %s %.1f %s %s %s" $corner $port $kind $figure $basis $start $end]
}
