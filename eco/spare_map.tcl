# Map new logic onto the spare kinds

# Read the functions of the cells that synthesis used
foreach group {AO_LVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 INVBUF_RVT_SS_nldm_220122
    OA_LVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
  yosys read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group.lib.gz
}

# Flatten the new logic into plain gates
yosys read_verilog $::env(MAP_CONE)
yosys hierarchy -top spare_cone
yosys flatten
yosys opt_clean

# Map onto the spare kinds alone, for area
# The default script maps for delay and gave ECO 1 of the base revision 32 gates, more NAND2 than a
# cluster holds. Mapping for area (amap) gave 23, which fit one cluster, at a depth of seven gates.
yosys abc -liberty $::env(MAP_LIBERTY) -script "+strash;dc2;dch,-f;amap;topo"
yosys opt_clean -purge
yosys tee -o $::env(MAP_BLIF).stat stat -liberty $::env(MAP_LIBERTY)
yosys write_blif $::env(MAP_BLIF)
