# Repair after detailed routing

source $::env(FLOW_DIR)/common.tcl

open_stage_corners route
read_modes
read_parasitics $::env(BUILD) route
set_dont_use $flow_dont_use

set site [[lindex [[block] getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [[block] getCoreArea]

# Remember every cell's master and place
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# Give a cell's kind: decap, fill, spare, tie or logic
proc cell_kind {name master} {
  if {[string match sg13g2_decap_* $master]} {
    return decap
  } elseif {[string match sg13g2_fill_* $master]} {
    return fill
  } elseif {[string match spare_g* $name]} {
    return spare
  } elseif {[string match u_core.u_revision.* $name]} {
    return tie
  }
  return logic
}

# Report the paths under the targets by class
set classes_before [path_classes $flow_setup_target $flow_hold_target]
report_path_classes "Before repair" $classes_before $flow_setup_target $flow_hold_target
report_corners "Before repair"

# Read the droop estimate's tiles, and close those within the guard of the margin line to decap removal
proc read_droop_tiles {path} {
  if {![file exists $path]} {
    error "no droop table $path"
  }
  set channel [open $path]
  set header {}
  set tiles {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      foreach column {tile x0_um y0_um x1_um y1_um droop_rail_mv bist_droop_rail_mv c_decap_pf} {
        if {[lsearch -exact $header $column] < 0} {
          error "$path has no column $column"
        }
      }
      continue
    }
    set row {}
    foreach column $header value $fields {
      dict set row $column $value
    }
    dict set tiles [dict get $row tile] $row
  }
  close $channel
  if {[dict size $tiles] == 0} {
    error "$path holds no tiles"
  }
  return $tiles
}
set tiles [read_droop_tiles $repair_droop_table]
set closed {}
set line [expr {$repair_droop_line - $repair_droop_guard}]
dict for {name row} $tiles {
  set droop [expr {max([dict get $row droop_rail_mv], [dict get $row bist_droop_rail_mv])}]
  if {$droop > $line} {
    dict set closed $name $droop
  }
}
puts [format "Droop tiles closed to decap removal, over %.1f mV: %s" $line \
  [join [lmap {name droop} $closed {format "%s %.1f" $name $droop}] ", "]]

proc tile_at {x y} {
  set x [microns $x]
  set y [microns $y]
  dict for {name row} $::tiles {
    if {$x >= [dict get $row x0_um] && $x < [dict get $row x1_um] && $y >= [dict get $row y0_um] && $y < [dict get $row y1_um]} {
      return $name
    }
  }
  return ""
}

# Centre the forwarded clock's output window on the routed parasitics
set_dont_touch [get_cells -quiet {spare_g* u_core.u_revision.*}]
global_route -start_incremental
set window_cells [center_forward_clock $cts_forward_delays $cts_forward_trims $cts_forward_ports \
  $flow_setup_target $flow_hold_target]

# Repair setup and hold on the routed parasitics
# No cell moves and no buffer comes out, so that only new and resized cells need a place.
repair_timing -setup -setup_margin [expr {$flow_setup_target + $repair_setup_margin}] -skip_cell_moves \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_placing_again

# Size up each driver that breaks its slew, capacitance or fanout limit on the routed parasitics, with the scan
# enable free
# A net can read under its limit on the global routes and over it on the detailed ones: a scan enable buffer
# drove 0.31 pF against its 0.30 pF limit after routing. The timer's own design repair moves cells, fill
# included, so the next size of the same cell takes the net here, and the placement below puts it.
proc size_up_violators {} {
  global scan_enable_pad flow_dont_use
  set net [[[[block] findInst $scan_enable_pad] findITerm pad] getNet]
  set port [get_ports [[lindex [$net getBTerms] 0] getName]]
  unset_case_analysis $port
  with_output_to_variable rules {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set_case_analysis 0 $port
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*VIOLATED} $rules] {
    set inst [[block] findInst [file dirname $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isPad]} {
      continue
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      set inst [[[$iterm getNet] getFirstOutput] getInst]
    }
    dict set drivers [$inst getName] $inst
  }
  set sized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set larger {}
    if {![$inst isDoNotTouch] && [regexp {^(.*_)([0-9]+)$} $master -> base drive]} {
      foreach size {2 4 8 16} {
        set banned [expr {[[ord::get_db] findMaster $base$size] eq "NULL"}]
        foreach pattern $flow_dont_use {
          if {[string match $pattern $base$size]} {
            set banned 1
          }
        }
        if {$size > $drive && !$banned} {
          set larger $base$size
          break
        }
      }
    }
    if {$larger eq ""} {
      puts "Limit broken behind $name ($master), which has no larger size to take"
      continue
    }
    replace_cell $name $larger
    puts "Sized up $name from $master to $larger"
    incr sized
  }
  puts "Drivers sized up for their limits: $sized"
}
size_up_violators

# Pad each endpoint under the hold target, or within the selection over it, with the smallest delay cell that lifts
# it past the target and margin without taking its setup under the target
# The timer's own hold repair, on parasitics read from extraction, went on to pad 1,573 paths that met the target.
proc pin_slack {pin delay} {
  set slack 1e9
  foreach scene [sta::scenes] {
    if {$delay eq "max" && ![string match *slow [$scene name]]} {
      continue
    }
    foreach path [find_timing_paths -path_delay $delay -scenes [$scene name] -to $pin -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}
set hold_pins {}
foreach scene [sta::scenes] {
  foreach path [find_timing_paths -path_delay min -scenes [$scene name] -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [expr {$flow_hold_target + $repair_hold_select}]] {
    set pin [get_property $path endpoint]
    dict set hold_pins [get_full_name $pin] $pin
  }
}
set hold_aim [expr {$flow_hold_target + $repair_hold_margin}]
dict for {name pin} $hold_pins {
  if {[$pin is_top_level_port]} {
    puts "Hold at the port $name is left to its board timing"
    continue
  }
  set hold_before [pin_slack $pin min]
  set setup_before [pin_slack $pin max]
  set setup_floor [expr {min($setup_before, $flow_setup_target)}]
  set inst [[block] findInst [get_full_name [$pin instance]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set choice {}
  foreach master $repair_hold_cells {
    trial_begin
    insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_repair -net_name hold_repair_net
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    trial_undo
    puts [format "Hold at %s with %s: %.3f ns, setup %.3f ns" $name $master $hold $setup]
    if {$setup >= $setup_floor && ($choice eq {} || $hold > [lindex $choice 1])} {
      set choice [list $master $hold $setup]
    }
    if {$choice ne {} && [lindex $choice 1] >= $hold_aim} {
      break
    }
  }
  if {$choice eq {}} {
    puts [format "Hold at %s: %.3f ns, no delay cell keeps its setup" $name $hold_before]
    continue
  }
  insert_buffer -buffer_cell [lindex $choice 0] -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name hold_repair -net_name hold_repair_net
  puts [format "Hold at %s: %.3f ns to %.3f ns with %s, setup %.3f ns to %.3f ns" $name $hold_before \
    [lindex $choice 1] [lindex $choice 0] $setup_before [lindex $choice 2]]
}

# Sort the changed cells: added, resized, or moved by the repair
set added {}
set resized {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "Repair: [llength $added] cells added, [llength $resized] resized"

# Index the rows and what stands in them
# Every row site is taken by a cell, the fill and decap included. A site that a resized cell leaves is free.
set rows {}
foreach row [[block] getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set to_place [concat $added $resized]
set placing {}
foreach inst $to_place {
  dict set placing [$inst getName] 1
}
set occupants {}
foreach inst [[block] getInsts] {
  if {[dict exists $placing [$inst getName]] || ![$inst isPlaced] || ![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupants $y [list [$box xMin] [$box xMax] $inst [cell_kind [$inst getName] [[$inst getMaster] getName]]]
  }
}
foreach inst $resized {
  set box [$inst getBBox]
  lassign [dict get $before [$inst getName]] master x y
  set width [[[ord::get_db] findMaster $master] getWidth]
  dict lappend occupants $y [list $x [expr {$x + $width}] NULL free]
}
dict for {y entries} $occupants {
  dict set occupants $y [lsort -integer -index 0 $entries]
}

# Keep the fill and decap beside every spare and revision tie
set gap [expr {$decap_spare_sites * $site_width}]
set kept {}
dict for {y entries} $occupants {
  foreach entry $entries {
    lassign $entry left right inst kind
    if {$kind ni {spare tie}} {
      continue
    }
    foreach other $entries {
      lassign $other other_left other_right other_inst other_kind
      if {$other_kind in {fill decap} && $other_left < $right + $gap && $other_right > $left - $gap} {
        dict set kept [$other_inst getName] 1
      }
    }
  }
}
puts "Fill and decap kept beside spares and ties: [dict size $kept]"

# Keep clear of the macros' halos and the blockages
set halo [dbu $macros_halo_sides]
set keep_out {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set capacitance_of {}
foreach {name capacitance} $decap_cells {
  dict set capacitance_of $name $capacitance
}
set decap_in_tile {}
set taken_in_tile {}
dict for {name row} $tiles {
  dict set decap_in_tile $name [expr {[dict get $row c_decap_pf] * 1000.0}]
  dict set taken_in_tile $name 0.0
}

# Find the sites for a cell: the window of removable cells nearest its wanted place
# A window may hold fill, decap and free sites only, none of them kept beside a spare or tie. Decap counts as
# distance, so fill is taken first, and decap in a closed tile or past a tile's share is never taken.
proc find_window {width x y reach} {
  global occupants rows row_height site_width kept closed keep_out capacitance_of repair_decap_cost \
    repair_tile_share decap_in_tile taken_in_tile
  set radius [dbu $reach]
  set best {}
  dict for {row_y spans} $rows {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $radius || ![dict exists $occupants $row_y]} {
      continue
    }
    foreach span $spans {
      lassign $span row_left row_right orient
      set low [expr {max($row_left, $x - $radius)}]
      set high [expr {min($row_right, $x + $radius)}]
      if {$high - $low < $width} {
        continue
      }
      # Gather runs of removable cells without gaps
      set runs {}
      set run {}
      set run_end {}
      foreach entry [dict get $occupants $row_y] {
        lassign $entry left right inst kind
        if {$right <= $low || $left >= $high} {
          continue
        }
        set removable [expr {$kind eq "free" || ($kind in {fill decap} && ![dict exists $kept [$inst getName]])}]
        if {$removable && $run ne {} && $left == $run_end} {
          lappend run $entry
          set run_end $right
        } elseif {$removable} {
          if {$run ne {}} {
            lappend runs $run
          }
          set run [list $entry]
          set run_end $right
        } else {
          if {$run ne {}} {
            lappend runs $run
          }
          set run {}
          set run_end {}
        }
      }
      if {$run ne {}} {
        lappend runs $run
      }
      foreach run $runs {
        set first [lindex $run 0 0]
        set last [lindex $run end 1]
        if {$last - $first < $width} {
          continue
        }
        # Try the place nearest the wanted one and each fill cell's left edge
        set starts [list [expr {$first + (min(max($x - $width / 2, $first), $last - $width) - $first) / $site_width * $site_width}]]
        foreach entry $run {
          if {[lindex $entry 3] ne "decap" && [lindex $entry 0] + $width <= $last} {
            lappend starts [lindex $entry 0]
          }
        }
        foreach start [lsort -unique -integer $starts] {
          set end [expr {$start + $width}]
          set blocked 0
          foreach box $keep_out {
            lassign $box left bottom right top
            if {$start < $right && $end > $left && $row_y < $top && $row_y + $row_height > $bottom} {
              set blocked 1
            }
          }
          if {$blocked} {
            continue
          }
          set removed {}
          set capacitance 0.0
          set tile_ok 1
          set window_tiles {}
          foreach entry $run {
            lassign $entry left right inst kind
            if {$right <= $start || $left >= $end} {
              continue
            }
            lappend removed $entry
            if {$kind eq "decap"} {
              set tile [tile_at [expr {($left + $right) / 2}] [expr {$row_y + $row_height / 2}]]
              set amount [dict get $capacitance_of [[$inst getMaster] getName]]
              if {$tile eq "" || [dict exists $closed $tile]} {
                set tile_ok 0
              } else {
                dict set window_tiles $tile [expr {([dict exists $window_tiles $tile] ? [dict get $window_tiles $tile] : 0.0) + $amount}]
              }
              set capacitance [expr {$capacitance + $amount}]
            }
          }
          dict for {tile amount} $window_tiles {
            if {[dict get $taken_in_tile $tile] + $amount > $repair_tile_share * [dict get $decap_in_tile $tile]} {
              set tile_ok 0
            }
          }
          if {!$tile_ok} {
            continue
          }
          set cost [expr {[microns [expr {abs($start + $width / 2 - $x) + $dy}]] + $repair_decap_cost * $capacitance}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $start $orient $removed $capacitance]
          }
        }
      }
    }
  }
  return $best
}

# Place a cell in its window: take out the cells there, refill the rest of a cut decap with smaller decap
set taken {}
set refilled {}
proc place_in_window {inst window} {
  global occupants taken refilled decap_cells capacitance_of taken_in_tile site_width row_height
  lassign $window cost row_y start orient removed capacitance
  set end [expr {$start + [[$inst getMaster] getWidth]}]
  set entries [dict get $occupants $row_y]
  foreach entry $removed {
    set entries [lsearch -all -inline -not -exact $entries $entry]
    lassign $entry left right cell kind
    if {$kind eq "free"} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {$kind eq "decap"} {
      set tile [tile_at [expr {($left + $right) / 2}] [expr {$row_y + $row_height / 2}]]
      dict set taken_in_tile $tile [expr {[dict get $taken_in_tile $tile] + [dict get $capacitance_of $master]}]
      lappend taken [list [$cell getName] $master [microns $left] [microns $row_y] [dict get $capacitance_of $master] $tile]
    }
    odb::dbInst_destroy $cell
    # Refill the cut parts of a decap
    foreach {part_left part_right} [list $left [expr {min($right, $start)}] [expr {max($left, $end)}] $right] {
      set at $part_left
      foreach {name amount} $decap_cells {
        set master_db [[ord::get_db] findMaster $name]
        set width [$master_db getWidth]
        while {$kind eq "decap" && $at + $width <= $part_right} {
          set refill [odb::dbInst_create [block] $master_db repair_decap_[llength $refilled]]
          $refill setOrient $orient
          $refill setLocation $at $row_y
          $refill setPlacementStatus FIRM
          lappend refilled [list [$refill getName] $name [microns $at] [microns $row_y] $amount \
            [tile_at [expr {$at + $width / 2}] [expr {$row_y + $row_height / 2}]]]
          lappend entries [list $at [expr {$at + $width}] $refill decap]
          incr at $width
        }
      }
      if {$at < $part_right} {
        lappend entries [list $at $part_right NULL free]
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  lappend entries [list $start $end $inst logic]
  dict set occupants $row_y [lsort -integer -index 0 $entries]
}

# Place the new and resized cells, largest first
set placed 0
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $to_place] {
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
            lassign [center [$other getInst]] x y
            break
          }
        }
      }
    }
  }
  # Search around the cell's centre in x and its lower edge in y
  set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set window [find_window [[$inst getMaster] getWidth] $x $y $repair_search_radius]
  if {$window eq {}} {
    set window [find_window [[$inst getMaster] getWidth] $x $y [expr {3 * $repair_search_radius}]]
  }
  if {$window eq {}} {
    error "no sites within [expr {3 * $repair_search_radius}] um of [$inst getName] that the repair may take"
  }
  place_in_window $inst $window
  puts [format "Placed %s (%s) at (%.2f, %.2f), %.1f um from its wanted place, %d cells taken out, %.1f fF of decap" \
    [$inst getName] [[$inst getMaster] getName] [microns [lindex $window 2]] [microns [lindex $window 1]] \
    [microns [expr {abs([lindex $window 2] - $x) + abs([lindex $window 1] - $y)}]] [llength [lindex $window 4]] \
    [lindex $window 5]]
  incr placed
}
global_connect

# Route again the nets of the new and resized cells
set nets {}
foreach inst $to_place {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [dict size $nets]"
set_routing_layers -signal $flow_signal_layers -clock $flow_signal_layers
global_route -end_incremental
lassign [split $flow_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(BUILD)/repair_drc.rpt -verbose 1

# Fill the free sites and check the rows
filler_placement $route_fillers
global_connect
check_placement -verbose

# Count the cells that the repair moved, changed or took out against its rules
# Only added and resized cells may change; only fill and decap that is not kept beside a spare or tie may go.
proc changed_cells {before after allowed kept} {
  set faults {}
  dict for {name place} $before {
    if {[dict exists $allowed $name]} {
      continue
    }
    set kind [cell_kind $name [lindex $place 0]]
    if {![dict exists $after $name]} {
      if {$kind ni {fill decap} || [dict exists $kept $name]} {
        lappend faults "$name ($kind) was taken out"
      }
    } elseif {[dict get $after $name] ne $place} {
      lappend faults "$name ($kind) moved or changed from $place to [dict get $after $name]"
    }
  }
  return $faults
}
set allowed {}
foreach inst $to_place {
  dict set allowed [$inst getName] 1
}
set after [cell_places]
set faults [changed_cells $before $after $allowed $kept]
foreach fault $faults {
  puts "FAIL $fault"
}
puts "Cells moved, changed or taken out against the rules: [llength $faults]"
if {[llength $faults] > 0} {
  error "the repair moved, changed or took out [llength $faults] cells that it must keep"
}

# Show the cell check failing on a moved logic cell, a spare taken out and the fill beside a tie taken out
set logic_cell [lindex [lmap {name place} $after {
  expr {[cell_kind $name [lindex $place 0]] eq "logic" && ![dict exists $allowed $name] ? $name : [continue]}
}] 0]
set spare_cell [lindex [lmap {name place} $after {expr {[cell_kind $name [lindex $place 0]] eq "spare" ? $name : [continue]}}] 0]
set kept_cell [lindex [dict keys $kept] 0]
foreach {label edit} {
  "a logic cell moved by one site" {dict set bad $logic_cell [lreplace [dict get $bad $logic_cell] 1 1 [expr {[lindex [dict get $bad $logic_cell] 1] + $site_width}]]}
  "a spare taken out" {dict unset bad $spare_cell}
  "a fill cell beside a spare or tie taken out" {dict unset bad $kept_cell}
} {
  set bad $after
  eval $edit
  set found [changed_cells $before $bad $allowed $kept]
  if {[llength $found] != 1} {
    error "the cell check did not fail on $label"
  }
  puts "Cell check on $label: [lindex $found 0], failed as it must"
}

# Show the site search refusing decap in a closed tile and past a tile's share
# A decap of the worst closed tile is wanted in place, with decap free of cost: with the tile opened the search
# must take it, closed it must not, and opened with its share spent it must not either.
proc decap_taken_in {window tile} {
  foreach entry [lindex $window 4] {
    lassign $entry left right inst kind
    if {$kind eq "decap" && [tile_at [expr {($left + $right) / 2}] [expr {[lindex $window 1] + $::row_height / 2}]] eq $tile} {
      return 1
    }
  }
  return 0
}
set worst_tile [lindex [lsort -real -decreasing -stride 2 -index 1 $closed] 0]
if {$worst_tile eq ""} {
  error "no closed tile to show the site search on"
}
set probe {}
dict for {row_y entries} $occupants {
  foreach entry $entries {
    lassign $entry left right inst kind
    if {$kind eq "decap" && ![dict exists $kept [$inst getName]] &&
        [tile_at [expr {($left + $right) / 2}] [expr {$row_y + $row_height / 2}]] eq $worst_tile} {
      set probe [list [expr {$right - $left}] [expr {($left + $right) / 2}] $row_y]
      break
    }
  }
  if {$probe ne {}} {
    break
  }
}
if {$probe eq {}} {
  error "no decap in the closed tile $worst_tile to show the site search on"
}
set saved [list $closed $taken_in_tile $repair_decap_cost]
set repair_decap_cost 0.0
dict unset closed $worst_tile
if {![decap_taken_in [find_window {*}$probe 2] $worst_tile]} {
  error "the site search took no decap in $worst_tile with the tile open, so its refusal shows nothing"
}
dict set taken_in_tile $worst_tile [expr {$repair_tile_share * [dict get $decap_in_tile $worst_tile]}]
if {[decap_taken_in [find_window {*}$probe 2] $worst_tile]} {
  error "the site search took decap in $worst_tile past the tile's share"
}
lassign $saved closed taken_in_tile repair_decap_cost
if {[decap_taken_in [find_window {*}$probe 2] $worst_tile]} {
  error "the site search took decap in the closed tile $worst_tile"
}
puts "Site search in $worst_tile: took its decap with the tile open, none past its share and none with it closed, as it must"

# Record the decap taken out and put back, by tile
set channel [open $::env(BUILD)/repair_decap.csv w]
puts $channel "# Written by flow/repair.tcl: decap that the repair took out (taken) and put back in cut sites (refilled)"
puts $channel "action,name,master,x_um,y_um,capacitance_ff,tile"
foreach {action list} [list taken $taken refilled $refilled] {
  foreach entry $list {
    puts $channel [join [linsert $entry 0 $action] ,]
  }
}
close $channel
set by_tile {}
foreach entry $taken {
  dict set by_tile [lindex $entry 5] [expr {([dict exists $by_tile [lindex $entry 5]] ? [dict get $by_tile [lindex $entry 5]] : 0.0) + [lindex $entry 4]}]
}
foreach entry $refilled {
  dict set by_tile [lindex $entry 5] [expr {([dict exists $by_tile [lindex $entry 5]] ? [dict get $by_tile [lindex $entry 5]] : 0.0) - [lindex $entry 4]}]
}
set taken_ff [tcl::mathop::+ 0.0 {*}[lmap entry $taken {lindex $entry 4}]]
set refilled_ff [tcl::mathop::+ 0.0 {*}[lmap entry $refilled {lindex $entry 4}]]
puts [format "Decap taken out: %d cells, %.1f fF; put back: %d cells, %.1f fF; net %.1f fF in %d tiles: %s" \
  [llength $taken] $taken_ff [llength $refilled] $refilled_ff [expr {$taken_ff - $refilled_ff}] [dict size $by_tile] \
  [join [lmap {tile amount} $by_tile {format "%s %.1f fF" $tile $amount}] ", "]]

# Check the routes
set antennas [check_antennas -report_file $::env(BUILD)/repair_antennas.rpt]
drt::check_drc -output_file $::env(BUILD)/repair_drc_check.rpt
set markers [expr {[count_drc_markers $::env(BUILD)/repair_drc.rpt] + [count_drc_markers $::env(BUILD)/repair_drc_check.rpt]}]
puts "Antenna violations: $antennas"
puts "Routing rule markers: $markers"
if {$antennas > 0 || $markers > 0} {
  error "the repair left $antennas antenna violations and $markers routing rule markers"
}

# Show the marker count failing on a report with one seeded marker
set channel [open $::env(BUILD)/repair_drc_seeded.rpt w]
puts $channel "violation type: Metal Spacing\n\tsrcs: net:seeded_a net:seeded_b\n\tbbox = (0, 0) - (1, 1) on Layer Metal2"
close $channel
if {[count_drc_markers $::env(BUILD)/repair_drc_seeded.rpt] != 1} {
  error "the marker count did not find the seeded marker"
}
puts "Marker count on a report with one seeded marker: 1, failed as it must"

# Write the final layout and its parasitics, and time them at both corners
# A check that fails from here on takes the written layout away again, so that no later stage reads it.
write_routed repair final
proc discard_layout {reason} {
  foreach name {repair.odb repair.def final.odb final.def final.v final.spef final_slow.spef final_fast.spef} {
    file delete -force $::env(BUILD)/$name
  }
  error $reason
}
read_parasitics $::env(BUILD) final
report_corners "Repaired"
set classes_after [path_classes $flow_setup_target $flow_hold_target]
report_path_classes "After repair" $classes_after $flow_setup_target $flow_hold_target

# Report each class's worst slack before and after
puts [format "%-8s %-6s %-11s %8s %8s" Class Check Scene Before After]
foreach key [lsort -unique [concat [dict keys $classes_before] [dict keys $classes_after]]] {
  set slack_before [expr {[dict exists $classes_before $key] ? [format %.3f [lindex [dict get $classes_before $key] 1]] : "met"}]
  set slack_after [expr {[dict exists $classes_after $key] ? [format %.3f [lindex [dict get $classes_after $key] 1]] : "met"}]
  puts [format "%-8s %-6s %-11s %8s %8s" {*}$key $slack_before $slack_after]
}

# Fail on a negative slack, on a class that met its target before and misses it now, and on a design rule
set misses {}
foreach scene [sta::scenes] {
  foreach delay {max min} {
    if {[sta::worst_slack_scene $scene $delay] < 0} {
      lappend misses "[$scene name] $delay slack [format %.3f [expr {[sta::worst_slack_scene $scene $delay] * 1e9}]] ns"
    }
  }
}
foreach key [dict keys $classes_after] {
  lassign [dict get $classes_after $key] count slack
  if {![dict exists $classes_before $key]} {
    lappend misses "$key newly under its target at [format %.3f $slack] ns"
  } else {
    lassign [dict get $classes_before $key] count_before slack_before
    if {$slack < $slack_before - 0.005 || $count > $count_before} {
      lappend misses [format "%s worse: %d endpoints at %.3f ns, from %d at %.3f ns" $key $count $slack \
        $count_before $slack_before]
    }
  }
}
set scan_enable_net [[[[block] findInst $scan_enable_pad] findITerm pad] getNet]
set scan_enable_port [get_ports [[lindex [$scan_enable_net getBTerms] 0] getName]]
unset_case_analysis $scan_enable_port
with_output_to_variable rules {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set_case_analysis 0 $scan_enable_port
puts $rules
# The pads' own limits lie below any board load, which sign-off judges against the pads' tables.
set violators 0
foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*VIOLATED} $rules] {
  set inst [[block] findInst [file dirname $pin]]
  if {$inst eq "NULL" || ![[$inst getMaster] isPad]} {
    puts "Limit broken at $pin"
    incr violators
  }
}
puts "Slew, capacitance and fanout limits broken off the pads: $violators"
if {$violators > 0} {
  lappend misses "$violators slew, capacitance or fanout limits broken with the scan enable free"
}
foreach miss $misses {
  puts "FAIL $miss"
}
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_design_area
if {[catch check_static_drop reason]} {
  discard_layout $reason
}
if {[llength $misses] > 0} {
  discard_layout "the repaired layout misses [llength $misses] timing checks"
}
