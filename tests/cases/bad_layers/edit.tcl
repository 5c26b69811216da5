# Route one signal net on TopMetal1

source [file join [file dirname [info script]] .. read_layout.tcl]

# Add a 50 um stub on TopMetal1 to the reset pad's net
set net [[[$block findInst u_pad_rst_n] findITerm p2c] getNet]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set box [[$block findInst u_pad_rst_n] getBBox]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [$box xMax] [$box yMin]
$encoder addPoint [expr {[$box xMax] + 50000}] [$box yMin]
$encoder end
puts "routed [$net getName] on [$layer getName]"

write_def $::env(OUTPUT)
