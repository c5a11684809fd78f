# Spare cells

# Logic kinds of one cluster, as master and count
# A top cluster takes the larger of ECO 1's two cones mapped onto these kinds (29 gates) alone.
# A bank cluster is about a tenth of that, for a fix of a few gates in the adder's rounding.
proc spare_kinds {level} {
  if {$level eq "top"} {
    return {
      INVx1_ASAP7_75t_L 5  BUFx2_ASAP7_75t_L 2  NAND2x1_ASAP7_75t_L 6  NOR2x1_ASAP7_75t_L 6
      AOI21x1_ASAP7_75t_L 4  OAI21x1_ASAP7_75t_L 3  AOI22x1_ASAP7_75t_L 2  OAI22x1_ASAP7_75t_L 1
      XOR2xp5_ASAP7_75t_L 1  XNOR2xp5_ASAP7_75t_L 1  HB1xp67_ASAP7_75t_L 2
    }
  }
  return {
    INVx1_ASAP7_75t_L 2  BUFx2_ASAP7_75t_L 1  NAND2x1_ASAP7_75t_L 2  NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1  OAI21x1_ASAP7_75t_L 1  XOR2xp5_ASAP7_75t_L 1  XNOR2xp5_ASAP7_75t_L 1
    HB1xp67_ASAP7_75t_L 1
  }
}

# Short kind name of a master, used in instance names: NAND2x1_ASAP7_75t_L gives nand2
proc spare_kind_name {master} {
  regexp {^([A-Z0-9]+?)x} $master -> kind
  return [string tolower $kind]
}

# The clusters of a level: name, centre x and y in um, and the clock nets of its spare flops
proc spare_clusters {level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  set clusters {}
  if {$level eq "top"} {
    # The column runs from the core's west edge to the banks' west edge
    set east {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend east [expr {double([[$inst getBBox] xMin]) / $dbu}]
      }
    }
    if {[llength $east] != 4} {
      error "spares: expected four banks at the top, found [llength $east]"
    }
    set x [expr {($x0 + [tcl::mathfunc::min {*}$east]) / 2}]
    for {set i 0} {$i < 5} {incr i} {
      set y [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / 5}]
      lappend clusters [list col$i $x $y {clk axi_clk}]
    }
  } else {
    # The front strip runs from the core's west edge to SRAM 0, the loop region between the SRAMs
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
    set srams [lsort -real -index 0 $srams]
    if {[llength $srams] != 2} {
      error "spares: expected two SRAMs in the bank, found [llength $srams]"
    }
    set front_x [expr {($x0 + [lindex $srams 0 0]) / 2}]
    set loop_west [lindex $srams 0 1]
    set loop_east [lindex $srams 1 0]
    set loop_xs [list [expr {$loop_west + 0.25 * ($loop_east - $loop_west)}] \
      [expr {$loop_west + 0.75 * ($loop_east - $loop_west)}]]
    set ys [list [expr {$y0 + 0.25 * ($y1 - $y0)}] [expr {$y0 + 0.75 * ($y1 - $y0)}]]
    set i 0
    foreach y $ys {
      lappend clusters [list front$i $front_x $y {clk}]
      incr i
    }
    set i 0
    foreach y $ys {
      foreach x $loop_xs {
        lappend clusters [list loop$i $x $y {clk}]
        incr i
      }
    }
  }
  return $clusters
}

# Insert the clusters of a level into the globally placed database
proc insert_spares {level} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "spares: scan_en reaches no net"
  }
  set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
  set total 0
  set area 0.0
  set untouched {}
  foreach cluster [spare_clusters $level] {
    lassign $cluster name cx cy clocks

    # The cluster's tie cells: TIELO ties every spare input, TIEHI is itself a spare
    set tielo [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tielo_0]
    set tiehi [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] spare_${name}_tiehi_0]
    set low [odb::dbNet_create $block spare_${name}_tielo]
    [$tielo findITerm L] connect $low
    set cells [list $tielo $tiehi]

    # Logic kinds and the delay cell, every input tied low, output open
    foreach {master count} [spare_kinds $level] {
      set lib_master [$db findMaster $master]
      if {$lib_master eq "NULL"} {
        error "spares: no master $master"
      }
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $lib_master spare_${name}_[spare_kind_name $master]_$n]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend cells $inst
      }
    }

    # Scan flops on their clocks, D tied low, scan enable on scan_en, and an output net for the chain
    set n 0
    foreach clock $clocks {
      set clock_net [$block findNet $clock]
      if {$clock_net eq "NULL"} {
        error "spares: no clock net $clock"
      }
      set flop [odb::dbInst_create $block $flop_master spare_${name}_sdfh_$n]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm D] connect $low
      [$flop findITerm SE] connect $scan_enable
      set output [odb::dbNet_create $block spare_${name}_sdfh_${n}_qn]
      [$flop findITerm QN] connect $output
      lappend cells $flop
      incr n
    }

    lappend untouched $low
    foreach inst $cells {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend untouched $inst
      }
    }

    # Lay the cluster out in rows of about 4 um around its centre; detailed placement legalizes it
    set rows {}
    set row {}
    set width 0.0
    foreach inst $cells {
      set w [expr {double([[$inst getMaster] getWidth]) / $dbu}]
      if {$width + $w > 4.0 && [llength $row]} {
        lappend rows $row
        set row {}
        set width 0.0
      }
      lappend row $inst
      set width [expr {$width + $w}]
    }
    lappend rows $row
    set y [expr {$cy - [llength $rows] * $row_height / 2}]
    foreach row $rows {
      set x [expr {$cx - 2.0}]
      foreach inst $row {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set w [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set x [expr {$x + $w}]
        set area [expr {$area + $w * $row_height}]
      }
      set y [expr {$y + $row_height}]
    }
    incr total [llength $cells]
    puts [format "spares: cluster %s at %.1f %.1f um, %d cells" $name $cx $cy [llength $cells]]
  }

  # Connect the supplies, then make gates, ties and tie nets dont_touch
  # A dont_touch cell is skipped by global_connect, so its supplies must be joined first. The
  # flops stay free for the tree builder.
  global_connect
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  puts [format "spares: %d cells of %.2f um2 in the %s" $total $area $level]
}
