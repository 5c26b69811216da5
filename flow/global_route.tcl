# Global routing

source $::env(FLOW_DIR)/common.tcl

open_stage_corners cts
read_modes
set_dont_use $flow_dont_use

# Route on Metal2 to Metal5 with reduced capacity low down
set_routing_layers -signal $flow_signal_layers -clock $flow_signal_layers
foreach {layers share} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $::env(BUILD)/congestion.rpt -verbose

# Repair antennas with diodes, which synthesis and repairs may not use
unset_dont_use $grt_diode
repair_antennas $grt_diode -ratio_margin $grt_antenna_margin
check_antennas

# Repair setup and hold on the global routes
# Estimates follow the nominal extraction rules, and sign-off reads 12% more capacitance at the slow corner,
# so setup repair aims past zero.
estimate_parasitics -global_routing
report_corners "Global routes"
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
repair_design_free
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
check_placement -verbose
check_antennas

# Report the slack on the global routes
estimate_parasitics -global_routing
report_corners "Repaired"
report_clock_gates
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_checks -path_delay max -scenes slow -digits 3

save_stage global_route
