# Spare cell check

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set db_file [setting SPARES_DB ""]
set level [setting SPARES_LEVEL ""]
set used_file [setting SPARES_USED ""]

# Limits
# Reach is a Manhattan route on M1 to M4 in steps of one row height (0.27 um). SRAMs
# block M1 to M4 and the bank abstract M1 to M7, so every macro outline is a wall.
set reach_limit 25.0
set grid_step_um 0.27

set failures 0

proc item {verdict text} {
  puts [format "%-4s  %s" $verdict $text]
  if {$verdict ne "PASS" && $verdict ne "INFO"} {
    incr ::failures
  }
}

proc give_up {message} {
  puts "ERROR $message"
  puts "SPARES FAIL"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plural {count word} {
  return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

# Walk a net back through buffers and inverters to what drives it
# Returns {kind name buffers inversions}, kind being port, gate, flop, bank or the reason the
# walk stopped (open, undriven, cell, loop).
proc driver_behind {net} {
  set buffers 0
  set inversions 0
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return [list open "" $buffers $inversions]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName] $buffers $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven [$net getName] $buffers $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list bank "[$inst getName]/$pin" $buffers $inversions]
    }
    if {[string match ICG* $master]} {
      return [list gate [$inst getName] $buffers $inversions]
    }
    if {[regexp {^(ASYNC_DFF|DFF|SDF)} $master]} {
      return [list flop "[$inst getName]/$pin" $buffers $inversions]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list cell "[$inst getName] ($master)" $buffers $inversions]
    }
    incr buffers
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list loop [$net getName] $buffers $inversions]
}

# Sort the loads of a net, through buffers and inverters, into scan loads and the rest
# Returns {scan other}: scan lists the flop SI pins, bank scan inputs and scan output ports
# reached, other counts every other load.
proc scan_loads {net} {
  set scan {}
  set other 0
  if {$net eq "NULL"} {
    return [list $scan $other]
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend scan "port [$term getName]"
    } else {
      incr other
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend scan "bank [$inst getName]/$pin"
      } else {
        incr other
      }
    } elseif {[regexp {^(ASYNC_DFF|DFF|SDF)} [$master getName]]} {
      if {$pin eq "SI"} {
        lappend scan "flop [$inst getName]/SI"
      } else {
        incr other
      }
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more more_other
      lappend scan {*}$more
      incr other $more_other
    } else {
      incr other
    }
  }
  return [list $scan $other]
}

# Count the pins and ports that a net drives besides its driver
proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the grid node nearest to the centre of an instance
proc grid_node {inst x0 y0 step columns} {
  lassign [centre $inst] x y
  set column [expr {round(double($x - $x0) / $step)}]
  set row [expr {round(double($y - $y0) / $step)}]
  return [expr {$row * $columns + $column}]
}

# Find the nearest source of every grid node, macro outlines being walls
# Breadth-first search from every source at once, so each node takes the label of the source
# with the shortest Manhattan route around the walls.
proc grid_search {columns rows blocked sources} {
  set count [expr {$columns * $rows}]
  set distance [lrepeat $count -1]
  set owner [lrepeat $count -1]
  set queue {}
  foreach {node label} $sources {
    if {[lindex $distance $node] >= 0 || [lindex $blocked $node]} continue
    lset distance $node 0
    lset owner $node $label
    lappend queue $node
  }
  set head 0
  while {$head < [llength $queue]} {
    set node [lindex $queue $head]
    incr head
    set next_distance [expr {[lindex $distance $node] + 1}]
    set label [lindex $owner $node]
    set column [expr {$node % $columns}]
    set neighbours {}
    if {$column > 0} {lappend neighbours [expr {$node - 1}]}
    if {$column < $columns - 1} {lappend neighbours [expr {$node + 1}]}
    if {$node >= $columns} {lappend neighbours [expr {$node - $columns}]}
    if {$node + $columns < $count} {lappend neighbours [expr {$node + $columns}]}
    foreach next $neighbours {
      if {[lindex $distance $next] < 0 && ![lindex $blocked $next]} {
        lset distance $next $next_distance
        lset owner $next $label
        lappend queue $next
      }
    }
  }
  return [list $distance $owner]
}

if {[catch {
  # Read the database
  if {$level ni {top bank}} {
    give_up "SPARES_LEVEL is '$level', expected top or bank"
  }
  set design [expr {$level eq "top" ? "merrick_sau" : "sau_bank"}]
  if {$db_file eq "" || ![file exists $db_file]} {
    give_up "database '$db_file' is missing (SPARES_DB)"
  }
  puts "spares: $level level, reading $db_file"
  read_db $db_file
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    give_up "$db_file holds [$block getName], expected $design"
  }
  set dbu [$block getDbUnitsPerMicron]

  # Tell the stage from the file name, where it has one
  set stage ""
  regexp {^([0-9]_[0-9])_} [file tail $db_file] -> stage

  # Load the plan
  source [file join [file dirname [info script]] .. flow spares.tcl]
  set plan_kinds [dict create tielo 1 tiehi 1]
  foreach {master count} [spare_kinds $level] {
    dict set plan_kinds [spare_kind_name $master] $count
  }
  set plan_clusters [spare_clusters $level]
  set plan_names {}
  foreach cluster $plan_clusters {
    lappend plan_names [lindex $cluster 0]
  }
  puts "spares: plan of [llength $plan_clusters] clusters ([join $plan_names {, }]), kinds [join [dict keys $plan_kinds] {, }], sdfh"

  # Read the list of spares that a metal change used
  set used {}
  if {$used_file ne ""} {
    if {![file exists $used_file]} {
      give_up "SPARES_USED file $used_file is missing"
    }
    set file [open $used_file]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} continue
      lappend used {*}[regexp -all -inline {\S+} $line]
    }
    close $file
    puts "spares: [plural [llength $used] name] used by the metal change, from $used_file"
  }

  # Collect the spare cells by cluster
  set members [dict create]
  set registers {}
  set spare_count 0
  set spare_area 0.0
  set totals [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match spare_* $name]} {
      if {![$master isBlock] && [regexp {^(ASYNC_DFF|DFF|SDF)} [$master getName]]} {
        lappend registers $inst
      }
      continue
    }
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
      item FAIL "unparsed spare name $name ([$master getName])"
      continue
    }
    if {$cluster ni $plan_names} {
      item FAIL "$name belongs to cluster $cluster, which is not in the $level plan"
      continue
    }
    if {[spare_kind_name [$master getName]] ne $kind} {
      item FAIL "$name is a [$master getName], not a $kind cell"
      continue
    }
    dict lappend members $cluster [list $inst $kind $index]
    dict incr totals $kind
    incr spare_count
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      item FAIL "used spare $name is not a spare cell of this database"
    }
  }

  # Check each cluster against the plan
  puts "spares: clusters"
  set gates {}
  set ties {}
  set flops {}
  set sources {}
  foreach cluster $plan_clusters {
    lassign $cluster name plan_x plan_y clocks
    set kinds [dict replace $plan_kinds sdfh [llength $clocks]]
    if {![dict exists $members $name]} {
      item FAIL "cluster $name: missing, no cell named spare_${name}_*"
      continue
    }
    set counts [dict create]
    set xs {}
    set ys {}
    foreach member [dict get $members $name] {
      lassign $member inst kind index
      dict incr counts $kind
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
      lappend sources $inst $name
      switch -- $kind {
        tielo - tiehi {lappend ties [list $inst $name $kind]}
        sdfh {lappend flops [list $inst $name $index [lindex $clocks $index]]}
        default {lappend gates [list $inst $name $kind]}
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set spread_x [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set spread_y [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set listing {}
    dict for {kind count} $kinds {
      lappend listing "$kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
    }
    item INFO [format "cluster %s: %d cells, centre (%.2f, %.2f) um, plan (%.2f, %.2f), centres spread %.2f x %.2f um: %s" \
      $name [llength $xs] [um $x] [um $y] $plan_x $plan_y $spread_x $spread_y [join $listing {, }]]
    set wrong {}
    dict for {kind count} $kinds {
      set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$found == 0} {
        lappend wrong "no $kind cell"
      } elseif {$found != $count} {
        lappend wrong "$found $kind cells, plan $count"
      }
    }
    dict for {kind count} $counts {
      if {![dict exists $kinds $kind]} {
        lappend wrong "[plural $count $kind] not in the plan"
      }
    }
    if {[llength $wrong]} {
      item FAIL "cluster $name: [join $wrong {, }]"
    } else {
      item PASS "cluster $name: every planned kind in full"
    }
  }
  set listing {}
  foreach kind [concat [dict keys $plan_kinds] sdfh] {
    lappend listing "$kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]"
  }
  item INFO [format "%s level: %d spare cells in %d clusters, %.2f um2: %s" $level $spare_count \
    [dict size $members] $spare_area [join $listing {, }]]

  # Measure the reach from the clusters to every register
  puts "spares: reach over [plural [llength $registers] register]"
  set die [$block getDieArea]
  set step [expr {round($grid_step_um * $dbu)}]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set columns [expr {[$die dx] / $step + 1}]
  set rows [expr {[$die dy] / $step + 1}]
  set blocked [lrepeat [expr {$columns * $rows}] 0]
  set walls 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr walls
    set box [$inst getBBox]
    set first_column [expr {([$box xMin] - $x0) / $step + 1}]
    set last_column [expr {min(([$box xMax] - $x0 + $step - 1) / $step - 1, $columns - 1)}]
    set first_row [expr {([$box yMin] - $y0) / $step + 1}]
    set last_row [expr {min(([$box yMax] - $y0 + $step - 1) / $step - 1, $rows - 1)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        lset blocked [expr {$row * $columns + $column}] 1
      }
    }
  }
  set labels {}
  set seeds {}
  foreach {inst name} $sources {
    if {$name ni $labels} {
      lappend labels $name
    }
    lappend seeds [grid_node $inst $x0 $y0 $step $columns] [lsearch -exact $labels $name]
  }
  puts "spares: grid of $columns x $rows nodes at $grid_step_um um, [plural $walls macro] as walls, [plural [llength $labels] cluster] as sources"
  set worst ""
  if {[llength $seeds] == 0} {
    item FAIL "reach: not measured, the database holds no cluster"
  } elseif {[llength $registers] == 0} {
    item FAIL "reach: not measured, the database holds no register"
  } else {
    lassign [grid_search $columns $rows $blocked $seeds] distance owner
    set reaches {}
    set unreached {}
    foreach inst $registers {
      set node [grid_node $inst $x0 $y0 $step $columns]
      set steps [lindex $distance $node]
      if {$steps < 0} {
        lappend unreached [$inst getName]
        continue
      }
      lappend reaches [list [$inst getName] [lindex $labels [lindex $owner $node]] [expr {$steps * $grid_step_um}]]
    }
    if {[llength $unreached]} {
      item FAIL "reach: [plural [llength $unreached] register] unreachable from every cluster, e.g. [lrange $unreached 0 4]"
    }
    set reaches [lsort -real -decreasing -index 2 $reaches]
    foreach label $labels {
      set served [lsearch -all -inline -exact -index 1 $reaches $label]
      if {[llength $served]} {
        lassign [lindex $served 0] register - length
        item INFO [format "reach of cluster %s: %d registers nearest, farthest %.2f um (%s)" $label [llength $served] $length $register]
      } else {
        item INFO "reach of cluster $label: no register nearest"
      }
    }
    if {[llength $reaches]} {
      set worst [lindex $reaches 0 2]
      set over {}
      foreach reach $reaches {
        if {[lindex $reach 2] > $reach_limit} {
          lappend over $reach
        }
      }
      lassign [lindex $reaches 0] register cluster length
      set text [format "worst reach %.2f um, limit %.1f um: register %s from cluster %s" $length $reach_limit $register $cluster]
      if {[llength $over]} {
        item FAIL "$text, [plural [llength $over] register] over the limit"
        foreach reach [lrange $over 0 9] {
          item INFO [format "  over the limit: %s %.2f um from cluster %s" [lindex $reach 0] [lindex $reach 2] [lindex $reach 1]]
        }
      } else {
        item PASS $text
      }
    }
  }

  # Check the tied inputs and open outputs of the gates
  puts "spares: gates and ties"
  set tied 0
  set untied 0
  set driving 0
  set inputs 0
  set open 0
  foreach gate $gates {
    lassign $gate inst cluster kind
    set name [$inst getName]
    set tie_net spare_${cluster}_tielo
    set is_used [expr {$name in $used}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        if {$net ne "NULL" && [$net getName] eq $tie_net} {
          incr tied
        } elseif {!$is_used} {
          incr untied
          item FAIL "$name/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $tie_net"
        }
      } elseif {[$iterm isOutputSignal]} {
        set loads [load_count $net]
        if {$loads == 0} {
          incr open
          if {$is_used} {
            item FAIL "used spare $name drives nothing"
          }
        } elseif {$is_used} {
          incr driving
          item INFO "used spare $name drives [plural $loads load] on [$net getName]"
        } else {
          item FAIL "$name drives [plural $loads load] on [$net getName] and is not listed as used"
        }
      }
    }
  }
  item [expr {$untied == 0 && [llength $gates] ? "PASS" : "FAIL"}] \
    "tied inputs: $tied of $inputs gate inputs on their cluster's TIELO net"
  item [expr {[llength $gates] ? "PASS" : "FAIL"}] "open outputs: $open of [llength $gates] gates, [plural $driving {used gate}] driving logic"

  # Check the supply pins of every spare cell
  set unpowered {}
  foreach {inst name} $sources {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unpowered]} {
    item FAIL "supply pins: [plural [llength $unpowered] pin] of spare cells on no supply net, e.g. [join [lrange $unpowered 0 3] {, }]"
  } elseif {[llength $sources]} {
    item PASS "supply pins: every spare cell on VDD and VSS"
  }

  # Check that each TIELO drives its own cluster's tie net
  foreach tie $ties {
    lassign $tie inst cluster kind
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$kind eq "tielo"} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tielo"} {
        item FAIL "[$inst getName] does not drive spare_${cluster}_tielo"
      } else {
        item INFO "[$inst getName] drives spare_${cluster}_tielo, [plural [load_count $net] load]"
      }
    } elseif {[load_count $net] && [$inst getName] ni $used} {
      item INFO "[$inst getName] drives [plural [load_count $net] load] on [$net getName]"
    }
  }

  # Check the clock, data, scan enable and chain of each spare flop
  puts "spares: flops"
  set chain_stage 0
  if {$stage ne "" && [string compare $stage 3_3] < 0} {
    item FAIL "chains: not checked, the database is at stage [file rootname [file tail $db_file]], before 3_3_scan_stitch puts the spare flops into the chains"
  } else {
    set chain_stage 1
  }
  set axi_gate {^u_clock_reset[./]u_axi_gate[./]}
  foreach flop $flops {
    lassign $flop inst cluster index planned
    set name [$inst getName]

    # Clock
    # The planned clock is a port of the level or the net of a clock gate output.
    if {$planned eq ""} {
      item FAIL "clock $name: no clock in the plan for flop $index"
      continue
    }
    lassign [driver_behind [[$inst findITerm CLK] getNet]] kind source buffers inversions
    set planned_net [$block findNet $planned]
    set expected [expr {$planned_net eq "NULL" ? {missing} : [lrange [driver_behind $planned_net] 0 1]}]
    if {$kind eq "port"} {
      set text "port $source through [plural $buffers buffer], ungated"
    } elseif {$kind eq "gate"} {
      set text "clock gate $source through [plural $buffers buffer]"
      if {[regexp $axi_gate $source]} {
        append text ", the AXI gate of u_clock_reset"
      }
    } else {
      set text "[string trim "$kind $source"] after [plural $buffers buffer], no clock port or gate"
    }
    if {$inversions % 2} {
      append text ", inverted"
    }
    if {$expected eq "missing"} {
      item FAIL "clock $name: $text, but the planned clock net $planned is missing"
    } elseif {$kind ni {port gate} || [list $kind $source] ne $expected || $inversions % 2} {
      item FAIL "clock $name: $text, planned $planned ([join $expected { }])"
    } else {
      item PASS "clock $name: $text, as planned ($planned)"
    }

    # Data and scan enable
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || [$d_net getName] ne "spare_${cluster}_tielo"} {
      if {$name ni $used} {
        item FAIL "$name/D is on [expr {$d_net eq "NULL" ? "no net" : [$d_net getName]}], not on spare_${cluster}_tielo"
      }
    }
    lassign [driver_behind [[$inst findITerm SE] getNet]] kind source
    if {$kind ne "port" || $source ne "scan_en"} {
      item FAIL "$name/SE comes from $kind $source, not from port scan_en"
    }

    # Chain
    if {!$chain_stage} continue
    lassign [driver_behind [[$inst findITerm SI] getNet]] kind source buffers inversions
    set before [string trim "$kind $source"][expr {$buffers ? " through [plural $buffers buffer]" : ""}]
    lassign [scan_loads [[$inst findITerm QN] getNet]] scan other
    if {$name in $used && $other == 0} {
      item FAIL "used spare flop $name drives nothing beyond its chain"
    } elseif {$name ni $used && $other > 0} {
      item FAIL "$name/QN drives [plural $other load] besides the chain and is not listed as used"
    }
    if {$kind ni {port flop bank} || ($kind eq "port" && ![string match scan_in* $source]) \
        || ($kind eq "flop" && ![string match */QN $source]) || ($kind eq "bank" && ![string match */scan_out* $source])} {
      item FAIL "chain $name: SI from $before, out of the chains"
    } elseif {[llength $scan] != 1} {
      item FAIL "chain $name: SI from $before, QN reaches [plural [llength $scan] {scan load}][expr {[llength $scan] ? " ([join $scan {, }])" : ""}], out of the chains"
    } else {
      item PASS "chain $name: SI from $before, QN to [lindex $scan 0]"
    }
  }
  if {[llength $flops] == 0} {
    item FAIL "flops: the database holds no spare flop"
  }

  # Figures
  puts "FIGURE spare_cells $spare_count"
  puts "FIGURE spare_clusters [dict size $members]"
  if {$worst ne ""} {
    puts "FIGURE spare_worst_reach_um [format %.2f $worst]"
  }
  puts "FIGURE spare_area_um2 [format %.2f $spare_area]"
} message]} {
  give_up $message
}

if {$failures > 0} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
exit 0
