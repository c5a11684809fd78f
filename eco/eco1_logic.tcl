# ECO 1 logic on the routed 1.0 top

# Load the 1.0 layout at the fast corner
set build $::env(ECO_DIR)
set start $::env(ECO_START)
set ::env(TOP_CORNER) fast
read_db $start/6_final.odb
source flow/merrick_sau/corners.tcl
set ::clock_tree_built 1

# Read the parasitics ahead of the constraints
# The shift constraints refer the ports to the mean clock arrival, which must be taken on the
# extracted wires, as sign-off takes it.
read_spef -corner fast $start/6_final.spef
read_sdc constraints/merrick_sau.func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set report $build/eco1_logic.rpt
set file [open $report w]
puts $file "before the change: [slack_line fast]"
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
# registers, banks, ties and ports. Synthesis buffers and sizes the two netlists differently, so
# buffers are passed through, an inverter pair cancels, and drive strength is left out. Equal
# numbers in the two netlists then mean equal logic.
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

# Key every net of the 1.0 netlist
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
    error "[$inst getName] is new in the patched netlist, and this stage adds no register"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      dict set cut_pins cut_[regsub -all {[^A-Za-z0-9]} "[$inst getName]/$pin" _] [list [$inst getName] $pin [$iterm getNet]]
    }
  }
}
foreach side {old new} {
  set count($side) 0
  foreach inst [$netlist($side) getInsts] {
    if {[is_boundary $inst]} {
      incr count($side)
    }
  }
}
if {$count(old) != $count(new)} {
  error "the 1.0 netlist has $count(old) registers, clock gates, ties and banks, the patched one $count(new)"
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
  lassign [dict get $cut_pins $name] inst pin net
  lappend changed [list inst $inst $pin $net]
}
puts "eco: [llength $changed] inputs of registers and banks changed"
set file [open $report a]
foreach entry $changed {
  puts $file "changed input [lindex $entry 1]/[lindex $entry 2]"
}
foreach name $inner {
  puts $file "changed inner wire $name"
}
close $file

# Find a 1.0 net in the layout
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
  error "no layout net carries [$net getName] of the 1.0 netlist"
}

# Build a net of the patched netlist in the layout
# Logic that the 1.0 netlist already has is taken from the layout, and only the rest is added.
set added {}
proc build_net {net} {
  global old_net built_net built_cell added block db
  set key [net_key new $net]
  if {[info exists old_net($key)]} {
    return [layout_net $old_net($key)]
  }
  set name [$net getName]
  if {[info exists built_net($name)]} {
    return $built_net($name)
  }
  set driver [net_driver $net]
  set source [$driver getInst]
  set source_name [$source getName]
  if {[cell_function [[$source getMaster] getName]] eq "BUF"} {
    return [build_net [[$source findITerm A] getNet]]
  }
  if {![info exists built_cell($source_name)]} {
    set master [$db findMaster [[$source getMaster] getName]]
    set cell [odb::dbInst_create $block $master eco1_cell[llength $added]]
    set built_cell($source_name) $cell
    lappend added $cell
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        [$cell findITerm [[$iterm getMTerm] getName]] connect [build_net [$iterm getNet]]
      }
    }
  }
  set output [odb::dbNet_create $block eco1_net[array size built_net]]
  [$built_cell($source_name) findITerm [[$driver getMTerm] getName]] connect $output
  set built_net($name) $output
  return $output
}

# Take up the fill and start incremental routing
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) 1
}

# Connect each changed input to its new logic
set released {}
foreach entry $changed {
  lassign $entry kind name pin net
  set target [build_net $net]
  if {$kind eq "inst"} {
    set iterm [[$block findInst $name] findITerm $pin]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
  } else {
    error "output $name changed, and this stage changes no port logic"
  }
}

# Remove the logic that nothing reads any more
# Nets are visited in the order of their names, so that the stage repeats exactly.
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
  if {[is_boundary $inst]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach name [lsort -unique [lmap net $released {$net getName}]] {
  sweep $name
}

# Place each new cell at the middle of the cells that it joins
# A cell that joins only new cells waits until they have a place.
set waiting $added
while {[llength $waiting]} {
  set still {}
  foreach cell $waiting {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $cell && [$inst isPlaced]} {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $cell
      continue
    }
    $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $cell setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} {
    error "[llength $still] new cells join no placed cell"
  }
  set waiting $still
}

# Legalize the new cells only
# Every 1.0 cell is locked, so that none moves.
proc place_new_cells {} {
  global start_cell
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_cell([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
global_connect

set file [open $report a]
puts $file "cells added [llength $added]"
foreach cell $added {
  puts $file "  added [$cell getName] [[$cell getMaster] getName] at [$cell getLocation]"
}
puts $file "cells removed [llength $removed]"
foreach entry $removed {
  puts $file "  removed $entry"
}
puts $file "after the change: [slack_line fast]"
close $file

# Repair hold in the functional mode with the margin of the 1.0 stages
repair_timing -hold -hold_margin 10 -setup_margin 10
place_new_cells
check_placement
global_route -end_incremental
global_connect

set file [open $report a]
puts $file "after func hold repair: [slack_line fast]"
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed"
write_db $build/eco1_1_logic.odb
