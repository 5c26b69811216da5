# Swap two neighbouring pads of the north edge

source [file join [file dirname [info script]] .. read_layout.tcl]

set first [$block findInst u_pad_li_data_1]
set second [$block findInst u_pad_li_data_0]
if {$first eq "NULL" || $second eq "NULL"} {
  error "pads u_pad_li_data_1 and u_pad_li_data_0 are not both in the design"
}
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y
foreach pad [list $first $second] {
  $pad setPlacementStatus FIRM
}
puts "swapped [$first getName] and [$second getName]"

write_def $::env(OUTPUT)
