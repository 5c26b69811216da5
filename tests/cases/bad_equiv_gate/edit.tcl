# Swap the data inputs of the lo_valid test multiplexer

source [file join [file dirname [info script]] .. read_layout.tcl]

set mux [$block findInst u_core.u_lo_valid_mux.u_mux]
if {$mux eq "NULL" || [$mux findITerm A0] eq "NULL" || [$mux findITerm A1] eq "NULL"} {
  error "no multiplexer u_core.u_lo_valid_mux.u_mux with inputs A0 and A1"
}
set first [[$mux findITerm A0] getNet]
set second [[$mux findITerm A1] getNet]
[$mux findITerm A0] disconnect
[$mux findITerm A1] disconnect
[$mux findITerm A0] connect $second
[$mux findITerm A1] connect $first
puts "swapped [$first getName] and [$second getName] at [$mux getName]"

write_def $::env(OUTPUT)
