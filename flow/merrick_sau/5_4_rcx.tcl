# Top extraction of the routed layout for the hold ECO

# Copy the routed layout first
# Extraction drops the router's patches from the database in memory, so the ECO must not route on
# the session that extracted. The stage writes the untouched layout and then the parasitics.
set build $::env(TOP_DIR)
read_db $build/5_3_fill.odb
write_db $build/5_4_rcx.odb

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_4_rcx.spef
