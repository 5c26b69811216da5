# Leave one input of a spare gate open

source [file join [file dirname [info script]] .. read_layout.tcl]

# Take input A of the first spare NAND off its tie
set inst [$block findInst spare_g00_nand2_1_0]
if {$inst eq "NULL"} {
  error "no spare cell spare_g00_nand2_1_0"
}
[$inst findITerm A] disconnect
puts "left [$inst getName]/A open"

write_def $::env(OUTPUT)
