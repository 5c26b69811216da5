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

# Write the layout, its netlist and parasitics, and time them at both corners
write_routed
read_parasitics $::env(BUILD)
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

# Check the static drop of the grid at the budgeted core power
# Pads draw their current from their own supplies, so their power is left out. The drop scales with the core's
# power, so the drop at the timer's default activity is brought to the budget.
with_output_to_variable power {report_power -corner slow -format json}
if {![regexp {"Pad": \{[^\}]*"total": ([-0-9.e+]+)} $power -> pad_power] ||
    ![regexp {"Total": \{[^\}]*"total": ([-0-9.e+]+)} $power -> all_power]} {
  error "no power figures in the report"
}
set core_power [expr {$all_power - $pad_power}]
set pads {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [string match COVER* [$master getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0 -corner slow
    dict set pads [$inst getName] 1
  }
}
set budget [expr {$pdn_core_power_mw / 1000.0}]
set scale [expr {$budget / $core_power}]
puts [format "Core power at the default activity: %.1f mW, scaled to %.0f mW" [expr {$core_power * 1000}] $pdn_core_power_mw]
set worst_pct 0.0
foreach {net nominal} [list VDD $pdn_supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $nominal -corner slow
  analyze_power_grid -net $net -corner slow -voltage_file $::env(BUILD)/route_ir_$net.csv
  set channel [open $::env(BUILD)/route_ir_$net.csv]
  gets $channel
  set drop 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    if {[dict exists $pads $inst]} {
      continue
    }
    if {abs($volts - $nominal) > $drop} {
      set drop [expr {abs($volts - $nominal)}]
      set where "$inst at ($x, $y)"
    }
  }
  close $channel
  set drop_pct [expr {100.0 * $drop * $scale / $pdn_supply_volts}]
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
  puts [format "Static drop on %s: %.1f mV (%.2f%% of %.2f V) at %.0f mW, worst at %s" $net \
    [expr {$drop * $scale * 1000}] $drop_pct $pdn_supply_volts $pdn_core_power_mw $where]
}
if {$worst_pct > $pdn_drop_pct} {
  error "the static drop exceeds $pdn_drop_pct% of the supply"
}
