# Hand-off abstract and timing views of the top

# One session per view, since with several corners loaded every timing view would take the slow
# clock-to-output. The SDC is read without port drivers, which write_timing_model would count
# into every arc.
set build $::env(TOP_DIR)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set view_name merrick_sau_$::env(REV)

read_db $build/6_final.odb

# Write the abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$view_name.lef
  exit
}

# Load one corner with the routed parasitics of both levels
set ::env(TOP_CORNER) $view
source flow/merrick_sau/corners.tcl
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/merrick_sau.func.sdc
read_spef $build/6_final.spef

# Name the view after the kit's corner
set corner [dict get {slow SS typical TT fast FF} $view]
write_timing_model -library_name ${view_name}_$corner -cell_name merrick_sau $out/${view_name}_$corner.lib
