# Move the irq port register 400 um away from its pad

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

# Take the flop that drives the irq pad
# Follow buffers back from the pad to the flop
set net [[[$block findInst u_pad_irq] findITerm c2p] getNet]
set flop [[$net getFirstOutput] getInst]
while {![regexp {^sg13g2_s?df} [[$flop getMaster] getName]] && [$flop findITerm A] ne "NULL"} {
  set flop [[[[$flop findITerm A] getNet] getFirstOutput] getInst]
}
if {![regexp {^sg13g2_s?df} [[$flop getMaster] getName]]} {
  error "no port register drives u_pad_irq"
}
lassign [$flop getLocation] x y
set shift [expr {400 * [$block getDbUnitsPerMicron]}]
$flop setLocation [expr {$x + $shift}] $y
puts "moved [$flop getName] 400 um east"

write_def $::env(OUTPUT)
