# Cut a scan chain at the second stage of the core reset synchronizer

source [file join [file dirname [info script]] .. read_layout.tcl]

set flop [$block findInst u_core.u_core_reset.u_second]
if {$flop eq "NULL" || [$flop findITerm SCD] eq "NULL" || [[$flop findITerm SCD] getNet] eq "NULL"} {
  error "u_core.u_core_reset.u_second is missing or has no scan input"
}
set scan_in [$flop findITerm SCD]
puts "cut [[$scan_in getNet] getName] from [$flop getName]/SCD"
$scan_in disconnect

write_def $::env(OUTPUT)
