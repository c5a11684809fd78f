# Netlist and parasitics of one level

# Read the settings
# VIEW_DB is the database, VIEW_OUT the path that the netlist (.v), the SPEF (.spef) and the
# note on how the parasitics were found (.parasitics) take, with those endings.
set db_file $::env(VIEW_DB)
set out $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "views: $db_file to $out.v and $out.spef"

proc give_up {message} {
  puts "ERROR $message"
  exit 1
}

if {![file exists $db_file]} {
  give_up "$db_file is missing"
}
file delete $out.parasitics
read_db $db_file
set block [ord::get_db_block]

# Load the typical corner
# Estimation needs the cells' pin capacitances. The Liberty groups are those of sign-off.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Write the netlist without physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    if {[lsearch -exact $physical [$master getName]] < 0} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $out]
write_verilog -remove_cells $physical $out.v.[pid]
file rename -force $out.v.[pid] $out.v

# Tell a routed database from a placed one
set routed 0
set unplaced 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  give_up "$unplaced instances of $db_file are not placed"
}

# Extract routed wires with the platform's rules, or estimate from placement
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef.[pid]
  set method "extracted from [file tail $db_file] ($routed routed nets, rcx_patterns.rules)"
} else {
  # Match the flow's estimate, which puts clock wires on M5.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out.spef.[pid]
  set method "estimated from the placement of [file tail $db_file] (no routed wires)"
}
if {![file exists $out.spef.[pid]] || [file size $out.spef.[pid]] == 0} {
  give_up "no SPEF was written for $db_file"
}
file rename -force $out.spef.[pid] $out.spef
set note [open $out.parasitics w]
puts $note $method
close $note
puts "views: parasitics $method"
