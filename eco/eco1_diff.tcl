# Registers whose next state differs between the 1.0 and the patched netlist

# Read the cells' functions
foreach group {AO_LVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 INVBUF_RVT_SS_nldm_220122
    OA_LVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
  yosys read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group.lib.gz
}

# Read both netlists, cut at their registers
yosys read_verilog $::env(DIFF_OLD)
yosys rename merrick_sau gold
yosys read_verilog $::env(DIFF_NEW)
yosys rename merrick_sau gate
yosys hierarchy
yosys flatten gold gate
yosys rename -hide gold/w:_* gate/w:_*

# Prove each port of one equal to the same port of the other
# An unproven port is taken as changed.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -o $::env(DIFF_REPORT) equiv_status
