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
repair_design_free -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
check_placement -verbose
check_antennas

# Buffer every weak driver that repair leaves within the margin of its slew limit
# Repair buffers a long net along its wire but can leave the wire to the first buffer too long for a driver
# that has no larger size. A buffer beside the driver then takes the whole net. The slews come from the
# finished global routes.
estimate_parasitics -global_routing
global_route -start_incremental
set slew_threshold [expr {(1.0 - $grt_slew_margin / 100.0) * $grt_slew_limit}]
set slew_buffers 0
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch] || ![string match sg13g2_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew <= $slew_threshold} {
      continue
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $grt_slew_buffer] slew_buffer_$slew_buffers]
    set buffered [odb::dbNet_create [block] slew_net_$slew_buffers]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    lassign [center $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Slew buffer [$buffer getName] after [$inst getName] ([[$inst getMaster] getName]), [format %.3f $slew] ns on the global routes"
    incr slew_buffers
  }
}
puts "Slew buffers: $slew_buffers beside drivers over [format %.3f $slew_threshold] ns"
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
check_placement -verbose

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
