# Global placement

source $::env(FLOW_DIR)/common.tcl

open_stage scan_insert
read_constraints

# Follow data pins from a net through up to three gates to the flops, gathering gates and flops
proc port_cells {net direction depth} {
  set cells {}
  if {$net eq "NULL" || $depth > 3 || [$net getSigType] in {POWER GROUND}} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set output [$iterm isOutputSignal]
    if {($direction eq "in" && $output) || ($direction eq "out" && !$output)} {
      continue
    }
    if {[$master isSequential]} {
      if {$pin ni {CLK GATE}} {
        lappend cells $inst
      }
      continue
    }
    if {$pin eq "S" || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    lappend cells $inst
    foreach next [$inst getITerms] {
      if {[$next isOutputSignal] == ($direction eq "in") && [[$next getMTerm] getSigType] eq "SIGNAL"} {
        if {$direction eq "out" && [[$next getMTerm] getName] eq "S"} {
          continue
        }
        lappend cells {*}[port_cells [$next getNet] $direction [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $cells]
}

# Pull each link pad's capture or launch flops and DDR muxes into the band under it
set core [[block] getCoreArea]
set band_low [expr {[microns [$core yMax]] - $macros_link_band}]
set band_high [microns [$core yMax]]
set banded 0
foreach pad [read_pad_list] {
  lassign $pad edge instance cell
  if {![string match $place_link_pads $instance] || $instance in $place_link_clocks} {
    continue
  }
  set inst [[block] findInst $instance]
  if {[$inst findITerm p2c] ne "NULL"} {
    set cells [port_cells [[$inst findITerm p2c] getNet] in 0]
  } else {
    set cells [port_cells [[$inst findITerm c2p] getNet] out 0]
  }
  if {[llength $cells] == 0} {
    error "no link flop found behind $instance"
  }
  set box [$inst getBBox]
  set region [odb::dbRegion_create [block] "band_$instance"]
  odb::dbBox_create $region [$box xMin] [dbu $band_low] [$box xMax] [dbu $band_high]
  set group [odb::dbGroup_create $region "band_$instance"]
  foreach cell $cells {
    $group addInst $cell
  }
  incr banded [llength $cells]
  puts [format "%-18s %3d cells: %s" $instance [llength $cells] [join [lmap cell [lrange $cells 0 3] {$cell getName}] " "]]
}
puts "Link band: $banded cells in [format %.0f [expr {$band_high - $band_low}]] um under their pads"

# Pull each status output's port register into a box beside its pad
# The box spans the pad and starts at the core's edge. A macro's keep-out that covers part of the span
# shortens the box, and one that covers nearly all of it moves the box inward past the macro.
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $macros_halo_pins}] [expr {[microns [$box yMin]] - $macros_halo_pins}] \
      [expr {[microns [$box xMax]] + $macros_halo_pins}] [expr {[microns [$box yMax]] + $macros_halo_pins}]]
  }
}
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] core_left core_bottom core_right core_top
foreach pad [read_pad_list] {
  lassign $pad edge instance cell
  if {$instance ni $place_status_pads} {
    continue
  }
  set inst [[block] findInst $instance]
  set cells [port_cells [[$inst findITerm c2p] getNet] out 0]
  if {[llength [lmap cell $cells {expr {[[$cell getMaster] isSequential] ? $cell : [continue]}}]] != 1} {
    error "expected one port register behind $instance, found [join [lmap cell $cells {$cell getName}]]"
  }
  set pad_box [$inst getBBox]
  lassign [lmap value [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]] {microns $value}] \
    pad_left pad_bottom pad_right pad_top
  switch $edge {
    west { set box [list $core_left $pad_bottom [expr {$core_left + $place_status_depth}] $pad_top] }
    east { set box [list [expr {$core_right - $place_status_depth}] $pad_bottom $core_right $pad_top] }
    south { set box [list $pad_left $core_bottom $pad_right [expr {$core_bottom + $place_status_depth}]] }
    north { set box [list $pad_left [expr {$core_top - $place_status_depth}] $pad_right $core_top] }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach keep_out $macro_boxes {
      lassign $box left bottom right top
      lassign $keep_out macro_left macro_bottom macro_right macro_top
      if {$left >= $macro_right || $right <= $macro_left || $bottom >= $macro_top || $top <= $macro_bottom} {
        continue
      }
      set vertical [expr {$edge in {west east}}]
      set low [expr {$vertical ? $bottom : $left}]
      set high [expr {$vertical ? $top : $right}]
      set macro_low [expr {$vertical ? $macro_bottom : $macro_left}]
      set macro_high [expr {$vertical ? $macro_top : $macro_right}]
      if {$macro_low - $low >= $place_status_span} {
        set high $macro_low
      } elseif {$high - $macro_high >= $place_status_span} {
        set low $macro_high
      } else {
        switch $edge {
          west {
            set left $macro_right
            set right [expr {$macro_right + $place_status_depth}]
          }
          east {
            set right $macro_left
            set left [expr {$macro_left - $place_status_depth}]
          }
          south {
            set bottom $macro_top
            set top [expr {$macro_top + $place_status_depth}]
          }
          north {
            set top $macro_bottom
            set bottom [expr {$macro_bottom - $place_status_depth}]
          }
        }
      }
      if {$vertical} {
        set bottom $low
        set top $high
      } else {
        set left $low
        set right $high
      }
      set box [list $left $bottom $right $top]
      set moved 1
    }
  }
  set region [odb::dbRegion_create [block] "status_$instance"]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region "status_$instance"]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "%-18s %s in (%.0f, %.0f) to (%.0f, %.0f)" $instance [join [lmap cell $cells {$cell getName}]] {*}$box]
}

# Leave the scan enable unbuffered until the chains are stitched
set scan_enable [[[[block] findInst $scan_enable_pad] findITerm p2c] getNet]
set_dont_touch [get_nets [$scan_enable getName]]

# Place for wire length and, where it runs, timing
set options [list -density $place_density -random_seed $place_seed]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

unset_dont_touch [get_nets [$scan_enable getName]]

# Report the slow corner at this placement
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage place
