# Metal-only ECO against its start

source eco/spare_wires.tcl
set report $::env(COMPARE_REPORT)
set held $::env(COMPARE_HELD)

# Open both layouts side by side
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set start [open_block $::env(COMPARE_START)]
set result [open_block $::env(COMPARE_RESULT)]
puts "compare: $::env(COMPARE_START) against $::env(COMPARE_RESULT)"

# Compare the cells, fill and taps included
foreach kind {added removed moved resized} {
  set cells($kind) {}
}
foreach inst [$start getInsts] {
  set after [$result findInst [$inst getName]]
  if {$after eq "NULL"} {
    lappend cells(removed) [$inst getName]
  } elseif {[$after getLocation] ne [$inst getLocation] || [$after getOrient] ne [$inst getOrient]} {
    lappend cells(moved) [$inst getName]
  } elseif {[[$after getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend cells(resized) [$inst getName]
  }
}
foreach inst [$result getInsts] {
  if {[$start findInst [$inst getName]] eq "NULL"} {
    lappend cells(added) [$inst getName]
  }
}

# Name the cut layer of each via
proc cut_layer {block name} {
  global cut_layers
  if {![info exists cut_layers($name)]} {
    set via [[[$block getDb] getTech] findVia $name]
    if {$via eq "NULL"} {
      set via [$block findVia $name]
    }
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set cut_layers($name) [[$box getTechLayer] getName]
      }
    }
  }
  return $cut_layers($name)
}

# Group the shapes of a net by layer, wires and special wires alike
proc net_shapes {block net} {
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        dict lappend shapes [cut_layer $block [lindex $shape 1]] [lrange $shape 1 end]
      } else {
        dict lappend shapes [lindex $shape 1] [lrange $shape 2 end]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        dict lappend shapes [cut_layer $block [$via getName]] [list [$via getName] {*}[$box getViaXY]]
      } else {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {layer list} $shapes {
    dict set shapes $layer [lsort $list]
  }
  return $shapes
}

# Compare every net, layer by layer
# A rectangle's length is its longer side.
set names {}
foreach block [list $start $result] {
  foreach net [$block getNets] {
    lappend names [$net getName]
  }
}
set changed_nets {}
set nets_changed {}
array set count {before {} after {}}
array set length {before {} after {}}
foreach name [lsort -unique $names] {
  set before {}
  set after {}
  set net [$start findNet $name]
  if {$net ne "NULL"} {
    set before [net_shapes $start $net]
  }
  set net [$result findNet $name]
  if {$net ne "NULL"} {
    set after [net_shapes $result $net]
  }
  set changed 0
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    foreach side {before after} {
      set list {}
      if {[dict exists [set $side] $layer]} {
        set list [dict get [set $side] $layer]
      }
      set $side.$layer $list
      dict incr count($side) $layer [llength $list]
      foreach shape $list {
        if {[llength $shape] == 4} {
          lassign $shape x1 y1 x2 y2
          dict incr length($side) $layer [expr {max($x2 - $x1, $y2 - $y1)}]
        }
      }
    }
    if {[set before.$layer] ne [set after.$layer]} {
      dict incr nets_changed $layer
      set changed 1
    }
  }
  if {$changed} {
    lappend changed_nets $name
  }
}

# List the spares that the change uses
# A spare is used once its output drives a net, which no spare does in the start.
set used {}
foreach inst [$result getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set before [[$start findInst [$inst getName]] findITerm [[$iterm getMTerm] getName]]
      if {[$before getNet] eq "NULL"} {
        lappend used [$inst getName]
      }
    }
  }
}
set used [lsort $used]
set file [open $::env(COMPARE_USED) w]
foreach name $used {
  puts $file $name
}
close $file

# Write the report
set dbu [$start getDbUnitsPerMicron]
set tech [[$start getDb] getTech]
set file [open $report w]
puts $file "start   $::env(COMPARE_START)"
puts $file "result  $::env(COMPARE_RESULT)"
puts $file ""
foreach kind {added removed moved resized} {
  puts $file [format "cells_%-8s %d %s" $kind [llength $cells($kind)] [lrange $cells($kind) 0 9]]
}
puts $file ""
puts $file [format "%-6s %12s %12s %14s %14s %12s" layer shapes_start shapes_result length_start_um length_result_um nets_changed]
set masks {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $count(before) $name] && ![dict exists $count(after) $name]} {
    continue
  }
  set figures {}
  foreach side {before after} {
    lappend figures [expr {[dict exists $count($side) $name] ? [dict get $count($side) $name] : 0}]
  }
  foreach side {before after} {
    lappend figures [expr {[dict exists $length($side) $name] ? [dict get $length($side) $name] / double($dbu) : 0.0}]
  }
  set nets [expr {[dict exists $nets_changed $name] ? [dict get $nets_changed $name] : 0}]
  puts $file [format "%-6s %12d %12d %14.1f %14.1f %12d" $name {*}$figures $nets]
  if {$nets} {
    lappend masks $name
  }
}
set held_changed {}
foreach layer $masks {
  if {$layer in $held} {
    lappend held_changed $layer
  }
}
puts $file ""
puts $file "nets_rerouted      [llength $changed_nets]"
puts $file "masks_changed      $masks"
puts $file "held_masks         $held"
puts $file "held_masks_changed [expr {[llength $held_changed] ? $held_changed : "none"}]"
puts $file "spares_used        [llength $used]"
close $file
puts "compare: [llength $changed_nets] nets rerouted, masks changed: $masks"

# Fail on a moved cell or a held mask
set cells_changed 0
foreach kind {added removed moved resized} {
  incr cells_changed [llength $cells($kind)]
}
if {$cells_changed} {
  error "compare: $cells_changed cells added, removed, moved or resized, so the change is not metal-only"
}
if {[llength $held_changed]} {
  error "compare: held masks changed: $held_changed"
}
