# Utilization of both levels

# Read the settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build [setting BUILD build/base]
set rev [setting REV base]

# An ECO keeps the target of the revision that it changes
regsub {(_spare)?(_eco[0-9]+)?$} $rev {} rev
set stage [setting STAGE 3_2_place]
set top_netlist [setting UTIL_TOP_NETLIST $build/merrick_sau/1_synth.v]
set bank_netlist [setting UTIL_BANK_NETLIST $build/sau_bank/1_synth.v]
set top_db_file [setting UTIL_TOP_DB $build/merrick_sau/$stage.odb]
set bank_db_file [setting UTIL_BANK_DB $build/sau_bank/$stage.odb]
set failures 0

proc item {verdict text} {
  puts [format "%-4s  %s" $verdict $text]
  if {$verdict ne "PASS" && $verdict ne "INFO"} {
    incr ::failures
  }
}

proc give_up {message} {
  puts "ERROR $message"
  puts "UTILIZATION FAIL"
  exit 1
}

# Tell physical-only cells from the rest
# Fill and decap cells are CORE SPACER in the kit's LEF, taps are CORE WELLTAP.
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}]
}

proc master_area {master} {
  set dbu [[$master getLib] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the standard cells and macros of a block, optionally only below one instance prefix
proc block_areas {block {prefix ""} {skip_prefix ""}} {
  set cells 0
  set cell_area 0.0
  set macros {}
  set macro_area 0.0
  set physical 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$prefix ne "" && ![string match $prefix $name]} continue
    if {$skip_prefix ne "" && [string match $skip_prefix $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [$master getName]
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[physical_only $master]} {
      incr physical
    } else {
      incr cells
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  return [dict create cells $cells cell_area $cell_area macros $macros macro_area $macro_area physical $physical]
}

# Sum the spare cells of a block, which the spare base adds after synthesis
proc spare_areas {block} {
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr cells
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return [list $cells $area]
}

proc count_of {list name} {
  return [llength [lsearch -all -exact $list $name]]
}

if {[catch {
  puts "utilization: revision $rev, build $build, placed stage $stage"
  foreach file [list $top_netlist $bank_netlist $top_db_file $bank_db_file flow/outline.tcl] {
    if {![file exists $file]} {
      give_up "$file is missing"
    }
  }

  # Link both synthesised netlists as one flat design
  # The top netlist holds sau_bank as a black box, so the bank netlist supplies its content and
  # each bank's cells are counted under its own instance.
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design merrick_sau
  set synth [ord::get_db_block]

  # Sum the synthesised areas
  set top_synth [block_areas $synth "" u_bank*]
  set bank_synth [block_areas $synth u_bank0/*]
  set all_synth [block_areas $synth]
  set sram_count [count_of [dict get $all_synth macros] fakeregfile_128x64]
  if {$sram_count != 8 || [llength [dict get $all_synth macros]] != 8} {
    give_up "the netlists hold [llength [dict get $all_synth macros]] macros ([dict get $all_synth macros]), expected eight fakeregfile_128x64"
  }
  set sram_area [dict get $all_synth macro_area]
  puts [format "synthesis: top %d cells %.1f um2, bank %d cells %.1f um2 (four copies %d cells %.1f um2), SRAMs 8 x %.2f = %.1f um2" \
    [dict get $top_synth cells] [dict get $top_synth cell_area] \
    [dict get $bank_synth cells] [dict get $bank_synth cell_area] \
    [expr {[dict get $all_synth cells] - [dict get $top_synth cells]}] \
    [expr {[dict get $all_synth cell_area] - [dict get $top_synth cell_area]}] \
    [expr {$sram_area / 8}] $sram_area]

  # Read both placed databases
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $top_db_file
  set bank_db [odb::dbDatabase_create]
  odb::read_db $bank_db $bank_db_file
  set top_block [[$top_db getChip] getBlock]
  set bank_block [[$bank_db getChip] getBlock]
  if {[$top_block getName] ne "merrick_sau" || [$bank_block getName] ne "sau_bank"} {
    give_up "the databases hold [$top_block getName] and [$bank_block getName], expected merrick_sau and sau_bank"
  }

  # Sum the placed areas
  set top_placed [block_areas $top_block]
  set bank_placed [block_areas $bank_block]
  if {[dict get $top_placed macros] ne [lrepeat 4 sau_bank]} {
    give_up "the top database holds the macros [dict get $top_placed macros], expected four sau_bank"
  }
  if {[dict get $bank_placed macros] ne [lrepeat 2 fakeregfile_128x64]} {
    give_up "the bank database holds the macros [dict get $bank_placed macros], expected two fakeregfile_128x64"
  }
  set placed_sram_area [expr {4 * [dict get $bank_placed macro_area]}]
  puts [format "placed: top %d cells %.1f um2, bank %d cells %.1f um2, SRAMs %.1f um2, physical-only cells left out: %d top, %d bank" \
    [dict get $top_placed cells] [dict get $top_placed cell_area] \
    [dict get $bank_placed cells] [dict get $bank_placed cell_area] $placed_sram_area \
    [dict get $top_placed physical] [dict get $bank_placed physical]]

  # Take the core from the top's placed database
  set dbu [$top_block getDbUnitsPerMicron]
  set core [$top_block getCoreArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  set core_area [expr {$core_width * $core_height}]
  puts [format "top core: %.3f x %.3f um = %.1f um2, from %s" $core_width $core_height $core_area $top_db_file]

  # Compare it with the fixed outline
  source flow/outline.tcl
  set core_matches [expr {abs($core_width - $top_core_width) < 0.001 && abs($core_height - $top_core_height) < 0.001}]
  item [expr {$core_matches ? "PASS" : "FAIL"}] [format "core equals the outline's %.3f x %.3f um" $top_core_width $top_core_height]

  # Work out both figures
  # Spare cells enter after synthesis, so the synthesis figure counts those of the placed levels.
  lassign [spare_areas $top_block] top_spares top_spare_area
  lassign [spare_areas $bank_block] bank_spares bank_spare_area
  set spare_cells [expr {$top_spares + 4 * $bank_spares}]
  set spare_area [expr {$top_spare_area + 4 * $bank_spare_area}]
  if {$spare_cells > 0} {
    puts [format "spares: top %d cells %.2f um2, bank %d cells %.2f um2, all levels %d cells %.2f um2" \
      $top_spares $top_spare_area $bank_spares $bank_spare_area $spare_cells $spare_area]
  }
  set synth_area [expr {[dict get $all_synth cell_area] + $sram_area + $spare_area}]
  set placed_area [expr {[dict get $top_placed cell_area] + 4 * [dict get $bank_placed cell_area] + $placed_sram_area}]
  set synth_figure [expr {100.0 * $synth_area / $core_area}]
  set placed_figure [expr {100.0 * $placed_area / $core_area}]

  # Hold the synthesis figure to the revision's target
  if {$rev eq "base"} {
    set pass [expr {$synth_figure >= 50.5 && $synth_figure <= 51.5}]
    set bound "50.5 to 51.5%"
  } elseif {$rev eq "final"} {
    set pass [expr {$synth_figure <= 56.0}]
    set bound "at most 56%"
  } else {
    give_up "unknown revision $rev"
  }
  set spare_note [expr {$spare_cells > 0 ? " with $spare_cells spare cells" : ""}]
  item [expr {$pass ? "PASS" : "FAIL"}] [format "synthesis utilization%s %.2f%% (%.1f um2), target %s" $spare_note $synth_figure $synth_area $bound]
  item INFO [format "placed utilization %.2f%% (%.1f um2), for the record" $placed_figure $placed_area]
  puts "FIGURE utilization_synth_percent [format %.2f $synth_figure]"
  puts "FIGURE utilization_placed_percent [format %.2f $placed_figure]"
} message]} {
  give_up $message
}

if {$failures > 0} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
exit 0
