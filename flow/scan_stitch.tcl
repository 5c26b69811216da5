# Scan chains

source $::env(FLOW_DIR)/common.tcl

open_stage spares

set db [ord::get_db]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Follow a net back through buffers and inverters to the tie cell that holds it
proc tie_behind {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match sg13g2_tie* $name]} {
      return $cells
    }
    if {![regexp {^sg13g2_(buf|inv)_} $name]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Remove the cells of a tie that drive nothing any more
proc prune {cells} {
  foreach inst $cells {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Find each chain's input net and the tied scan pin of its output mux
set inputs {}
set outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [[block] findInst [format $scan_in_pad $chain]]
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "scan input $chain has no net"
  }
  lappend inputs $net

  set pad [[block] findInst [format $scan_out_pad $chain]]
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  set mux [$driver getInst]
  set pin [$mux findITerm $scan_out_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "the driver [$mux getName] of scan output $chain has no pin $scan_out_pin"
  }
  if {[llength [tie_behind [$pin getNet]]] == 0} {
    error "scan output $chain is not tied at [$mux getName]/$scan_out_pin"
  }
  lappend outputs $pin
}

# Gather the scan flops with their places
set flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_g* [$inst getName]]} {
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    lappend flops [list {*}[center $inst] $inst]
  }
}
set total [llength $flops]
puts "Scan flops: $total in $scan_chains chains"

# Order a column of flops down its west half and back up its east half
proc snake {column band} {
  set column [lsort -integer -index 0 $column]
  set half [expr {[llength $column] / 2}]
  set order {}
  foreach side [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {down up} {
    set bands {}
    foreach flop $side {
      dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# Move the last flop that is no synchroniser's first stage to the end of a chain
proc keep_sync_off_end {order column} {
  global scan_sync_first
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match $scan_sync_first [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "every flop of column $column is a synchroniser's first stage"
  }
  if {$last < [llength $order] - 1} {
    set order [list {*}[lrange $order 0 [expr {$last - 1}]] {*}[lrange $order [expr {$last + 1}] end] [lindex $order $last]]
  }
  return $order
}

# Cut the die into columns of equal counts, west to east
set flops [lsort -integer -index 0 $flops]
set band [dbu $scan_band]
set chains {}
set start 0
for {set column 0} {$column < $scan_chains} {incr column} {
  set count [expr {($total - $start) / ($scan_chains - $column)}]
  set order [snake [lrange $flops $start [expr {$start + $count - 1}]] $band]
  set start [expr {$start + $count}]
  lappend chains [lmap flop $order {lindex $flop 2}]
}

# Head each chain with the capture flop of its own scan input
# Its scan data then arrives as its functional data does, and the timing of the input pins is that of the
# capture flops alone, which the link's clock branch is built for.
for {set column 0} {$column < $scan_chains} {incr column} {
  set chain [expr {$scan_chains - 1 - $column}]
  set head ""
  foreach iterm [[lindex $inputs $chain] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match $scan_head_flops [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq ""} {
    error "no flop matching $scan_head_flops captures scan input $chain"
  }
  set chains [lmap order $chains {lsearch -all -inline -not -exact $order $head}]
  lset chains $column [linsert [lindex $chains $column] 0 $head]
}
set chains [lmap order $chains column [lsearch -all [lrepeat $scan_chains x] x] {keep_sync_off_end $order $column}]

# Stitch each chain from its input pad to its output mux
# The west column takes the input that lies furthest west, li_data[7].
set lengths {}
set record [open $::env(BUILD)/scan_chains.txt w]
for {set column 0} {$column < $scan_chains} {incr column} {
  set chain [expr {$scan_chains - 1 - $column}]
  set flops [lindex $chains $column]
  set previous [lindex $inputs $chain]
  set wire 0
  set place [center [lindex $flops 0]]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_${chain}_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
    set here [center $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
    set place $here
    puts $record "$chain [$inst getName]"
  }
  set pin [lindex $outputs $chain]
  set tie [tie_behind [$pin getNet]]
  $pin disconnect
  $pin connect $previous
  prune $tie
  if {[string match $scan_sync_first [[lindex $flops end] getName]]} {
    error "chain $chain ends on the synchroniser stage [[lindex $flops end] getName]"
  }
  lappend lengths [llength $flops]
  puts [format "Chain %d: %d flops, %.0f um, from %s to %s" $chain [llength $flops] [microns $wire] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $record

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Chain lengths %d to %d (%.2f%%)" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > $shortest * (1 + $scan_balance)} {
  error "scan chains differ by more than [expr {100 * $scan_balance}]%"
}

# Build the scan enable tree over the flops' enable pins
# Groups follow cuts of the die into full groups until each holds no more than the fan-out limit.
proc groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {$limit * round([llength $items] / (2.0 * $limit))}]
  set half [expr {min([llength $items] - 1, max(1, $half))}]
  return [list {*}[groups [lrange $items 0 [expr {$half - 1}]] $limit] {*}[groups [lrange $items $half end] $limit]]
}

set enable [[[[block] findInst $scan_enable_pad] findITerm p2c] getNet]
set sinks {}
foreach iterm [$enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    lappend sinks [list {*}[center [$iterm getInst]] $iterm]
  }
}
set others [expr {[llength [$enable getITerms]] - [llength $sinks]}]
set level 0
set buffers 0
while {[llength $sinks] > $scan_en_fanout - $others} {
  set master [$db findMaster [expr {$level == 0 ? $scan_en_leaf : $scan_en_trunk}]]
  set next {}
  set index 0
  foreach group [groups $sinks $scan_en_fanout] {
    # Name each buffer apart from its net, which a SPEF reader would take for the same
    set name "scan_en_${level}_${index}"
    set buffer [odb::dbInst_create [block] $master ${name}_buffer]
    set net [odb::dbNet_create [block] $name]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $enable
}
puts "Scan enable: $buffers buffers in $level levels, [expr {[llength $sinks] + $others}] loads on the pad's net"

global_connect

save_stage scan_stitch
