# Spare cells of the routed spare base

# Change pins, keeping dont_touch as it was
# Spare gates and their tie nets are dont_touch, which refuses every connection (ODB-0370), so the
# flag is lifted for the move alone. Each net whose pins change is noted in touched with the pins
# that it had, so that its wire can be cut or taken up afterwards.
proc move_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach side {old new} {
    set target [expr {$side eq "old" ? [$iterm getNet] : $net}]
    if {$target eq "NULL"} {
      continue
    }
    if {![info exists touched([$target getName])]} {
      set touched([$target getName]) [$target getITerms]
    }
    set target_keep [$target isDoNotTouch]
    $target setDoNotTouch 0
    if {$side eq "old"} {
      $iterm disconnect
    } else {
      $iterm connect $target
    }
    $target setDoNotTouch $target_keep
  }
  $inst setDoNotTouch $keep
}

# Cut or take up the wires of the nets whose pins changed: {cut taken_up}
# A net that lost pins keeps its wire less the branches to them, as a metal cut would, so that its
# wiring on the held masks stays; a net that gained pins keeps its wire too, and the routing stage
# adds a branch to each new pin. Only a wire that cannot be cut cleanly is taken up and routed
# again whole.
proc unroute_touched {} {
  global touched
  set cut 0
  set taken 0
  foreach name [lsort [array names touched]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set pins [$net getITerms]
    set lost {}
    set kept {}
    foreach iterm $touched($name) {
      if {$iterm ni $pins} {
        lappend lost $iterm
      } else {
        lappend kept $iterm
      }
    }
    if {[llength $lost] == 0} {
      continue
    }
    if {[llength $kept] + [llength [$net getBTerms]] >= 2 && [cut_wire $net $lost $kept]} {
      incr cut
    } else {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr taken
    }
  }
  return [list $cut $taken]
}

# Create a net named by a prefix and the first number that is free
proc new_net {prefix} {
  set block [ord::get_db_block]
  for {set n 0} {[$block findNet $prefix$n] ne "NULL"} {incr n} {}
  return [odb::dbNet_create $block $prefix$n]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect the free spares by master, and the clusters' tie nets
# Spare cells are named spare_<cluster>_<kind>_<n>, and each cluster's tie net spare_<cluster>_tielo.
# A spare gate is free while its output is open. The flops and the TIELO cells are never taken.
proc collect_spares {} {
  global free ties
  set block [ord::get_db_block]
  set free {}
  foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match spare_* $name]} {
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match TIELO* $master]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict lappend free $master $name
    }
  }
  set ties {}
  foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
    if {[regexp {^spare_(.+)_tielo$} $name -> cluster]} {
      lappend ties [list $cluster [$block findNet $name] [cell_centre [$block findInst spare_${cluster}_tielo_0]]]
    }
  }
  if {[llength $ties] == 0} {
    error "the layout has no spare tie nets"
  }
}

# Give the nearest cluster's tie: {cluster net centre}
proc nearest_tie {point} {
  set best ""
  foreach tie $::ties {
    if {$best eq "" || [distance $point [lindex $tie 2]] < [distance $point [lindex $best 2]]} {
      set best $tie
    }
  }
  return $best
}

# Take the nearest free spare of a master: {name distance}
proc take_spare {master point} {
  global free
  set block [ord::get_db_block]
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "no free spare $master is left"
  }
  set best ""
  foreach name [dict get $free $master] {
    set d [distance $point [cell_centre [$block findInst $name]]]
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return [list $best $best_distance]
}

proc spare_cluster {name} {
  regexp {^spare_([^_]+)_} $name -> cluster
  return $cluster
}
