# Slide strip3 half onto strip2, 1 nm off the manufacturing grid, and lower strip1 onto placed cells

source [file join [file dirname [info script]] .. read_layout.tcl]

set moved [$block findInst u_core.u_strip_ram3.u_macro]
set fixed [$block findInst u_core.u_strip_ram2.u_macro]
if {$moved eq "NULL" || $fixed eq "NULL"} {
  error "no macro for strip2 or strip3"
}
set box [$fixed getBBox]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - ([[$moved getBBox] xMin] - [$box xMin]) + [$box getDX] / 2 + 1}] $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] to x [expr {[[$moved getBBox] xMin] / 1000.0}] um over [$fixed getName]"

set lowered [$block findInst u_core.u_strip_ram1.u_macro]
if {$lowered eq "NULL"} {
  error "no macro for strip1"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$lowered getLocation] x y
$lowered setPlacementStatus PLACED
$lowered setLocation $x [expr {$y - 30 * $row_height}]
$lowered setPlacementStatus FIRM
puts "lowered [$lowered getName] by 30 rows"

write_def $::env(OUTPUT)
