# Metal-only ECO 1 logic on spare gates

# Load the routed spare base
set build $::env(ECO_DIR)
set start $::env(ECO_START)
read_db $start/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/spare_logic.rpt
set file [open $report w]
puts $file "start $start/6_final.odb"
close $file

# Open both synthesized netlists beside the layout
proc open_netlist {path} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  return [[$netlist_db getChip] getBlock]
}
set netlist(old) [open_netlist $start/1_synth.odb]
set netlist(new) [open_netlist $build/1_synth.odb]

# Registers, clock gates, ties and the banks keep their names through synthesis
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Number each net by its logic
# A net's key is its driving cell's function and pin with the keys of the cell's inputs, down to
# registers, banks, ties and ports. Buffers are passed through, an inverter pair cancels, and
# drive strength is left out, so that equal numbers in the two netlists mean equal logic.
proc key_number {text} {
  global key_numbers
  if {![info exists key_numbers($text)]} {
    set key_numbers($text) [array size key_numbers]
  }
  return $key_numbers($text)
}

proc cell_function {master} {
  regexp {^(.*?)x(p?[0-9])} $master -> function
  return $function
}

proc net_key {side net} {
  upvar #0 net_keys_$side keys
  upvar #0 inverted_keys inverted
  set name [$net getName]
  if {[info exists keys($name)]} {
    return $keys($name)
  }
  set port [input_port $net]
  set driver [net_driver $net]
  if {$port ne ""} {
    set key [key_number "port [$port getName]"]
  } elseif {$driver eq ""} {
    error "net $name of the $side netlist has no driver"
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set key [key_number "tie [cell_function $master]/$pin"]
    } elseif {[is_boundary $inst]} {
      set key [key_number "leaf [$inst getName]/$pin"]
    } else {
      set function [cell_function $master]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getMTerm] getName] [net_key $side [$iterm getNet]]
        }
      }
      if {$function eq "BUF"} {
        set key [lindex $inputs 1]
      } elseif {$function eq "INV" && [info exists inverted([lindex $inputs 1])]} {
        set key $inverted([lindex $inputs 1])
      } else {
        set key [key_number "cell $function/$pin $inputs"]
      }
      if {$function eq "INV"} {
        set inverted($key) [lindex $inputs 1]
      }
    }
  }
  set keys($name) $key
  return $key
}

# Key every net of the spare base's netlist
foreach net [$netlist(old) getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set key [net_key old $net]
  if {![info exists old_net($key)]} {
    set old_net($key) $net
  }
}

# Read the inputs of registers and banks whose logic changed
# The proof between the two netlists names each changed input by the port that the cut gave it.
set file [open $build/eco1_diff.rpt]
set status [read $file]
close $file
if {![regexp {Found (\d+) \$equiv cells} $status -> compared] || $compared == 0} {
  error "the proof between the netlists compared nothing"
}
set cut_pins [dict create]
foreach inst [$netlist(new) getInsts] {
  if {![is_boundary $inst] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$netlist(old) findInst [$inst getName]] eq "NULL"} {
    error "[$inst getName] is new in the patched netlist, and a metal-only change adds no register"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      dict set cut_pins cut_[regsub -all {[^A-Za-z0-9]} "[$inst getName]/$pin" _] [list [$inst getName] $pin [$iterm getNet]]
    }
  }
}

# Count registers, clock gates, ties and banks on both sides
# Spare cells carry the prefix spare_ and are left out, so that a netlist taken from the layout
# counts as its synthesis does.
foreach side {old new} {
  set count($side) 0
  foreach inst [$netlist($side) getInsts] {
    if {[is_boundary $inst] && ![string match spare_* [$inst getName]]} {
      incr count($side)
    }
  }
}
if {$count(old) != $count(new)} {
  error "the spare base's netlist has $count(old) registers, clock gates, ties and banks, the patched one $count(new)"
}
set changed {}
set inner {}
foreach {line name} [regexp -all -inline -line {^\s*Unproven \$equiv \S+: \\(\S+)_gold \S+$} $status] {
  if {[string match *_buffer.* $name]} {
    continue
  }
  # A named wire inside a module that differs feeds register or bank inputs, which the proof
  # names as well and which are rebuilt, so only a top-level name outside the cut stops the stage.
  if {![dict exists $cut_pins $name] && [string first . $name] >= 0} {
    lappend inner $name
    continue
  }
  if {![dict exists $cut_pins $name]} {
    error "$name differs, and this stage changes only inputs of registers and banks"
  }
  lappend changed [dict get $cut_pins $name]
}
if {[llength $changed] == 0} {
  error "the proof names no changed input"
}
puts "eco: [llength $changed] inputs of registers and banks changed"
set file [open $report a]
puts $file "\nchanged inputs [llength $changed]"
foreach entry $changed {
  puts $file "  [lindex $entry 0]/[lindex $entry 1]"
}
puts $file "changed inner wires [llength $inner]"
foreach name $inner {
  puts $file "  $name"
}
close $file

# Find a netlist net in the layout
# An input port is taken behind its port buffer. A gate that repair removed is found through a
# load that kept its name, since buffering keeps the logic value.
proc layout_net {net} {
  global block
  set port [input_port $net]
  if {$port ne ""} {
    set port_net [[$block findBTerm [$port getName]] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $port_net
  }
  set driver [net_driver $net]
  set inst [$block findInst [[$driver getInst] getName]]
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [[$driver getMTerm] getName]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$block findInst [[$load getInst] getName]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq [[[$load getInst] getMaster] getName]} {
      set iterm [$inst findITerm [[$load getMTerm] getName]]
      if {[$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "no layout net carries [$net getName] of the spare base's netlist"
}

# Write the new logic as a module of its own
# Logic that the spare base already has enters as an input, each changed pin leaves as an output,
# and only the new gates are written, as synthesis mapped them. A tie enters as a constant.
set cone_inputs {}
set cone_cells {}
proc cone_signal {net} {
  global old_net cone_net cone_inputs cone_cells cone_pins
  set key [net_key new $net]
  if {[info exists old_net($key)]} {
    set layout [layout_net $old_net($key)]
    set index [lsearch -exact $cone_inputs $layout]
    if {$index < 0} {
      set index [llength $cone_inputs]
      lappend cone_inputs $layout
    }
    return in_$index
  }
  set name [$net getName]
  if {[info exists cone_net($name)]} {
    return $cone_net($name)
  }
  set driver [net_driver $net]
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match TIEHI* $master]} {
    return "1'b1"
  }
  if {[string match TIELO* $master]} {
    return "1'b0"
  }
  if {[cell_function $master] eq "BUF"} {
    return [cone_signal [[$source findITerm A] getNet]]
  }
  set cell [$source getName]
  if {![info exists cone_pins($cell)]} {
    lappend cone_cells $cell
    set cone_pins($cell) [dict create]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        dict set cone_pins($cell) [[$iterm getMTerm] getName] [cone_signal [$iterm getNet]]
      }
    }
  }
  set signal w_[array size cone_net]
  dict set cone_pins($cell) [[$driver getMTerm] getName] $signal
  set cone_net($name) $signal
  return $signal
}
set outputs {}
foreach entry $changed {
  lappend outputs [cone_signal [lindex $entry 2]]
}

set cone $build/spare_cone.v
set file [open $cone w]
set ports {}
for {set i 0} {$i < [llength $cone_inputs]} {incr i} {
  lappend ports in_$i
}
for {set i 0} {$i < [llength $outputs]} {incr i} {
  lappend ports out_$i
}
puts $file "module spare_cone ([join $ports {, }]);"
foreach port $ports {
  puts $file "  [expr {[string match in_* $port] ? "input" : "output"}] $port;"
}
foreach signal [lsort -unique [concat {*}[lmap cell $cone_cells {dict values $cone_pins($cell)}]]] {
  if {[string match w_* $signal]} {
    puts $file "  wire $signal;"
  }
}
set index 0
foreach cell $cone_cells {
  set master [[[$netlist(new) findInst $cell] getMaster] getName]
  set pins [lmap {pin signal} $cone_pins($cell) {string cat ".$pin\($signal\)"}]
  puts $file "  $master cell_$index ([join $pins {, }]);"
  incr index
}
for {set i 0} {$i < [llength $outputs]} {incr i} {
  puts $file "  assign out_$i = [lindex $outputs $i];"
}
puts $file "endmodule"
close $file
puts "eco: new logic of [llength $cone_cells] gates on [llength $cone_inputs] inputs"

# Map it onto the spare kinds
set ::env(MAP_CONE) $cone
set ::env(MAP_LIBERTY) $build/spare_kinds.lib
set ::env(MAP_BLIF) $build/spare_cone.blif
exec yosys -q -l $build/spare_map.log -c eco/spare_map.tcl >& /dev/null

# Read the mapped gates
# Each gate is {name master {pin signal ...}}. A signal is an input in_N, an output out_N, a wire
# of the mapped module or a constant; an output that equals another signal is an alias.
set gates {}
set alias [dict create]
set file [open $build/spare_cone.blif]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set lines [split $text \n]
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [string trim [lindex $lines $i]]
  if {$line eq "" || [string match #* $line] || [regexp {^\.(model|inputs|outputs|end)\M} $line]} {
    continue
  }
  if {[regexp {^\.subckt\s+(\S+)\s+(.*)$} $line -> master pins]} {
    set connections {}
    foreach pair $pins {
      lassign [split $pair =] pin signal
      lappend connections $pin $signal
    }
    lappend gates [list g[llength $gates] $master $connections]
  } elseif {[regexp {^\.names\s+(\S+)\s+(\S+)$} $line -> from to] && [string trim [lindex $lines [incr i]]] eq "1 1"} {
    dict set alias $to $from
  } elseif {[regexp {^\.names\s+(\S+)$} $line -> to]} {
    set next [string trim [lindex $lines [expr {$i + 1}]]]
    if {$next eq "1"} {
      incr i
      dict set alias $to "1'b1"
    } else {
      dict set alias $to "1'b0"
    }
  } else {
    error "spare_cone.blif: line [expr {$i + 1}] is not read: $line"
  }
}
set kinds {}
foreach gate $gates {
  dict incr kinds [lindex $gate 1]
}
puts "eco: [llength $gates] mapped gates"
set file [open $report a]
puts $file "\nmapped gates [llength $gates]"
foreach master [lsort [dict keys $kinds]] {
  puts $file [format "  %-24s %d" $master [dict get $kinds $master]]
}
close $file

# Collect the free spares and the clusters' tie nets
source eco/spare_cells.tcl
source eco/spare_wires.tcl
collect_spares

# Follow aliases to the signal that drives them
proc resolve {signal} {
  while {[dict exists $::alias $signal]} {
    set signal [dict get $::alias $signal]
  }
  return $signal
}

# Give the layout places that a signal joins: the driver of an input, the changed pins of an output
# and the spares already bound on a wire
set signal_gates {}
foreach gate $gates {
  lassign $gate name master connections
  foreach {pin signal} $connections {
    dict lappend signal_gates [resolve $signal] $name
  }
}
proc signal_points {signal} {
  global block cone_inputs bound
  set points {}
  if {[regexp {^in_(\d+)$} $signal -> index]} {
    set net [lindex $cone_inputs $index]
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend points [cell_centre [$driver getInst]]
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set index 0
  foreach entry $::changed {
    if {[resolve out_$index] eq $signal} {
      lappend points [cell_centre [$block findInst [lindex $entry 0]]]
    }
    incr index
  }
  if {[dict exists $::signal_gates $signal]} {
    foreach gate [dict get $::signal_gates $signal] {
      if {[dict exists $bound $gate]} {
        lappend points [cell_centre [$block findInst [lindex [dict get $bound $gate] 0]]]
      }
    }
  }
  return $points
}

# Bind each mapped gate to the nearest free spare of its master
# The gate with the most places known is bound first, at the middle of those places, so that a
# gate between two others waits until both are bound.
set bound [dict create]
set waiting $gates
while {[llength $waiting]} {
  set best ""
  foreach gate $waiting {
    set points {}
    foreach {pin signal} [lindex $gate 2] {
      lappend points {*}[signal_points [resolve $signal]]
    }
    if {[llength $points] && ($best eq "" || [llength $points] > [llength $best_points])} {
      set best $gate
      set best_points $points
    }
  }
  if {$best eq ""} {
    error "[llength $waiting] mapped gates join nothing in the layout"
  }
  set xs [lmap point $best_points {lindex $point 0}]
  set ys [lmap point $best_points {lindex $point 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set bound [lindex $best 0] [take_spare [lindex $best 1] $middle]
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}

# Give each signal its net
# Inputs are the spare base's nets, every gate output a new net, and a constant the nearest
# cluster's tie net (0) or a spare TIEHI (1).
set new_nets 0
proc signal_net {signal point} {
  global block cone_inputs signal_nets new_nets free
  set signal [resolve $signal]
  if {[regexp {^in_(\d+)$} $signal -> index]} {
    return [lindex $cone_inputs $index]
  }
  if {$signal eq "1'b0" || $signal eq "\$false"} {
    return [lindex [nearest_tie $point] 1]
  }
  if {$signal eq "1'b1" || $signal eq "\$true"} {
    lassign [take_spare TIEHIx1_ASAP7_75t_L $point] name
    set net [new_net eco1_net]
    incr new_nets
    move_pin [[$block findInst $name] findITerm H] $net
    return $net
  }
  if {![info exists signal_nets($signal)]} {
    set signal_nets($signal) [new_net eco1_net]
    incr new_nets
  }
  return $signal_nets($signal)
}

# Connect the spares
set file [open $report a]
puts $file "\nspares bound"
puts $file [format "  %-6s %-24s %-28s %-8s %s" gate master spare cluster distance_um]
foreach gate $gates {
  lassign $gate name master connections
  lassign [dict get $bound $name] spare spare_distance
  set inst [$block findInst $spare]
  set point [cell_centre $inst]
  foreach {pin signal} $connections {
    move_pin [$inst findITerm $pin] [signal_net $signal $point]
  }
  puts $file [format "  %-6s %-24s %-28s %-8s %.1f" $name $master $spare [spare_cluster $spare] \
    [expr {double($spare_distance) / $dbu}]]
}
close $file

# Connect each changed input to its new logic
set released {}
set index 0
foreach entry $changed {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lappend released [[$iterm getNet] getName]
  move_pin $iterm [signal_net out_$index [cell_centre [$block findInst $name]]]
  incr index
}

# Disconnect the logic that nothing reads any more
# Such a gate stays in its place with its inputs on the nearest cluster's tie net and its output
# open. Nets are visited in the order of their names, so that the stage repeats exactly.
set removed {}
proc sweep {name} {
  global removed block
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[is_boundary $inst] || [string match spare_* [$inst getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  set tie [lindex [nearest_tie [cell_centre $inst]] 1]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
      move_pin $iterm $tie
    }
  }
  move_pin $driver NULL
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach name [lsort -unique $released] {
  sweep $name
}

# Cut or take up the wires of the nets whose pins changed
lassign [unroute_touched] cut rewired

set file [open $report a]
puts $file "\ngates disconnected [llength $removed]"
foreach entry $removed {
  puts $file "  $entry"
}
puts $file "\nnets cut $cut, nets to route $rewired changed and $new_nets new"
close $file
puts "eco: [dict size $bound] spares bound, [llength $removed] gates disconnected, $cut nets cut, $rewired nets to route again"
write_db $build/spare_1_logic.odb
