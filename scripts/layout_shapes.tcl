# Shapes for the layout picture
# Usage: openroad -exit -no_init scripts/layout_shapes.tcl with TOP_DB, BANK_DB and SHAPES set
# TOP_DB none draws the bank alone. MARK_NETS names a file of top nets to draw from driver to loads.

read_db $::env(BANK_DB)
set bank_block [ord::get_db_block]
set dbu [$bank_block getDbUnitsPerMicron]

# Grow the box of a spare's cluster by the spare's box
proc grow_cluster {table name box} {
  upvar #0 $table clusters
  regexp {^spare_([a-z0-9]+)_} $name -> cluster
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists clusters($cluster)]} {
    lassign $clusters($cluster) x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set clusters($cluster) $corners
}

# Frame a cluster 1 um outside its cells
proc cluster_frame {corners} {
  lassign $corners x0 y0 x1 y1
  set margin [expr {1 * $::dbu}]
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Collect the bank's SRAMs and cells relative to its origin
set bank_shapes {}
foreach inst [$bank_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "sram" : "bank_cell"}]
  if {[string match spare_* [$inst getName]]} {
    set kind spare
    grow_cluster bank_clusters [$inst getName] $box
  }
  lappend bank_shapes [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name corners} [array get bank_clusters] {
  lappend bank_shapes [list cluster {*}[cluster_frame $corners]]
}

# Draw the bank alone
if {$::env(TOP_DB) eq "none"} {
  set out [open $::env(SHAPES) w]
  set die [$bank_block getDieArea]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
  foreach shape $bank_shapes {
    puts $out [join $shape]
  }
  close $out
  puts "wrote $::env(SHAPES)"
  exit
}

# Read the top in a fresh database
ord::get_db
set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOP_DB)
set block [[$db getChip] getBlock]
set out [open $::env(SHAPES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"

# Draw each bank with its contents, and the top's own cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "bank [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    foreach shape $bank_shapes {
      lassign $shape kind x0 y0 x1 y1
      puts $out "$kind [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]"
    }
  } elseif {[string match spare_* [$inst getName]]} {
    puts $out "spare [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    grow_cluster top_clusters [$inst getName] $box
  } else {
    puts $out "top_cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

foreach {name corners} [array get top_clusters] {
  puts $out "cluster [join [cluster_frame $corners]]"
}

# Draw each marked net from its driver to every load
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[info exists ::env(MARK_NETS)] && $::env(MARK_NETS) ne ""} {
  set file [open $::env(MARK_NETS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marked net $name is not in the top"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_centre $driver] x0 y0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] x1 y1
        puts $out "marked_net $x0 $y0 $x1 $y1"
      }
    }
  }
}

# Mark the signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "wrote $::env(SHAPES)"
