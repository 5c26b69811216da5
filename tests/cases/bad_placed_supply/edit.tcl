# Take one flop of the SPI slave off the core supply

source [file join [file dirname [info script]] .. read_layout.tcl]

set flop ""
foreach inst [$block getInsts] {
  if {[string match u_core.u_spi_slave.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq "" || [$flop findITerm VDD] eq "NULL"} {
  error "no flop with a VDD pin in u_core.u_spi_slave"
}
[$flop findITerm VDD] disconnect
puts "took [$flop getName]/VDD off its net"

write_def $::env(OUTPUT)
