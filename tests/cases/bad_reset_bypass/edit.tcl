# Take away the test bypass of the core reset synchronizer

source [file join [file dirname [info script]] .. read_layout.tcl]

# Select the synchronizer's scanned second stage in every mode
set mux [$block findInst u_core.u_core_reset.u_bypass_mux]
if {$mux eq "NULL"} {
  error "no bypass multiplexer u_core.u_core_reset.u_bypass_mux"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_bypass_tie]
set low [odb::dbNet_create $block bad_bypass_low]
[$tie findITerm L_LO] connect $low
[$mux findITerm S] disconnect
[$mux findITerm S] connect $low
puts "tied [$mux getName]/S low"

write_def $::env(OUTPUT)
