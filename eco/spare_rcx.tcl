# Extraction of a routed ECO stage

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory and orders the wires, so no
# stage that changes the layout may run in the session that extracted.
read_db $::env(RCX_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
