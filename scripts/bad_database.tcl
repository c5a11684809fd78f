# Faulty database copies

# Read the settings
# BAD_KIND names the fault: core (a top core BAD_ROWS rows shorter), pin (a lane pin on the east edge),
# macro (SRAM 0 of the bank unmirrored), moved (bank 1 of the top one site east) or slvt (two
# cells in five of the bank made SLVT).
set kind $::env(BAD_KIND)
set source $::env(BAD_IN)
set target $::env(BAD_OUT)
puts "bad database: $kind fault, $source to $target"
if {![file exists $source]} {
  puts "ERROR $source is missing"
  exit 1
}
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$kind eq "core"} {
  # Take rows off the top of the core, ten unless BAD_ROWS says otherwise
  set rows 10
  if {[info exists ::env(BAD_ROWS)] && $::env(BAD_ROWS) ne ""} {
    set rows $::env(BAD_ROWS)
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $rows * $row_height}]]
  puts "core height [expr {double([$core dy]) / $dbu}] um cut to [expr {double([[$block getCoreArea] dy]) / $dbu}] um"
} elseif {$kind eq "pin"} {
  # Move one lane pin from the west edge to the east edge at the same height
  set pin [lindex [[$block findBTerm upd0_valid] getBPins] 0]
  set box [$pin getBBox]
  set die [$block getDieArea]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set x [expr {double([$die xMax]) / $dbu - 0.12}]
  place_pin -pin_name upd0_valid -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set box [[lindex [[$block findBTerm upd0_valid] getBPins] 0] getBBox]
  puts "upd0_valid moved to x [expr {double([$box xMin]) / $dbu}] um"
} elseif {$kind eq "macro"} {
  # Turn SRAM 0 to R0, so its pins face the front end
  set sram [$block findInst u_store/u_sram0/u_macro]
  if {$sram eq "NULL"} {
    puts "ERROR no instance u_store/u_sram0/u_macro"
    exit 1
  }
  set location [$sram getLocation]
  set status [$sram getPlacementStatus]
  $sram setPlacementStatus PLACED
  $sram setOrient R0
  $sram setLocation [lindex $location 0] [lindex $location 1]
  $sram setPlacementStatus $status
  puts "[$sram getName] now [$sram getOrient]"
} elseif {$kind eq "moved"} {
  # Move bank 1 one site east
  set bank [$block findInst u_bank1]
  if {$bank eq "NULL"} {
    puts "ERROR no instance u_bank1"
    exit 1
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$bank getLocation] x y
  set status [$bank getPlacementStatus]
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + $site_width}] $y
  $bank setPlacementStatus $status
  puts "[$bank getName] moved from x [expr {double($x) / $dbu}] to [expr {double($x + $site_width) / $dbu}] um"
} elseif {$kind eq "slvt"} {
  # Swap two of every five logic cells for the SLVT cell of the same function
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set db [ord::get_db]
  set index 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavor]} continue
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
    incr index
    if {$index % 5 >= 2} continue
    set master [$db findMaster ${stem}SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  puts "$swapped cells swapped to SLVT"
} else {
  puts "ERROR unknown fault $kind"
  exit 1
}

file mkdir [file dirname $target]
write_db $target
puts "written $target"
exit 0
