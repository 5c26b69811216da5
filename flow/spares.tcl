# Spare cells

source $::env(FLOW_DIR)/common.tcl

open_stage place

# Gather the placed logic cells of the core by tile
# Pads, memories, ties and physical cells are not logic that a fix would rewire.
set core [[block] getCoreArea]
set tile [dbu $spares_tile]
set tiles [dict create]
set logic 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_tie* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  lassign [center $inst] x y
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict lappend tiles $key $inst
  incr logic
}

# Choose an anchor in each tile that holds logic: the logic cell nearest the tile's centre of logic
# The anchor lies in a row that already carries logic, so the group lands clear of the memories' keep-outs.
# Tiles are taken from the fullest down, and an anchor closer than the spacing to one already taken is dropped,
# since logic that straddles a tile's edge would otherwise get two groups side by side.
set order [lsort -integer -decreasing -index 1 [lmap key [dict keys $tiles] {list $key [llength [dict get $tiles $key]]}]]
set anchors {}
foreach entry $order {
  set key [lindex $entry 0]
  set cells [dict get $tiles $key]
  if {[llength $cells] < $spares_min_cells} {
    continue
  }
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set middle_x [mean $xs]
  set middle_y [mean $ys]
  set best {}
  set best_distance {}
  foreach inst $cells x $xs y $ys {
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lassign [center $best] best_x best_y
  set crowded 0
  foreach anchor $anchors {
    lassign [center [lindex $anchor 1]] x y
    if {abs($x - $best_x) + abs($y - $best_y) < [dbu $spares_spacing]} {
      set crowded 1
    }
  }
  if {!$crowded} {
    lappend anchors [list $key $best]
  }
}

# Add a group at the farthest logic cell until every logic cell lies within reach of a group
set all_cells [concat {*}[dict values $tiles]]
set nearest [lmap inst $all_cells {expr {1e12}}]
set added {}
set todo $anchors
while {[llength $todo] > 0} {
  foreach anchor $todo {
    lassign [center [lindex $anchor 1]] group_x group_y
    set index 0
    foreach inst $all_cells {
      lassign [center $inst] x y
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance < [lindex $nearest $index]} {
        lset nearest $index $distance
      }
      incr index
    }
  }
  set todo {}
  set farthest [tcl::mathfunc::max {*}$nearest]
  if {$farthest > [dbu $spares_reach]} {
    set far [lindex $all_cells [lsearch -exact $nearest $farthest]]
    lassign [center $far] x y
    set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}] reach]
    lappend anchors [list $key $far]
    set todo [list [list $key $far]]
  }
}
set anchors [lsort -dictionary -index 0 $anchors]

# Create each group beside its anchor, its inputs on tie-low cells and its outputs open
# The flop's reset is tied low too, so it holds 0 and never shows X in simulation.
set tie_master [[ord::get_db] findMaster $spares_tie]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set spares {}
set ties {}
set area 0.0
set group_index 0

# Add one group beside an anchor cell
proc add_group {inst key} {
  global spares ties area group_index tie_master tie_pin row_height site_width core spares_group spares_tie_fanout
  set group [format "spare_g%02d" $group_index]
  incr group_index
  set anchor_x [[$inst getBBox] xMin]
  set anchor_y [[$inst getBBox] yMin]
  set members {}
  foreach {cell count} $spares_group {
    set short [string range $cell 7 end]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members ${group}_${short}_$copy $cell
    }
  }

  # Lay the group out in rows of four cells above the anchor; legalization spreads them
  set inputs {}
  set members_placed {}
  set slot 0
  foreach {name cell} $members {
    set master [[ord::get_db] findMaster $cell]
    set spare [odb::dbInst_create [block] $master $name]
    set x [expr {$anchor_x + ($slot % 4) * [dbu 6.0]}]
    set y [expr {$anchor_y + ($slot / 4) * $row_height}]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend spares $spare
    lappend members_placed $spare
    incr slot
  }

  # Tie the inputs, at most the tie cell's fan-out limit on each
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spares_tie_fanout} {
    set name ${group}_tie_$tie_index
    set tie [odb::dbInst_create [block] $tie_master $name]
    $tie setLocation [expr {$anchor_x + ($tie_index % 4) * [dbu 6.0]}] [expr {$anchor_y - ($tie_index / 4 + 1) * $row_height}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${group}_low_$tie_index]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spares_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set area [expr {$area + [microns [$tie_master getWidth]] * [microns [$tie_master getHeight]]}]
    lappend ties $tie
    lappend members_placed $tie
    incr tie_index
  }

  # Shift the group inside the core by whole rows and sites. An anchor in the top or bottom row would
  # otherwise leave rows of the group outside the core, and legalization would carry them far from it.
  set low_x [tcl::mathfunc::min {*}[lmap cell $members_placed {[$cell getBBox] xMin}]]
  set high_x [tcl::mathfunc::max {*}[lmap cell $members_placed {[$cell getBBox] xMax}]]
  set low_y [tcl::mathfunc::min {*}[lmap cell $members_placed {[$cell getBBox] yMin}]]
  set high_y [tcl::mathfunc::max {*}[lmap cell $members_placed {[$cell getBBox] yMax}]]
  set shift_x 0
  set shift_y 0
  if {$high_x > [$core xMax]} {
    set shift_x [expr {-(($high_x - [$core xMax] + $site_width - 1) / $site_width) * $site_width}]
  } elseif {$low_x < [$core xMin]} {
    set shift_x [expr {(([$core xMin] - $low_x + $site_width - 1) / $site_width) * $site_width}]
  }
  if {$high_y > [$core yMax]} {
    set shift_y [expr {-(($high_y - [$core yMax] + $row_height - 1) / $row_height) * $row_height}]
  } elseif {$low_y < [$core yMin]} {
    set shift_y [expr {(([$core yMin] - $low_y + $row_height - 1) / $row_height) * $row_height}]
  }
  if {$shift_x != 0 || $shift_y != 0} {
    foreach cell $members_placed {
      lassign [$cell getLocation] x y
      $cell setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    }
    puts [format "%s shifted by (%.2f, %.2f) um to lie inside the core" $group [microns $shift_x] [microns $shift_y]]
  }
  lassign [center $inst] x y
  puts [format "%s at (%.0f, %.0f) in tile %s: %d cells, %d ties" $group [microns $x] [microns $y] $key \
    [expr {[llength $members] / 2}] $tie_index]
}

foreach anchor $anchors {
  lassign $anchor key inst
  add_group $inst $key
}
global_connect

# Measure each logic cell's distance to the nearest group's centre, as legalization leaves the groups
proc group_centres {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      dict lappend cells $group $inst
    }
  }
  set centres {}
  dict for {group members} $cells {
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
    lappend centres [list [mean $xs] [mean $ys]]
  }
  return $centres
}

proc nearest_group {inst centres} {
  lassign [center $inst] x y
  set nearest {}
  foreach point $centres {
    lassign $point group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Legalize, and add a group at the farthest logic cell while legalization has carried groups out of its reach
# A group whose anchor lies in a full region, such as the link band under the pads, can land far from it.
for {set round 0} {1} {incr round} {
  detailed_placement -max_displacement $detail_max_displacement
  set centres [group_centres]
  set farthest 0
  set far {}
  foreach inst $all_cells {
    set distance [nearest_group $inst $centres]
    if {$distance > $farthest} {
      set farthest $distance
      set far $inst
    }
  }
  if {$farthest <= [dbu $spares_reach]} {
    break
  }
  if {$round == 5} {
    error [format "after legalization %s lies %.0f um from the nearest spare group" [$far getName] [microns $farthest]]
  }
  lassign [center $far] x y
  puts [format "Legalization left %s %.0f um from the nearest group; adding one beside it" [$far getName] \
    [microns $farthest]]
  add_group $far [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}] legalized]
  global_connect
}

# Report, for each unit, how far its farthest logic cell lies from the nearest group
set reach [dict create]
foreach inst $all_cells {
  set nearest [nearest_group $inst $centres]
  set name [$inst getName]
  set unit [expr {[regexp {^u_core\.(u_[a-z_]+[0-9]*)} $name -> unit] ? $unit : "other"}]
  if {![dict exists $reach $unit] || $nearest > [dict get $reach $unit]} {
    dict set reach $unit $nearest
  }
}
foreach unit [lsort [dict keys $reach]] {
  puts [format "Spare reach %-20s %5.0f um" $unit [microns [dict get $reach $unit]]]
}

# Keep every spare and its ties through repair and buffering
# The flops stay free, since a kept flop stops the clock tree builder, and only their ties are kept.
foreach inst [concat $spares $ties] {
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach tie $ties {
  set_dont_touch [get_nets [[[$tie findITerm $tie_pin] getNet] getName]]
}
# Keep both ties of every revision bit and the bit's net, which repair would otherwise merge with other ties
# The unused tie has no net, so placement leaves it anywhere: put it beside the used one, so that a revision
# change is a short wire.
set revision_ties 0
foreach inst [[block] getInsts] {
  if {![string match u_core.u_revision.*.u_high [$inst getName]]} {
    continue
  }
  set high $inst
  set low [[block] findInst [string range [$inst getName] 0 end-6]u_low]
  if {$low eq "NULL"} {
    error "no tie-low cell beside [$high getName]"
  }
  set used {}
  foreach tie [list $high $low] {
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        [$iterm getNet] setDoNotTouch 1
        lappend used $tie
      }
    }
  }
  if {[llength $used] != 1} {
    error "[$high getName] and its pair drive [llength $used] nets, not 1"
  }
  set free [expr {$used eq $high ? $low : $high}]
  set box [$used getBBox]
  $free setLocation [$box xMax] [$box yMin]
  $free setOrient [$used getOrient]
  incr revision_ties 2
}
if {$revision_ties != 16} {
  error "found $revision_ties revision tie cells, not 16"
}

puts [format "Spares: %d groups, %d cells and %d ties, %.0f um2, %.2f%% of %d logic cells" \
  $group_index [llength $spares] [llength $ties] $area [expr {100.0 * [llength $spares] / $logic}] $logic]

save_stage spares
