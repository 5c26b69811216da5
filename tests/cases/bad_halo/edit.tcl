# Move one cell into the pin-side halo of strip0

source [file join [file dirname [info script]] .. read_layout.tcl]

set macro [$block findInst u_core.u_strip_ram0.u_macro]
set cell [$block findInst u_core.u_core_reset.u_clear_mux]
if {$macro eq "NULL" || $cell eq "NULL"} {
  error "strip0 or the cell to move is missing"
}

# Put the cell 30 um below the pin edge, under the middle of the macro
set box [$macro getBBox]
set micron [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - 30 * $micron}]
$cell setLocation $x $y
puts "moved [$cell getName] to ([expr {double($x) / $micron}], [expr {double($y) / $micron}])"

write_def $::env(OUTPUT)
