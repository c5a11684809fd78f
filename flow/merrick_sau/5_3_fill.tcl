# Top fill

set build $::env(TOP_DIR)
read_db $build/5_2_drt.odb
source flow/fillers.tcl

# Fill every gap in the rows
# Each threshold flavour has its own implant layer, so a gap takes fillers of its neighbours' flavour.
filler_placement [filler_masters]
global_connect
check_placement

# Count the fill
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set file [open $build/5_3_fill.rpt w]
puts $file "fill_cells  $fill"
close $file
puts "top: $fill fill cells"

write_db $build/5_3_fill.odb
