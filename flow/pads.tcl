# Pad ring

source $::env(FLOW_DIR)/common.tcl

open_stage floorplan

# Connect the ring's supply pins by name
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set ring_offset [expr {$floorplan_bond_pad + $floorplan_seal_ring}]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $ring_offset

# Check the list against the netlist
set db [ord::get_db]
set edges {north IO_NORTH south IO_SOUTH east IO_EAST west IO_WEST}
set listed {}
foreach pad [read_pad_list] {
  lassign $pad edge instance cell
  set inst [[block] findInst $instance]
  if {$inst eq "NULL"} {
    error "pad $instance of the pad list is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "pad $instance is a [[$inst getMaster] getName] in the netlist, not a $cell"
  }
  if {![dict exists $edges $edge]} {
    error "pad $instance has no edge: $edge"
  }
  dict lappend by_edge $edge $inst
  lappend listed $instance
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $listed [$inst getName]] < 0} {
    error "pad [$inst getName] of the netlist is not in the pad list"
  }
}

# Keep each pair of pads that may not abut next to each other on one edge, the narrowest filler apart
set spacer [microns [[$db findMaster $pads_spacer] getWidth]]
set spaced {}
foreach {left right} $pads_apart {
  set found 0
  foreach {edge row} $edges {
    set names [lmap inst [dict get $by_edge $edge] {$inst getName}]
    set index [lsearch -exact $names $left]
    if {$index >= 0 && [lindex $names [expr {$index + 1}]] eq $right} {
      set found 1
    }
  }
  if {!$found} {
    error "pads $left and $right, kept apart, are not next to each other on one edge of the pad list"
  }
  dict set spaced $left $spacer
}

# Spread each edge's pads evenly between the corners, in the order of the list
set die [[block] getDieArea]
set corner [microns [[$db findMaster $pads_corner] getWidth]]
foreach {edge row} $edges {
  set pads [dict get $by_edge $edge]
  if {$edge in {north south}} {
    set length [microns [$die dx]]
  } else {
    set length [microns [$die dy]]
  }
  set start [expr {$ring_offset + $corner}]
  set span [expr {$length - 2 * $start}]
  set used 0.0
  foreach inst $pads {
    set used [expr {$used + [microns [[$inst getMaster] getWidth]]}]
    if {[dict exists $spaced [$inst getName]]} {
      set used [expr {$used + $spacer}]
    }
  }
  set gap [expr {($span - $used) / [llength $pads]}]
  if {$gap < 0} {
    error "the $edge edge is $span um long and its pads need $used um"
  }
  set position [expr {$start + $gap / 2}]
  foreach inst $pads {
    set width [microns [[$inst getMaster] getWidth]]
    place_pad -row $row -location [expr {floor($position)}] [$inst getName]
    set position [expr {$position + $width + $gap}]
    if {[dict exists $spaced [$inst getName]]} {
      set position [expr {$position + $spacer}]
    }
  }
}

place_corners $pads_corner
set pad_width [microns [[$db findMaster [lindex [read_pad_list] 0 2]] getWidth]]
foreach {edge row} $edges {
  place_io_fill -row $row {*}$pads_fillers
}
connect_by_abutment
remove_io_rows
global_connect

# Check that each pair kept apart has the filler's width between its pads
foreach {left right} $pads_apart {
  set one [[[block] findInst $left] getBBox]
  set two [[[block] findInst $right] getBBox]
  set apart [microns [expr {max([$two xMin] - [$one xMax], [$one xMin] - [$two xMax], [$two yMin] - [$one yMax], \
    [$one yMin] - [$two yMax])}]]
  if {$apart < $spacer - 1e-3} {
    error [format "pads %s and %s are %.3f um apart, not the %.3f um of %s" $left $right $apart $spacer $pads_spacer]
  }
  puts [format "Pads %s and %s: %.2f um apart" $left $right $apart]
}

# Put a bond pad outside each pad, with the chip's port on it
read_lef $::env(FLOW_HOME)/$pads_bond_lef
place_bondpad -bond $pads_bond_master -offset [list [expr {($pad_width - $floorplan_bond_pad) / 2}] -$floorplan_bond_pad] \
  {*}$listed

# Move the signal ports onto the bond pads' top signal layer, under which every signal net stays
set top_signal [[[ord::get_db] getTech] findLayer [lindex [split $flow_signal_layers -] end]]
foreach port [[block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    $port setIoType INOUT
    continue
  }
  foreach pin [$port getBPins] {
    set boxes [lmap box [$pin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $pin
    foreach box $boxes {
      set moved [odb::dbBPin_create $port]
      odb::dbBox_create $moved $top_signal {*}$box
      $moved setPlacementStatus FIRM
    }
  }
}

# Report the ring
foreach {edge row} $edges {
  foreach inst [dict get $by_edge $edge] {
    lassign [$inst getLocation] x y
    puts [format "%-6s %-18s %9.2f %9.2f %s" $edge [$inst getName] [microns $x] [microns $y] [$inst getOrient]]
  }
}

save_stage pads
