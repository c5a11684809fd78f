# Feed points of the top's supply rails

# Read the grid of the database named by TOP_DB
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place the bumps on a 25 um grid centred on the die, alternating VDD and VSS, so that each rail's
# bumps are 50 um apart along x and y. A bump is a 16 um pad on M9.
set pitch 25.0
set pad 16.0
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]

# Collect the M9 straps of each rail
proc straps {block net_name dbu} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend boxes [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
        [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# Put three points on each strap under each pad, at the pad's edges and centre
set out [open $::env(POINTS) w]
puts $out "# written by scripts/bump_points.tcl: $columns x $rows bumps at $pitch um, $pad um pads"
foreach net {VDD VSS} parity {0 1} {
  set points {}
  set boxes [straps $block $net $dbu]
  if {[llength $boxes] == 0} {
    puts stderr "no M9 straps on $net"
    exit 1
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set cx [expr {$x0 + $column * $pitch}]
      set cy [expr {$y0 + $row * $pitch}]
      foreach box $boxes {
        lassign $box left bottom right top
        set vertical [expr {($top - $bottom) > ($right - $left)}]
        foreach offset [list [expr {-$pad / 2 + 0.5}] 0.0 [expr {$pad / 2 - 0.5}]] {
          if {$vertical} {
            set x [expr {($left + $right) / 2.0}]
            set y [expr {$cy + $offset}]
            if {abs($x - $cx) > $pad / 2 || $y < $bottom || $y > $top} {
              continue
            }
          } else {
            set y [expr {($bottom + $top) / 2.0}]
            set x [expr {$cx + $offset}]
            if {abs($y - $cy) > $pad / 2 || $x < $left || $x > $right} {
              continue
            }
          }
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts "$net: [llength $points] feed points"
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
