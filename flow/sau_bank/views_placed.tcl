# Bank views from the placed database

# These early views let the top be synthesised and placed before the bank is routed (CI stops
# at placement). Sign-off and the hand-off use the views of the routed bank (views.tcl).
set build $::env(BANK_DIR)
set out $::env(BANK_VIEW_DIR)
set view $::env(BANK_VIEW)

# Write the abstract
if {$view eq "abstract"} {
  read_db $build/3_2_place.odb

  # Obstruct M1 to M7 over the whole die, as the routed bank's wires nearly do
  # The placed bank has no wires yet, so its abstract would leave about 1 um free along the north
  # and south edges, and the top's grid would find a channel between stacked banks (PDN-0179).
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $out/sau_bank.lef
} else {
  # Load one corner only, since with several every view takes the slow clock-to-output
  set ::env(BANK_CORNER) $view
  read_db $build/3_2_place.odb
  source flow/sau_bank/corners.tcl

  # Read the functional constraints without port drivers, because the model would count the
  # clock port's driver into every arc.
  proc set_driving_cell {args} {}
  read_sdc constraints/sau_bank.func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement

  write_timing_model -library_name sau_bank_$view -cell_name sau_bank $out/sau_bank_$view.lib
}
