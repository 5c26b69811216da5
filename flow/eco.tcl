# Metal-only engineering change

source $::env(FLOW_DIR)/common.tcl

# Open the routed base layout with both corners and its own parasitics
read_db $::env(ECO_BASE)/final.odb
define_corners {*}[dict keys $flow_corners]
dict for {corner files} $flow_corners {
  foreach file $files {
    read_liberty -corner $corner $flow_kit/$file
  }
}
read_modes

read_parasitics $::env(ECO_BASE) final

# Named edits for the change scripts
# Each edit checks its objects and records the nets whose pins change, which alone are routed again.
# The scripts run twice: first without editing, to gather the pins whose paths are reported before and after
set ::eco_nets {}
set ::eco_cells {}
set ::eco_pins {}
set ::eco_edits 0
set ::eco_dry 1

proc eco_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Find an instance by either spelling of the brackets in its name
proc eco_instance {instance} {
  set inst [[block] findInst $instance]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $instance]]
  }
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  return $inst
}

proc eco_iterm {instance pin} {
  set inst [eco_instance $instance]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  return $iterm
}

# Connect or disconnect a pin, lifting the keep attribute of its cell and net for the edit alone
proc eco_rewire {iterm action {net NULL}} {
  set inst [$iterm getInst]
  set kept_net [expr {$action eq "connect" ? $net : [$iterm getNet]}]
  set inst_kept [$inst isDoNotTouch]
  set net_kept [expr {$kept_net ne "NULL" && [$kept_net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net_kept} {
    $kept_net setDoNotTouch 0
  }
  if {$action eq "connect"} {
    $iterm connect $net
  } else {
    $iterm disconnect
  }
  $inst setDoNotTouch $inst_kept
  if {$net_kept} {
    $kept_net setDoNotTouch 1
  }
}

proc eco_touch_cell {inst} {
  if {[lsearch -exact $::eco_cells [$inst getName]] < 0} {
    lappend ::eco_cells [$inst getName]
  }
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_nets [$net getName]] < 0} {
    lappend ::eco_nets [$net getName]
  }
}

# Give the name of the net on a pin, for a script that follows a path from a named pin
proc eco_pin_net {instance pin} {
  set net [[eco_iterm $instance $pin] getNet]
  if {$net eq "NULL"} {
    error "$instance/$pin is not connected"
  }
  return [$net getName]
}

# Take a spare cell out of its group: free its inputs from the ties and drop its keep attribute
proc eco_use_spare {instance} {
  if {![string match spare_g* $instance] || [string match *_tie_* $instance]} {
    error "$instance is not a spare cell"
  }
  set inst [eco_instance $instance]
  if {$::eco_dry} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      eco_touch [$iterm getNet]
      eco_rewire $iterm disconnect
    }
  }
  $inst setDoNotTouch 0
  eco_touch_cell $inst
  incr ::eco_edits
  puts "ECO: use spare $instance ([[$inst getMaster] getName])"
}

proc eco_disconnect {instance pin} {
  set iterm [eco_iterm $instance $pin]
  if {$::eco_dry} {
    lappend ::eco_pins $instance/$pin
    return
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$instance/$pin is not connected"
  }
  eco_touch $net
  eco_touch_cell [$iterm getInst]
  eco_rewire $iterm disconnect
  incr ::eco_edits
  puts "ECO: disconnect $instance/$pin from [$net getName]"
}

proc eco_connect {instance pin name} {
  set iterm [eco_iterm $instance $pin]
  if {$::eco_dry} {
    lappend ::eco_pins $instance/$pin
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    error "$instance/$pin is still on [[$iterm getNet] getName]"
  }
  set net [eco_net $name]
  eco_rewire $iterm connect $net
  eco_touch $net
  eco_touch_cell [$iterm getInst]
  incr ::eco_edits
  puts "ECO: connect $instance/$pin to $name"
}

proc eco_create_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  if {$::eco_dry} {
    return
  }
  odb::dbNet_create [block] $name
  incr ::eco_edits
  puts "ECO: create net $name"
}

# Move a revision bit to the other tie of its pair
proc eco_revision_bit {bit value} {
  set prefix "u_core.u_revision.gen_bit\[$bit\].u_tie"
  set high [eco_iterm $prefix.u_high L_HI]
  set low [eco_iterm $prefix.u_low L_LO]
  lassign [expr {$value ? [list $low $high] : [list $high $low]}] from to
  set net [$from getNet]
  if {$net eq "NULL"} {
    error "revision bit $bit already reads $value"
  }
  if {$::eco_dry} {
    return
  }
  if {[$to getNet] ne "NULL"} {
    eco_touch [$to getNet]
  }
  eco_rewire $from disconnect
  eco_rewire $to connect $net
  eco_touch $net
  incr ::eco_edits
  puts "ECO: revision bit $bit to $value on [$net getName]"
}

# Report the worst hold and setup path through each changed pin at both corners
proc report_eco_pins {title} {
  foreach name [lsort -unique $::eco_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet $name]
    }
    foreach {delay scene} {min fast min slow max slow max fast} {
      set check [expr {$delay eq "min" ? "hold" : "setup"}]
      set paths {}
      if {[llength $pin] > 0} {
        set paths [find_timing_paths -path_delay $delay -through $pin -scenes $scene]
      }
      if {[llength $paths] == 0} {
        puts [format "%s: %-44s %-5s at %s: no path" $title $name $check $scene]
        continue
      }
      set path [lindex $paths 0]
      puts [format "%s: %-44s %-5s at %s: slack %.3f ns from %s to %s" $title $name $check $scene \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Remember every cell's master and place, which a metal-only change keeps
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Gather the changed pins and report their paths on the base
foreach script $::env(ECO_SCRIPTS) {
  source $script
}
report_eco_pins "Before"

# Apply the change scripts
set ::eco_dry 0
global_route -start_incremental
foreach script $::env(ECO_SCRIPTS) {
  puts "== $script"
  source $script
}
if {$::eco_edits == 0} {
  error "the change scripts made no edit"
}

# Stop on an input that a change left open or on a net without a driver, which floats in silicon
set open {}
foreach name $::eco_cells {
  foreach iterm [[eco_instance $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open "$name/[[$iterm getMTerm] getName] has no net"
    } elseif {[llength [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]] == 0 &&
              [llength [$net getBTerms]] == 0} {
      lappend open "$name/[[$iterm getMTerm] getName] is on [$net getName], which nothing drives"
    }
  }
}
if {[llength $open] > 0} {
  error "the change leaves inputs open: [join $open {; }]"
}

# Stop on a changed net that drives more pins than the Liberty fanout limit
set over {}
foreach name $::eco_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
  if {$loads > $eco_fanout} {
    lappend over "$name drives $loads pins"
  }
}
if {[llength $over] > 0} {
  error "the change takes nets past a fanout of $eco_fanout: [join $over {; }]"
}
puts "ECO: every changed net drives $eco_fanout pins or fewer"

# Remove the nets that the change left without a pin, such as the old net of a revision tie
# The parasitics writers give such a net an empty connection list, which readers refuse.
foreach name $::eco_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    set ::eco_nets [lsearch -all -inline -exact -not $::eco_nets $name]
    puts "ECO: remove the net $name, which the change left without a pin"
  }
}

# Route the changed nets again on the base layers
proc eco_wire_length {} {
  set length 0
  foreach name $::eco_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  return $length
}
set length_before [eco_wire_length]
foreach name $::eco_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $flow_signal_layers -clock $flow_signal_layers
global_route -end_incremental
lassign [split $flow_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(BUILD)/route_drc.rpt -verbose 1

# Count the cells that moved, changed or came and went
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    puts "ECO: $name was added"
    incr changed
  } elseif {[dict get $cells_before $name] ne $now} {
    puts "ECO: $name moved or changed from [dict get $cells_before $name] to $now"
    incr changed
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  puts "ECO: $name was removed"
  incr changed
}
puts "ECO: $::eco_edits edits, [llength $::eco_nets] nets routed again, $changed cells changed or moved"
set length_after [eco_wire_length]
puts [format "Wire length of the changed nets: %.1f um before, %.1f um after, %.1f um added" \
  [microns $length_before] [microns $length_after] [microns [expr {$length_after - $length_before}]]]
puts "ECO nets: [join $::eco_nets { }]"

# Check the new wires
set antennas [check_antennas -report_file $::env(BUILD)/route_antennas.rpt]
drt::check_drc -output_file $::env(BUILD)/route_drc_check.rpt
set markers [expr {[count_drc_markers $::env(BUILD)/route_drc.rpt] + [count_drc_markers $::env(BUILD)/route_drc_check.rpt]}]
puts "Antenna violations: $antennas"
puts "Routing rule markers: $markers"
if {$markers > 0} {
  error "the change left $markers routing rule markers"
}

# Write the layout, the netlist and the parasitics as the routing stage does
write_routed eco final
read_parasitics $::env(BUILD) final

# Report the changed paths and the worst of each corner
report_eco_pins "After"
report_corners "Changed"
