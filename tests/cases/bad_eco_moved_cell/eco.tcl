# A change that moves one placed cell, which a metal-only change must never do

# Move the first spare inverter one site east
set inst [eco_instance spare_g00_inv_2_0]
if {!$::eco_dry} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [dbu 0.48]}] $y
  incr ::eco_edits
  puts "ECO: moved [$inst getName] one site east"
}
