# Scratch routing of changed nets with every other wire held

# Read the layout from its DEF
# The router stops in its pin access step (a crash in setAccessPoint) on a routed database read
# from .odb once nets are made special, so this session starts from the DEF.
source eco/spare_wires.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BANK_VIEWS)/sau_bank.lef
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the nets to route
set file [open $::env(SCRATCH_NETS)]
set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scratch: no net $name in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set routed($name) 1
}

# Leave the cut nets free with their wires
# The router keeps the wire of a net that it finds routed and changes it only where a violation
# calls for it, which clears the way to the pins that the cut left.
set file [open $::env(SCRATCH_CUT)]
foreach name [lsearch -all -inline -not -exact [split [read $file] \n] ""] {
  set routed($name) 1
}
close $file

# Split off the new pins of each branched net onto a net of its own
# The branch net eco_branch<n> takes the new pins and a pin of its own on the tap, a piece of the
# net's wire, so that the router joins the new pins to the wire there.
set branches {}
set file [open $::env(SCRATCH_BRANCHES)]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} {
    lappend branches $line
  }
}
close $file
set index 0
foreach branch $branches {
  lassign $branch name tap pins
  set branch_net [odb::dbNet_create $block eco_branch$index]
  foreach pin $pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $branch_net
  }
  set bterm [odb::dbBTerm_create $branch_net eco_branch$index]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer [lindex $tap 0]] {*}[lrange $tap 1 end]
  $bpin setPlacementStatus FIRM
  set taps($name) [list $tap]
  set routed(eco_branch$index) 1
  incr index
}

# Hold every other net as special wiring
# The router never rips up a special net, so the held wires stay where they are and only count as
# obstacles. A rectangle is given the direction of an even side, since the router halves its
# width, and one with two odd sides grows by one unit. A branched net's shapes on its tap are left
# out, since the branch joins them.
proc shape_rects {shape} {
  if {[lindex $shape 0] eq "rect"} {
    return [list [lrange $shape 1 end]]
  }
  lassign $shape kind name x y
  set rects {}
  foreach box [[$::tech findVia $name] getBoxes] {
    lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $rects
}

proc hold_net {net} {
  set tap {}
  if {[info exists ::taps([$net getName])]} {
    set tap $::taps([$net getName])
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $tap] && [rects_touch [shape_rects $shape] $tap]} {
      continue
    }
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$::tech findVia $name]
      if {$via eq "NULL"} {
        set via [$::block findVia $name]
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      continue
    }
    lassign $shape kind layer x1 y1 x2 y2
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dy % 2 == 0 && ($dx % 2 || $dy <= $dx)} {
      set direction 1
    } elseif {$dx % 2 == 0} {
      set direction 2
    } else {
      incr y2
      set direction 1
    }
    odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE $direction
  }
  odb::dbWire_destroy [$net getWire]
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists routed([$net getName])]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_net $net
  }
  $net setSpecial
  incr held
}
puts "scratch: [llength $names] nets to route, [llength $branches] branches, $held nets held"

# Route the changed nets and the branches on M2 to M4
# The routing guides of the start reach up to M7, and the router refuses a guide above its top
# layer (DRT-0155), so every old guide is dropped first.
foreach net [$block getNets] {
  $net clearGuides
}
set top_layer $::env(SCRATCH_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -verbose
detailed_route -output_drc $::env(SCRATCH_DB).violations.rpt -verbose 1

write_db $::env(SCRATCH_DB)
