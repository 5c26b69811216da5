# Turn strip2 to R0, its pins away from channel U

source [file join [file dirname [info script]] .. read_layout.tcl]

set macro [$block findInst u_core.u_strip_ram2.u_macro]
if {$macro eq "NULL"} {
  error "no macro u_core.u_strip_ram2.u_macro"
}
# Keep its outline where it was
set old [$macro getBBox]
set old_x [$old xMin]
set old_y [$old yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
set new [$macro getBBox]
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $old_x - [$new xMin]}] [expr {$y + $old_y - [$new yMin]}]
$macro setPlacementStatus FIRM
puts "turned [$macro getName] to [$macro getOrient]"

write_def $::env(OUTPUT)
