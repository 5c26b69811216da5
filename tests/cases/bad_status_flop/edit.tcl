# Move the irq port register 400 um away from its pad

source [file join [file dirname [info script]] .. read_layout.tcl]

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
