# Move the tie-high cell of revision bit 3 away from its pair

source [file join [file dirname [info script]] .. read_layout.tcl]

# Take the cell by either spelling of its brackets
set name {u_core.u_revision.gen_bit[3].u_tie.u_high}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
}
if {$inst eq "NULL"} {
  error "no instance $name"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 100 * [$block getDbUnitsPerMicron]}] $y
puts "moved [$inst getName] 100 um east"

write_def $::env(OUTPUT)
