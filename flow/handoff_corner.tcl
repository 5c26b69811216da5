# Hand-off parasitics and timing model of one corner

source $::env(FLOW_DIR)/common.tcl

# Name the sign-off corners after the flow's, which times no typical corner
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
dict set flow_corners typ {
  sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
}
dict set flow_corner_capacitance typ 1.0

set corner $::env(HANDOFF_CORNER)
if {![dict exists $signoff_corners $corner]} {
  error "HANDOFF_CORNER is $corner, not one of [dict keys $signoff_corners]"
}
set corner_name [dict get $signoff_corners $corner]

# Read the routed chip with this corner's cells, pads and memories
read_db $::env(BUILD)/final.odb
foreach file [dict get $flow_corners $corner] {
  read_liberty $flow_kit/$file
}
set handoff $::env(HANDOFF)
set top [[block] getName]
set spef $handoff/${top}_$corner_name.spef

# Extract, with capacitance scaled as sign-off reads this corner
# The ports sit on the pads' own pins and have no wire, which extraction takes for opens.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/$flow_extraction_rules -allow_connection_faults
write_spef $spef
set channel [open $spef]
set parasitics [read $channel]
close $channel
set scale [dict get $flow_corner_capacitance $corner]
set parasitics [regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF"]

# Name the nets that extraction leaves out, each with no wire
# Only unloaded flop outputs (Q_N) have no metal at all, and a timer counts their drivers as unannotated
# unless the file names them.
set named {}
foreach {-> index name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} $parasitics] {
  dict set named $index $name
}
set extracted {}
foreach {-> net} [regexp -all -inline -line {^\*D_NET (\S+) } $parasitics] {
  if {[string index $net 0] eq "*"} {
    set net [dict get $named [string range $net 1 end]]
  }
  dict set extracted [string map {\\ {}} $net] 1
}
proc spef_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}]
}
set directions {INPUT I OUTPUT O INOUT B}
set empty 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $extracted [string map {\\ {}} [$net getName]]]} {
    continue
  }
  append parasitics "\n*D_NET [spef_name [$net getName]] 0\n*CONN\n"
  foreach port [$net getBTerms] {
    append parasitics "*P [spef_name [$port getName]] [dict get $directions [$port getIoType]]\n"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    append parasitics "*I [spef_name [$inst getName]]:[spef_name [[$iterm getMTerm] getName]]\
      [dict get $directions [$iterm getIoType]] *D [[$inst getMaster] getName]\n"
  }
  append parasitics "*END\n"
  incr empty
}
set channel [open $spef w]
puts -nonewline $channel $parasitics
close $channel
unset parasitics
puts "Parasitics of $corner_name: $spef, capacitance times $scale, $empty nets without metal"

# Time the functional mode on the extracted chip
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

# Write the model, with the pad ring's supply at its own voltage
# The model writer gives every supply the core's voltage.
set model $handoff/${top}_$corner_name.lib
write_timing_model -library_name ${top}_$corner_name -cell_name $top $model
set io_library [lsearch -inline [dict get $flow_corners $corner] sg13g2_io/*]
set channel [open $flow_kit/$io_library]
set io_text [read $channel]
close $channel
if {![regexp {voltage_map *\( *iovdd *, *([0-9.]+) *\)} $io_text -> io_volts]} {
  error "no iovdd voltage in $io_library"
}
set channel [open $model]
set text [read $channel]
close $channel
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_volts)" text]} {
  error "no IOVDD voltage in the model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "Model of $corner_name: $model, IOVDD at $io_volts V"
