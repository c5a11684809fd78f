# Metal-only ECO routing of new nets and new pins

set build $::env(ECO_DIR)
set from $::env(SPARE_FROM)
set to $::env(SPARE_TO)
source eco/spare_wires.tcl
read_db $build/$from.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report $build/$to.rpt

# Open the last routed layout beside it: the spare base, or the routing stage before this one
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(SPARE_BASE)
set start_block [[$start_db getChip] getBlock]

# Find the nets to route whole: two pins or more and no wire
set names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend names [$net getName]
  }
}
set names [lsort $names]

# Sort the wired nets whose pins differ from the last routed layout's
# A net that only lost pins was cut. If it has wires on the held masks, it is routed again only
# where the router must clear the way to a pin that it left and keeps the rest of its wire;
# otherwise it is routed again whole, which leaves the router the most room. A net that only gained pins keeps its wire,
# and each new pin is joined by a branch that ends on the net's M2 to M4 wire nearest to those pins
# (the tap), so that its wiring on the held masks stays. A net that did both is routed again whole.
set branches {}
set cut_nets {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set before [$start_block findNet [$net getName]]
  set start_pins {}
  if {$before ne "NULL"} {
    set start_pins [lsort [lmap iterm [$before getITerms] {$iterm getName}]]
  }
  if {$pins eq $start_pins} {
    continue
  }
  set lost 0
  foreach pin $start_pins {
    if {$pin ni $pins} {
      set lost 1
    }
  }
  set rects {}
  foreach path [wire_paths [$net getWire]] {
    lappend rects {*}[dict get $path rects]
  }
  set open {}
  foreach iterm [$net getITerms] {
    if {![rects_touch [pin_rects [list $iterm] {}] $rects]} {
      lappend open $iterm
    }
  }
  if {[llength $open] == 0} {
    set held_shapes 0
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 1] in {M5 M6 M7 M8 M9 VIA45 VIA56 VIA67 VIA78 VIA89}} {
        set held_shapes 1
      }
    }
    if {$held_shapes} {
      lappend cut_nets [$net getName]
    } else {
      odb::dbWire_destroy [$net getWire]
      lappend names [$net getName]
    }
    continue
  }
  if {$lost} {
    odb::dbWire_destroy [$net getWire]
    lappend names [$net getName]
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $open {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set tap ""
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind ne "rect" || $layer ni {M2 M3 M4}} {
      continue
    }
    set d [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)}]
    if {$tap eq "" || $d < $tap_distance} {
      set tap [list $layer $x1 $y1 $x2 $y2]
      set tap_distance $d
    }
  }
  if {$tap eq ""} {
    odb::dbWire_destroy [$net getWire]
    lappend names [$net getName]
    continue
  }
  lappend branches [list [$net getName] $tap [lsort [lmap iterm $open {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]]
}
set names [lsort $names]
set branches [lsort -index 0 $branches]
set cut_nets [lsort $cut_nets]
puts "eco: [llength $names] nets to route, [llength $branches] nets to join new pins, [llength $cut_nets] cut nets"
set file [open $report w]
puts $file "nets_to_route      [llength $names]"
puts $file "nets_branched      [llength $branches]"
puts $file "nets_cut           [llength $cut_nets]"
close $file
if {[llength $names] + [llength $branches] == 0} {
  write_db $build/$to.odb
  exit
}

# Copy the routed wire of a scratch net into a net, in place of its wire or after it
proc copy_wire {from to append} {
  set patches [wire_patches [$from getWire]]
  set encoder [odb::dbWireEncoder]
  if {$append} {
    $encoder append [$to getWire]
  } else {
    if {[$to getWire] ne "NULL"} {
      odb::dbWire_destroy [$to getWire]
    }
    $encoder begin [odb::dbWire_create $to]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$from getWire]
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 {
        $encoder newPath [$::tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      4 {
        $encoder addPoint {*}[$decoder getPoint]
      }
      5 {
        $encoder addPoint {*}[$decoder getPoint_ext]
      }
      7 {
        $encoder addTechVia [$::tech findVia [[$decoder getTechVia] getName]]
      }
      8 {
        $encoder addRect {*}[lindex $patches 0]
        set patches [lrange $patches 1 end]
      }
      9 - 10 {}
      12 {
        $encoder end
        return
      }
      default {
        $encoder clear
        error "net [$from getName]: wire opcode $op is not copied"
      }
    }
  }
}

# Route them in a scratch session from the DEF, M2 to M4 first and up to M7 if that fails
# When the router stops on a pin without access point (DRT-1231), the pin's net is routed again
# whole too, as in the ECO 1 routing stage (at most four tries).
set def $build/$to.scratch.def
write_def $def
set ::env(SCRATCH_DEF) $def
set ::env(SCRATCH_NETS) $build/$to.scratch.nets
set ::env(SCRATCH_BRANCHES) $build/$to.scratch.branches
set ::env(SCRATCH_CUT) $build/$to.scratch.cut
set file [open $::env(SCRATCH_CUT) w]
puts $file [join $cut_nets \n]
close $file
set ::env(SCRATCH_DB) $build/$to.scratch.odb
foreach top_layer {M4 M7} {
  set ::env(SCRATCH_TOP_LAYER) $top_layer
  for {set try 1} {1} {incr try} {
    set file [open $::env(SCRATCH_NETS) w]
    puts $file [join $names \n]
    close $file
    set file [open $::env(SCRATCH_BRANCHES) w]
    foreach branch $branches {
      puts $file $branch
    }
    close $file
    puts "eco: scratch routing on M2 to $top_layer, try $try"
    set log $build/$to.scratch_$top_layer.log
    if {![catch {exec openroad -exit -no_init -threads [thread_count] -log $log eco/spare_scratch.tcl >& /dev/null}]} {
      break
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {$try == 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "scratch routing stopped, see $log"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getName] in $names} {
      error "scratch routing found no access to $pin_name of a net that it routes"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set names [lsort [concat $names [list [$net getName]]]]
    set branches [lsearch -all -inline -not -index 0 -exact $branches [$net getName]]
    puts "eco: net [$net getName] is routed whole too, as the router found $pin_name without access"
  }
  set file [open $build/$to.scratch.odb.violations.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "eco: $violations router violations on M2 to $top_layer"
  if {$violations == 0} {
    break
  }
}

# Copy the new wires into the layout
# A branch net of the scratch session is named eco_branch<n> after its place in the branch list.
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $build/$to.scratch.odb
set scratch [[$scratch_db getChip] getBlock]
set open_nets 0
foreach name [concat $names $cut_nets] {
  set routed [$scratch findNet $name]
  if {[$routed getWire] eq "NULL"} {
    incr open_nets
    continue
  }
  copy_wire $routed [$block findNet $name] 0
}
set index 0
foreach branch $branches {
  set routed [$scratch findNet eco_branch$index]
  if {$routed eq "NULL" || [$routed getWire] eq "NULL"} {
    incr open_nets
  } else {
    copy_wire $routed [$block findNet [lindex $branch 0]] 1
  }
  incr index
}

# Count what is left
set antennas [check_antennas -report_file $build/$to.antennas.rpt]
set file [open $report a]
puts $file "nets_routed        [llength $names]"
puts $file "top_layer          $top_layer"
puts $file "router_violations  $violations"
puts $file "unrouted_nets      $open_nets"
puts $file "antenna_violations $antennas"
close $file
puts "eco: $violations router violations, $open_nets unrouted nets, $antennas antenna violations"
write_db $build/$to.odb
