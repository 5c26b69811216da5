# Decoupling capacitance

source $::env(FLOW_DIR)/common.tcl

open_stage_corners global_route

set core [[block] getCoreArea]
set site [[lindex [[block] getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the decap cells, largest first
set masters {}
foreach {name capacitance} $decap_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  lappend masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
set smallest [lindex $masters end 1]

# Index the rows by their height in the core
set rows {}
foreach row [[block] getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $row $x [$row getSiteCount]]
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]

# Give the site range that a box covers in a row, or nothing
proc sites_of {entry left right} {
  lassign $entry row origin count
  set first [expr {max(0, ($left - $origin) / $::site_width)}]
  set last [expr {min($count, ($right - $origin + $::site_width - 1) / $::site_width)}]
  if {$first >= $last} {
    return {}
  }
  return [list $first $last]
}

# Mark a box as taken in every row it crosses
proc take {box} {
  lassign $box left bottom right top
  set y [expr {$::row_base + max(0, ($bottom - $::row_base) / $::row_height) * $::row_height}]
  for {} {$y < $top} {incr y $::row_height} {
    if {![dict exists $::rows $y] || $y + $::row_height <= $bottom} {
      continue
    }
    foreach entry [dict get $::rows $y] {
      set range [sites_of $entry $left $right]
      if {[llength $range]} {
        dict lappend ::taken [lindex $entry 0] $range
      }
    }
  }
}

# Take the placed cells, the macros with their halos and the placement blockages
# A macro keeps its halo on every side, whether or not the rows there were cut.
set taken {}
set halo [dbu $macros_halo_sides]
set halo_boxes {}
set spares {}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend halo_boxes [list [$inst getName] $grown]
    take $grown
    continue
  }
  take [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match spare_g* [$inst getName]] || [string match u_core.u_revision.* [$inst getName]]} {
    lappend spares $inst
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend halo_boxes [list blockage $grown]
  take $grown
}

# Keep plain fill sites beside every spare and revision tie, for the pin access of a metal-only change
set gap [expr {$decap_spare_sites * $site_width}]
foreach inst $spares {
  set box [$inst getBBox]
  take [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]]
  take [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
}

# Merge the taken ranges into the free ranges of each row
set free {}
set free_sites 0
dict for {y entries} $rows {
  foreach entry $entries {
    set row [lindex $entry 0]
    set ranges {}
    if {[dict exists $taken $row]} {
      set ranges [lsort -integer -index 0 [dict get $taken $row]]
    }
    set start 0
    set open {}
    foreach range $ranges {
      lassign $range first last
      if {$first > $start} {
        lappend open [list $start $first]
        incr free_sites [expr {$first - $start}]
      }
      set start [expr {max($start, $last)}]
    }
    if {$start < [lindex $entry 2]} {
      lappend open [list $start [lindex $entry 2]]
      incr free_sites [expr {[lindex $entry 2] - $start}]
    }
    dict set free $row $open
  }
}
puts "Free sites: $free_sites"

# Find the clock gates, and the clock tree's buffers and inverters: one input, driving a clock net
set clock_cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isSequential]} {
    continue
  }
  if {[$master getName] in $flow_clock_gate_cells} {
    lappend clock_cells $inst
    continue
  }
  set inputs 0
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock && $inputs == 1} {
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells] == 0} {
  error "no clock tree cells found"
}
puts "Clock cells: [llength $clock_cells]"

# Give rows whole as windows, each a row and a site range
proc whole_rows {rows_wanted} {
  set windows {}
  foreach row $rows_wanted {
    lappend windows [list $row 0 [$row getSiteCount]]
  }
  return $windows
}

# Clock region: free sites within the radius of a clock cell
set radius [dbu $decap_clock_radius]
set clock_windows {}
foreach inst $clock_cells {
  lassign [center $inst] x y
  dict for {row_y entries} $rows {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $radius} {
      continue
    }
    set reach [expr {int(sqrt(double($radius) * $radius - double($dy) * $dy))}]
    foreach entry $entries {
      set range [sites_of $entry [expr {$x - $reach}] [expr {$x + $reach}]]
      if {[llength $range]} {
        lappend clock_windows [list [lindex $entry 0] {*}$range]
      }
    }
  }
}

# Busy rows: the share of rows with the most registers per unit of length, densest first
set flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isSequential] && [[$inst getMaster] isCore] && ![string match spare_g* [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops $y $x
  }
}
set density {}
dict for {y entries} $rows {
  if {![dict exists $flops $y]} {
    continue
  }
  foreach entry $entries {
    lassign $entry row origin count
    set end [expr {$origin + $count * $site_width}]
    set found 0
    foreach x [dict get $flops $y] {
      if {$x >= $origin && $x < $end} {
        incr found
      }
    }
    if {$found > 0} {
      lappend density [list $row [expr {$found / ($count * [microns $site_width])}]]
    }
  }
}
set density [lsort -real -decreasing -index 1 $density]
set busy [lrange $density 0 [expr {int(ceil([llength $density] * $decap_busy_share)) - 1}]]
set busy_windows [whole_rows [lmap item $busy {lindex $item 0}]]

# Link band: the rows within reach of the core's north edge
set band_bottom [expr {[$core yMax] - [dbu $decap_link_band]}]
set link_rows {}
dict for {y entries} $rows {
  if {$y + $row_height > $band_bottom} {
    lappend link_rows {*}[lmap entry $entries {lindex $entry 0}]
  }
}
set link_windows [whole_rows $link_rows]

# The rest of the rows
set rest_windows [whole_rows [[block] getRows]]

# Fill the free part of each window with the largest decap first, left to right
# A window's leftover sites stay free, so that a later region can join them to its own.
proc fill_windows {region windows} {
  global free masters site_width
  set count 0
  foreach window $windows {
    lassign $window row first last
    lassign [$row getOrigin] origin y
    set orient [$row getOrient]
    set open {}
    foreach range [dict get $free $row] {
      lassign $range start end
      set low [expr {max($start, $first)}]
      set high [expr {min($end, $last)}]
      if {$high - $low < $::smallest} {
        lappend open $range
        continue
      }
      set at $low
      foreach entry $masters {
        lassign $entry master sites
        while {$at + $sites <= $high} {
          set inst [odb::dbInst_create [block] $master decap_${region}_[incr ::decap_index]]
          $inst setOrient $orient
          $inst setLocation [expr {$origin + $at * $site_width}] $y
          $inst setPlacementStatus FIRM
          dict lappend ::placed $region $inst
          incr at $sites
          incr count
        }
      }
      if {$start < $low} {
        lappend open [list $start $low]
      }
      if {$at < $end} {
        lappend open [list $at $end]
      }
    }
    dict set free $row $open
  }
  return $count
}

# Fill the regions in order
set placed {}
set decap_index 0
foreach region {clock busy link rest} {
  dict set placed $region {}
  set windows [set ${region}_windows]
  puts "Region $region: [llength $windows] windows, [fill_windows $region $windows] decap cells"
}
set left_sites [tcl::mathop::+ 0 {*}[lmap {row ranges} $free {
  tcl::mathop::+ 0 {*}[lmap range $ranges {expr {[lindex $range 1] - [lindex $range 0]}}]
}]]
puts [format "Left to the fill cells: %d of %d free sites, %.0f um2" $left_sites $free_sites \
  [expr {$left_sites * [microns $site_width] * [microns $row_height]}]]

# Connect the supplies and check the rows
global_connect
check_placement -verbose

# Check by query that every decap is on the supplies, outside the halos and blockages, and clear of the spares
# and revision ties
set faults 0
set decap_rows {}
foreach {region insts} $placed {
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend decap_rows [$box yMin] [list [$box xMin] [$box xMax]]
    foreach item $halo_boxes {
      lassign $item owner halo_box
      lassign $halo_box left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        puts "FAIL [$inst getName] lies in the halo of $owner"
        incr faults
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr faults
      }
    }
  }
}
foreach inst $spares {
  set box [$inst getBBox]
  if {![dict exists $decap_rows [$box yMin]]} {
    continue
  }
  foreach range [dict get $decap_rows [$box yMin]] {
    lassign $range left right
    if {$left < [$box xMax] + $gap && $right > [$box xMin] - $gap} {
      puts "FAIL a decap at [microns $left] um lies within $decap_spare_sites sites of [$inst getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "$faults decap cells out of place"
}

# Report the decap by region
set capacitance_of {}
foreach entry $masters {
  dict set capacitance_of [[lindex $entry 0] getName] [lindex $entry 2]
}
foreach region {clock busy link rest total} {
  set counts {}
  set area 0.0
  set capacitance 0.0
  set insts [expr {$region eq "total" ? [concat {*}[dict values $placed]] : [dict get $placed $region]}]
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set capacitance [expr {$capacitance + [dict get $capacitance_of [$master getName]]}]
  }
  set text [join [lmap entry $masters {
    set name [[lindex $entry 0] getName]
    format "%d %s" [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] $name
  }] ", "]
  puts [format "Decap %-5s %s, %.0f um2, %.1f pF" $region $text $area [expr {$capacitance / 1000.0}]]
}

save_stage decap
