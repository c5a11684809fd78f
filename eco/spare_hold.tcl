# Metal-only hold repair with spare delay cells

# Load the routed change at the fast corner
set build $::env(ECO_DIR)
set mode $::env(SPARE_MODE)
set from $::env(SPARE_FROM)
set to $::env(SPARE_TO)
set ::env(TOP_CORNER) fast
read_db $build/$from.odb
source flow/merrick_sau/corners.tcl
source eco/spare_sdc.tcl
source eco/spare_cells.tcl
source eco/spare_wires.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 10.0
set report $build/$to.rpt

# Read the parasitics of the routed change ahead of the constraints
# The shift constraints refer the ports to the mean clock arrival, which must be taken on the
# extracted wires, as sign-off takes it.
read_spef -corner fast $build/$::env(SPARE_SPEF).spef
read_mode_sdc $mode
set file [open $report w]
puts $file "$mode before hold repair: [slack_line fast]"
close $file

# Name the nets that the change rewired, against the start
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)/6_final.odb
set start_block [[$start_db getChip] getBlock]
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before [$start_block findNet [$net getName]]
  if {$before eq "NULL" || [net_pins $net] ne [net_pins $before]} {
    dict set changed_nets [$net getName] 1
  }
}

# Read the start's slack at each endpoint near the margin
set file [open $build/timing/start_${mode}_fast.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^endpoint (\S+) (\S+)$} $line -> pin slack]} {
    set start_slack($pin) $slack
  }
}
close $file

# Find the endpoints below the margin that the change made worse
# The spare base leaves some endpoints a little under the margin of 10 ps, and small shifts of the
# extracted wires move any endpoint by a fraction of a ps. An endpoint is repaired only if its path
# runs through a rewired net and its slack fell by more than 0.5 ps from the start's, or the start
# did not list it.
proc failing_endpoints {} {
  global margin changed_nets start_slack
  set failing {}
  set untouched 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin_name [get_full_name [$path_end pin]]
    set slack [get_property $path_end slack]
    if {[info exists start_slack($pin_name)] && $slack >= $start_slack($pin_name) - 0.5} {
      incr untouched
      continue
    }
    set touched 0
    foreach pin [[$path_end path] pins] {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $changed_nets [[$iterm getNet] getName]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      lappend failing [list $pin_name $slack]
    } else {
      incr untouched
    }
  }
  set ::untouched $untouched
  return [lsort -index 0 $failing]
}

# Put a spare delay cell in front of each failing endpoint, a spare buffer once they are used up
# The new nets have no parasitics until they are routed, which makes the slack after the repair
# read low for hold, not high.
collect_spares
proc spare_left {master} {
  return [expr {[dict exists $::free $master] && [llength [dict get $::free $master]]}]
}
set inserted {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set failing [failing_endpoints]
  puts "eco: pass $pass, [llength $failing] hold endpoints below $margin ps that the change made worse"
  if {[llength $failing] == 0} {
    break
  }
  foreach end $failing {
    lassign $end pin slack
    set iterm [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "hold endpoint $pin is not a cell pin"
    }
    set master HB1xp67_ASAP7_75t_L
    if {![spare_left $master]} {
      set master BUFx2_ASAP7_75t_L
    }
    if {![spare_left $master]} {
      break
    }
    lassign [take_spare $master [cell_centre [$iterm getInst]]] spare spare_distance
    set cell [$block findInst $spare]
    set net [new_net eco1_hold]
    move_pin [$cell findITerm A] [$iterm getNet]
    move_pin $iterm $net
    move_pin [$cell findITerm Y] $net
    lappend inserted [list $pin $slack $spare [expr {double($spare_distance) / $dbu}]]
  }
}
set remaining [failing_endpoints]
lassign [unroute_touched] cut rewired

set file [open $report a]
puts $file "$mode after hold repair: [slack_line fast]"
puts $file "spares inserted [llength $inserted]"
foreach entry $inserted {
  lassign $entry pin slack spare spare_distance
  puts $file [format "  %-48s %7.1f ps  %-26s %-6s %.1f um" $pin $slack $spare [spare_cluster $spare] $spare_distance]
}
puts $file "endpoints below $margin ps, not made worse by the change $untouched"
puts $file "endpoints below $margin ps, made worse by the change [llength $remaining]"
foreach end $remaining {
  puts $file [format "  %-48s %7.1f ps" {*}$end]
}
puts $file "nets cut $cut, nets to route $rewired"
close $file
puts "eco: [llength $inserted] spares inserted for hold in $mode, [llength $remaining] endpoints left"
write_db $build/$to.odb

# Stop on a hold violation that no spare is left to repair
foreach end $remaining {
  if {[lindex $end 1] < 0} {
    error "hold endpoint [lindex $end 0] is at [lindex $end 1] ps with no spare delay cell or buffer left"
  }
}
