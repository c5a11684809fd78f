# Shapes of routed wires

# List the patch rectangles of a wire in their order, each as offsets from its point
# The decoder's getRect takes output arguments, which Tcl cannot pass, so the patches are read
# from the wire's own opcodes: a RECT (14) and three operands.
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $patches
}

# List the shapes of a wire: {rect LAYER X1 Y1 X2 Y2} and {via NAME X Y}, in database units
# A segment is as wide as its layer or its rule and extends by half that width past each point,
# or by the extension that the point gives.
proc wire_shapes {wire} {
  set patches [wire_patches $wire]
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set last {}
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $last]} {
          lassign $last x0 y0 ext0
          set low [expr {-$width / 2}]
          set high [expr {$low + $width}]
          if {$x0 == $x && $y0 != $y} {
            lassign [expr {$y0 < $y ? [list $y0 $ext0 $y $ext] : [list $y $ext $y0 $ext0]}] y1 ext1 y2 ext2
            lappend shapes [list rect [$layer getName] [expr {$x + $low}] [expr {$y1 - $ext1}] \
              [expr {$x + $high}] [expr {$y2 + $ext2}]]
          } else {
            lassign [expr {$x0 <= $x ? [list $x0 $ext0 $x $ext] : [list $x $ext $x0 $ext0]}] x1 ext1 x2 ext2
            lappend shapes [list rect [$layer getName] [expr {$x1 - $ext1}] [expr {$y + $low}] \
              [expr {$x2 + $ext2}] [expr {$y + $high}]]
          }
        }
        set last [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        lappend shapes [list via [$via getName] $x $y]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      }
      8 {
        lassign [lindex $patches 0] dx1 dy1 dx2 dy2
        set patches [lrange $patches 1 end]
        lassign $last x y
        lappend shapes [list rect [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
      9 - 10 {}
      12 {
        return $shapes
      }
      default {
        error "net [[$wire getNet] getName]: wire opcode $op is not read"
      }
    }
  }
}

# Split a wire into its paths, each {wire_type rule items}, and give each path's rectangles by layer
# An item is {point X Y}, {point X Y EXT}, {via NAME} or {rect DX1 DY1 DX2 DY2}. The router writes
# every segment, via and patch as a path of its own, so a path is the unit that a cut removes.
proc wire_paths {wire} {
  set patches [wire_patches $wire]
  set tech [[[$wire getBlock] getDb] getTech]
  set paths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 {
        if {[info exists path]} {
          lappend paths $path
        }
        set path [dict create layer [[$decoder getLayer] getName] type [$decoder getWireType] rule NULL items {}]
      }
      11 {
        dict set path rule [$decoder getRule]
      }
      4 {
        dict lappend path items [list point {*}[$decoder getPoint]]
      }
      5 {
        dict lappend path items [list point {*}[$decoder getPoint_ext]]
      }
      7 {
        dict lappend path items [list via [[$decoder getTechVia] getName]]
      }
      8 {
        dict lappend path items [list rect {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      }
      9 - 10 {}
      12 {
        break
      }
      default {
        error "net [[$wire getNet] getName]: wire opcode $op is not cut"
      }
    }
  }
  if {[info exists path]} {
    lappend paths $path
  }

  # Give each path its rectangles: {layer x1 y1 x2 y2}
  set result {}
  foreach path $paths {
    set layer [$tech findLayer [dict get $path layer]]
    set width [expr {[dict get $path rule] eq "NULL" ? [$layer getWidth] : [[dict get $path rule] getWidth]}]
    set rects {}
    set last {}
    foreach item [dict get $path items] {
      switch -- [lindex $item 0] {
        point {
          lassign $item kind x y ext
          if {$ext eq ""} {
            set ext [expr {$width / 2}]
          }
          if {[llength $last]} {
            lassign $last x0 y0 ext0
            set x1 [expr {min($x0, $x)}]
            set x2 [expr {max($x0, $x)}]
            set y1 [expr {min($y0, $y)}]
            set y2 [expr {max($y0, $y)}]
            if {$x0 == $x && $y0 != $y} {
              lappend rects [list [$layer getName] [expr {$x - $width / 2}] [expr {$y1 - $ext}] [expr {$x + $width / 2}] [expr {$y2 + $ext}]]
            } else {
              lappend rects [list [$layer getName] [expr {$x1 - $ext}] [expr {$y - $width / 2}] [expr {$x2 + $ext}] [expr {$y + $width / 2}]]
            }
          }
          set last [list $x $y $ext]
        }
        via {
          lassign $last x y
          set via [$tech findVia [lindex $item 1]]
          foreach box [$via getBoxes] {
            lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
          set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
        }
        rect {
          lassign $last x y
          lassign $item kind dx1 dy1 dx2 dy2
          lappend rects [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
      }
    }
    dict set path rects $rects
    dict set path patch [expr {[lindex [dict get $path items] end 0] eq "rect"}]
    lappend result $path
  }
  return $result
}

proc rects_touch {a b} {
  foreach r $a {
    lassign $r layer x1 y1 x2 y2
    foreach s $b {
      lassign $s other u1 v1 u2 v2
      if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# Give the pin shapes of terminals as {layer x1 y1 x2 y2}, a cell pin by its box on its pin layers
proc pin_rects {iterms bterms} {
  set rects {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend rects [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# Cut the branches of a net's wire that lead only to pins it lost
# Paths that touch a lost pin are removed, then every path left with one neighbour or none that
# touches no kept pin, and last the patches on removed paths. The cut is kept only if every kept
# pin still reaches one connected wire; otherwise the wire is taken up. Returns 1 for a cut, 0 for
# a wire taken up.
proc cut_wire {net lost kept_iterms} {
  set wire [$net getWire]
  if {[catch {wire_paths $wire} paths]} {
    odb::dbWire_destroy $wire
    return 0
  }
  set count [llength $paths]
  set kept_pins [pin_rects $kept_iterms [$net getBTerms]]
  set lost_pins [pin_rects $lost {}]
  for {set i 0} {$i < $count} {incr i} {
    set rects($i) [dict get [lindex $paths $i] rects]
    set patch($i) [dict get [lindex $paths $i] patch]
    set anchored($i) [rects_touch $rects($i) $kept_pins]
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[rects_touch $rects($i) $rects($j)]} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
      }
    }
  }

  # Join the paths that meet on a kept pin, since the router also connects through pin metal
  foreach pin [lsort -unique $kept_pins] {
    set meeting {}
    for {set i 0} {$i < $count} {incr i} {
      if {[rects_touch $rects($i) [list $pin]]} {
        lappend meeting $i
      }
    }
    foreach i $meeting {
      foreach j $meeting {
        if {$i != $j && $j ni $neighbours($i)} {
          lappend neighbours($i) $j
        }
      }
    }
  }

  # Remove the paths on lost pins, then the dangling paths behind them
  set removed {}
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {!$anchored($i) && [rects_touch $rects($i) $lost_pins]} {
      lappend queue $i
    }
  }
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$i in $removed} {
      continue
    }
    lappend removed $i
    foreach j $neighbours($i) {
      if {$j in $removed || $anchored($j) || $patch($j)} {
        continue
      }
      set left 0
      foreach k $neighbours($j) {
        if {$k ni $removed && !$patch($k)} {
          incr left
        }
      }
      if {$left <= 1} {
        lappend queue $j
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {$patch($i) && !$anchored($i) && $i ni $removed} {
      set left 0
      set cut_off 0
      foreach k $neighbours($i) {
        if {$k in $removed} {
          set cut_off 1
        } elseif {!$patch($k)} {
          incr left
        }
      }
      if {$cut_off && $left == 0} {
        lappend removed $i
      }
    }
  }

  # Check that the pins left still meet on one wire
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {$i ni $removed} {
      lappend kept $i
    }
  }
  if {[llength $removed] == 0 || [llength $kept] == 0} {
    odb::dbWire_destroy $wire
    return 0
  }
  set reached [list [lindex $kept 0]]
  set queue $reached
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach j $neighbours($i) {
      if {$j ni $removed && $j ni $reached} {
        lappend reached $j
        lappend queue $j
      }
    }
  }
  set pins_met 1
  foreach iterm $kept_iterms {
    set pin [pin_rects [list $iterm] {}]
    set met 0
    foreach i $reached {
      if {[rects_touch $rects($i) $pin]} {
        set met 1
        break
      }
    }
    set pins_met [expr {$pins_met && $met}]
  }
  if {[llength $reached] != [llength $kept] || !$pins_met} {
    odb::dbWire_destroy $wire
    return 0
  }

  # Write the wire again with the paths that are kept
  set tech [[[$net getBlock] getDb] getTech]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach i $kept {
    set path [lindex $paths $i]
    set layer [$tech findLayer [dict get $path layer]]
    if {[dict get $path rule] eq "NULL"} {
      $encoder newPath $layer [dict get $path type]
    } else {
      $encoder newPath $layer [dict get $path type] [dict get $path rule]
    }
    foreach item [dict get $path items] {
      switch -- [lindex $item 0] {
        point {
          $encoder addPoint {*}[lrange $item 1 end]
        }
        via {
          $encoder addTechVia [$tech findVia [lindex $item 1]]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 end]
        }
      }
    }
  }
  $encoder end
  return 1
}
