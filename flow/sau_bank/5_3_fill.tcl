# Bank fill

set build $::env(BANK_DIR)
read_db $build/5_2_drt.odb
source flow/fillers.tcl

# Fill every gap in the rows
# The placer fills a gap with cells of the threshold of its neighbours, so every flavour is given.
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

# Save
write_db $build/5_3_fill.odb
