# Power grid

read_db $::env(TOP_DIR)/2_3_macros.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the column grid and the top mesh
# Standard-cell rails on M1 and M2 rise through straps on M5, M6 and M7 in the west column to a
# mesh on M8 and M9 over the whole die. The straps below M8 stop at the banks. The supply pins are
# the M9 straps, where the bumps land.
# M8 and M9 carry no signals, so their straps are packed at the 1.1 um spacing that the rules give
# 1.6 um wires: the current from each bump then spreads over about 60% of both layers.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0 -extend_to_boundary

# Connect the layers
# Vias from M6 up to M8 are spaced at 78 nm and from M8 to M9 at 114 nm, because the default
# arrays break the cut spacing of the design rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the banks
# Each bank brings its supply pins up to M7, and the mesh's M8 straps cross them.
define_pdn_grid -name bank -macro -cells sau_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.078

pdngen

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(TOP_DIR)/2_4_pdn.odb
