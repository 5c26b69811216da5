# Read a placed layout with the kit's views and the bond pads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lef {
  sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_io/lef/sg13g2_io.lef
  sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
} {
  read_lef $kit/$lef
}

# Read the bond pads where the flow places them
source flow/settings.tcl
if {[info exists pads_bond_lef]} {
  read_lef $::env(FLOW_HOME)/$pads_bond_lef
}
read_def $::env(INPUT)
set block [ord::get_db_block]
