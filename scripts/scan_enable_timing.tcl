# Scan enable delay

proc give_up {text} {
  puts "FAIL scan enable timing: $text"
  exit 1
}
foreach name {DEF SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    give_up "set $name to an existing file"
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# Pick the cell, pad and memory views of the corner
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  give_up "unknown corner $corner"
}
lassign [dict get $corners $corner] cells pads memories
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the corner's views and the layout
foreach lib [list sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib sg13g2_io/lib/sg13g2_io_$pads.lib \
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib \
    sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$memories.lib] {
  if {[catch {read_liberty $kit/$lib} error]} {
    give_up "cannot read $lib: $error"
  }
}
foreach lef {sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_io/lef/sg13g2_io.lef
  sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef} {
  read_lef $kit/$lef
}
if {[catch {source flow/settings.tcl} error]} {
  give_up "cannot read flow/settings.tcl: $error"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {[info exists pads_bond_lef] && [catch {read_lef $flow_home/$pads_bond_lef} error]} {
  give_up "cannot read $pads_bond_lef: $error"
}
if {[catch {read_def $::env(DEF)} error]} {
  give_up "cannot read the layout $::env(DEF): $error"
}
if {[catch {read_sdc constraints/bist.sdc} error]} {
  give_up "cannot read constraints/bist.sdc: $error"
}
if {[catch {read_spef $::env(SPEF)} error]} {
  give_up "cannot read the parasitics $::env(SPEF): $error"
}
set_propagated_clock [all_clocks]
puts "Layout: $::env(DEF)"
puts "Parasitics: $::env(SPEF)"
puts "Corner: $corner; constraints: constraints/bist.sdc with scan_en free, input delay 0 from core_clk"

# Free scan_en and launch it at the clock edge
# Every mode holds scan_en by case analysis, so no mode's timing gives this delay.
set scan_en [get_ports scan_en]
unset_case_analysis $scan_en
set_input_delay -clock core_clk 0.0 $scan_en

# Collect every scan and test enable that no tie cell holds
set enables [dict create]
set tied 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf* || ref_name =~ sg13g2_slgcp*" *] {
  set kind [expr {[string match sg13g2_sdf* [get_property $cell ref_name]] ? "flop" : "gate"}]
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
  if {[llength $pin] != 1} {
    give_up "[get_full_name $cell] has no SCE pin"
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
    continue
  }
  dict set enables [get_full_name $pin] $kind
}
if {[dict size $enables] == 0} {
  give_up "no scan or test enable found"
}
puts "Enables: [dict size $enables] driven, $tied on tie cells (spare flops)"

# Take the worst path to each enable, either edge of scan_en
# The figure is arrival plus setup, with no credit for the clock's delay to the pin.
set ends [find_timing_paths -from $scan_en -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set count [dict create flop 0 gate 0]
set worst [dict create flop {-1 0 ""} gate {-1 0 ""}]
set reached [dict create]
foreach end $ends {
  set pin [get_full_name [[$end vertex] pin]]
  if {![dict exists $enables $pin]} {
    continue
  }
  set kind [dict get $enables $pin]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set setup [sta::time_sta_ui [$end margin]]
  if {![string is double -strict $arrival] || ![string is double -strict $setup]} {
    give_up "unreadable arrival or setup at $pin"
  }
  dict set reached $pin 1
  dict incr count $kind
  if {$arrival + $setup > [lindex [dict get $worst $kind] 0] + [lindex [dict get $worst $kind] 1]} {
    dict set worst $kind [list $arrival $setup $pin]
  }
}
set missing [list]
foreach pin [dict keys $enables] {
  if {![dict exists $reached $pin]} {
    lappend missing $pin
  }
}
if {[llength $missing] != 0} {
  give_up "[llength $missing] enables have no timed path from scan_en, first [lindex $missing 0]"
}

# Report the worst enable of each kind and its path
puts [format "%-6s %7s %12s %10s %10s  %s" kind pins "arrival, ns" "setup, ns" "sum, ns" "worst pin"]
set total -1
set total_pin ""
foreach kind {flop gate} {
  lassign [dict get $worst $kind] arrival setup pin
  if {[dict get $count $kind] == 0} {
    give_up "no $kind enable reached from scan_en"
  }
  puts [format "%-6s %7d %12.3f %10.3f %10.3f  %s" $kind [dict get $count $kind] $arrival $setup \
    [expr {$arrival + $setup}] $pin]
  if {$arrival + $setup > $total} {
    set total [expr {$arrival + $setup}]
    set total_pin $pin
  }
}
report_checks -from $scan_en -to [get_pins $total_pin] -path_delay max -format full_clock_expanded -digits 3
puts [format "Scan enable timing: worst arrival plus setup %.3f ns at %s (%s corner)" $total $total_pin $corner]
exit 0
