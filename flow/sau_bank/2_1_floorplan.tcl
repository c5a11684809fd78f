# Bank floorplan

set platform $::env(PLATFORM_DIR)
set build $::env(BANK_DIR)

# Read the technology, cells and register file
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source flow/sau_bank/corners.tcl
if {"SLVT" in $vt_flavors} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Link the synthesised netlist
read_verilog $build/1_synth.v
link_design sau_bank
read_sdc constraints/sau_bank.func.sdc
report_worst_slack -max
report_tns -max

# Sum cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    incr buffers
  }
}
puts "bank: $cells cells ($buffers buffers and inverters), [format %.1f $cell_area] um2 of cells, [format %.1f $macro_area] um2 of macros"

# Size the core
# The outline is fixed for both revisions (flow/outline.tcl), so only report how full it is.
source flow/outline.tcl
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set margin $bank_margin
set die_width $bank_die_width
set die_height $bank_die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [format %.3f [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
puts "bank: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um, utilization $utilization"

# Make the rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

# Make the routing tracks
# M2 has its own pattern of seven tracks a row, on the cells' pin positions, so the kit's
# track script is used as it stands.
source $platform/openRoad/make_tracks.tcl

# Save
write_db $build/2_1_floorplan.odb
set report [open $build/2_1_floorplan.rpt w]
puts $report "cells              $cells"
puts $report "buffers_inverters  $buffers"
puts $report "logic_cells        [expr {$cells - $buffers}]"
puts $report "cell_area_um2      [format %.1f $cell_area]"
puts $report "macro_area_um2     [format %.1f $macro_area]"
puts $report "utilization        $utilization"
puts $report "core_um            [format {%.3f %.3f} $core_width $core_height]"
puts $report "die_um             [format {%.3f %.3f} $die_width $die_height]"
close $report
