# Detailed routing

source $::env(FLOW_DIR)/common.tcl

open_stage_corners decap
read_modes

# Route signals on Metal2 to Metal5
set_routing_layers -signal $flow_signal_layers -clock $flow_signal_layers
lassign [split $flow_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(BUILD)/route_drc.rpt -verbose 1

# Fill the gaps between the decap with plain fill cells, and stop if a decap moved or went
proc decap_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}
set decap_before [decap_places]
filler_placement $route_fillers
global_connect
check_placement -verbose
set decap_after [decap_places]
dict for {name place} $decap_before {
  if {![dict exists $decap_after $name] || [dict get $decap_after $name] ne $place} {
    error "filling the rows moved or removed $name"
  }
}
puts "Decap cells kept: [dict size $decap_before]"

# Check the routes
set antennas [check_antennas -report_file $::env(BUILD)/route_antennas.rpt]
drt::check_drc -output_file $::env(BUILD)/route_drc_check.rpt
puts "Antenna violations: $antennas"

# Write the layout and its parasitics, and time them at both corners
write_routed route route
read_parasitics $::env(BUILD) route
report_corners "Routed"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
set scan_enable_net [[[[block] findInst $scan_enable_pad] findITerm pad] getNet]
set scan_enable_port [get_ports [[lindex [$scan_enable_net getBTerms] 0] getName]]
unset_case_analysis $scan_enable_port
puts "Design rules with the scan enable free"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 $scan_enable_port
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_design_area
