# Floorplan

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $::env(BUILD)/synth.v
link_design $::env(TOP)

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Standard cells: %d, %.0f um2" $cell_count $cell_area]
puts [format "Macros: %.0f um2" $macro_area]

# Check the die width against the north pads and the fillers kept between them
set db [ord::get_db]
set pad_length 0.0
set north {}
foreach pad [read_pad_list] {
  lassign $pad edge instance cell
  if {$edge eq "north"} {
    set pad_length [expr {$pad_length + [microns [[$db findMaster $cell] getWidth]]}]
    lappend north $instance
  }
}
set spacer [microns [[$db findMaster $pads_spacer] getWidth]]
foreach {left right} $pads_apart {
  if {$left in $north} {
    set pad_length [expr {$pad_length + $spacer}]
  }
}
set corner [microns [[$db findMaster $pads_corner] getWidth]]
set ring_offset [expr {$floorplan_bond_pad + $floorplan_seal_ring}]
set pad_width [expr {$pad_length + 2 * $corner + 2 * $ring_offset}]
lassign $floorplan_die die_width die_height
if {abs($pad_width - $die_width) > 1e-3} {
  error "the north pads need a die $pad_width um wide, not the $die_width um of the settings"
}

# Take the outline frozen with the RTL
lassign $floorplan_core core_left core_bottom core_right core_top
initialize_floorplan -site $flow_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $floorplan_core

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "Die: %.2f x %.2f um" $die_width $die_height]
puts [format "Core: %.2f x %.2f um at (%.2f, %.2f)" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  $core_left $core_bottom]
puts [format "Starting utilization: %.2f%% (target %.0f%%)" $utilization [expr {100 * $floorplan_utilization}]]

# Lay tracks on the cells' grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $flow_track_pitch_x -y_offset 0 -y_pitch $flow_track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $flow_signal_layers -clock $flow_signal_layers

save_stage floorplan
