# ECO 1 routing of the changed nets

set build $::env(ECO_DIR)
set start $::env(ECO_START)
read_db $build/eco1_2_shift.odb
set block [ord::get_db_block]
set report $build/eco1_route.rpt

# Open the 1.0 layout beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start/6_final.odb
set start_block [[$start_db getChip] getBlock]

# Check that no 1.0 cell moved or changed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set before [$start_block findInst [$inst getName]]
  if {$before eq "NULL"} {
    incr added
    continue
  }
  if {[$inst getLocation] ne [$before getLocation] || [$inst getOrient] ne [$before getOrient]} {
    error "1.0 cell [$inst getName] moved"
  }
  if {[[$inst getMaster] getName] ne [[$before getMaster] getName]} {
    incr resized
  }
}

# Find the nets whose pins changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before [$start_block findNet [$net getName]]
  if {$before eq "NULL" || [net_pins $net] ne [net_pins $before]} {
    lappend touched $net
  }
}

# Add the nets of pins that an earlier try found without access
# A new cell can cover the only access point of an untouched pin beside it, and the router then
# stops with DRT-1231 naming that pin. The stage is then run again from the start, in a fresh
# session, with that pin's net taken up too (eco1_route.extra_nets, written below).
set extra_file $build/eco1_route.extra_nets
if {[file exists $extra_file]} {
  set file [open $extra_file]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
      puts "eco: net $name is routed again, as an earlier try found one of its pins without access"
    }
  }
  close $file
}

# Take up the wires of those nets
set rerouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $rerouted nets to route"
set file [open $report w]
puts $file "cells_added        $added"
puts $file "cells_resized      $resized"
puts $file "nets_rerouted      $rerouted"
close $file

# Route them on their guides
# The router's error names no pin, so its output is kept in a file and read back.
set_routing_layers -signal M2-M7 -clock M4-M7
set router_log $build/eco1_route.router.log
set route [list detailed_route -output_drc $build/eco1_route.violations.rpt -verbose 1]
if {[catch {tee -file $router_log $route} message]} {
  set file [open $router_log]
  set text [read $file]
  close $file
  if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "detailed route stopped: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "detailed route stopped at $pin_name, whose cell is not in the block"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  set file [open $extra_file a]
  puts $file [$net getName]
  close $file
  error "detailed route stopped at $pin_name; net [$net getName] is added for the next try"
}

write_db $build/eco1_3_route.odb
