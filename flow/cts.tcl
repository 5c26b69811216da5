# Clock trees

source $::env(FLOW_DIR)/common.tcl

open_stage_corners detail_place
read_constraints
set_dont_use $flow_dont_use
set db [ord::get_db]

# Keep the scan enable tree's buffers at their size
# Its nets are constant in every mode, so timing repair would shrink the buffers for area past their slew limits.
set_dont_touch [get_cells $cts_keep_cells]

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Move clock pins to a new buffer placed at their middle, and return the buffer and its net
# The buffer and its net must differ in name, or parasitics read from SPEF miss the net.
proc buffer_pins {pins master name} {
  set buffer [odb::dbInst_create [block] $master ${name}_buffer]
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [center [$pin getInst]] px py
    incr x $px
    incr y $py
  }
  place_at $buffer [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  return [list $buffer $net]
}

# Order clock pins from west to east and hang each run of a few of them on a leaf buffer of its own under a net
# Returns each leaf buffer with its net.
proc hang_leaves {pins size master prefix parent} {
  set ordered [lsort -integer -command {apply {{a b} {expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}}}} \
    $pins]
  set leaves {}
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    set group [lrange $ordered $start [expr {$start + $size - 1}]]
    lassign [buffer_pins $group $master "${prefix}_[expr {[llength $leaves] / 2}]"] leaf net
    [$leaf findITerm A] connect $parent
    lappend leaves $leaf $net
  }
  return $leaves
}

# Hang the input link's capture flops on short branches of their own
# The input pads pass a falling edge of li_clk about 1 ns later than a rising one, so the falling-edge capture
# holds only behind a short tree (DR-9). Behind each link clock mux one buffer feeds leaves of four capture
# flops under their pads, and a second one roots the tree of the other loads. The tree builder leaves the
# pad's net, the mux's net and the branches as they are.
set kept_nets {}
set branch_index 0
foreach net [[block] getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match $cts_capture_flops [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set others [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && $iterm ni $pins ? $iterm : [continue]}}]
  lassign [buffer_pins $others [$db findMaster $cts_root_buffer] "link_clock_$branch_index"] trunk trunk_net
  [$trunk findITerm A] connect $net
  place_at $trunk {*}[center $driver]
  set_dont_touch [get_cells [$trunk getName]]

  set root [odb::dbInst_create [block] [$db findMaster $cts_capture_root] "capture_clock_${branch_index}_buffer"]
  set root_net [odb::dbNet_create [block] "capture_clock_$branch_index"]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  place_at $root {*}[center $driver]
  lappend kept_nets $net $root_net
  set leaves 0
  foreach {leaf leaf_net} [hang_leaves $pins $cts_capture_leaf_size [$db findMaster $cts_capture_leaf] \
                             "capture_clock_$branch_index" $root_net] {
    lappend kept_nets $leaf_net
    incr leaves
  }
  puts "Capture branch $branch_index: [llength $pins] flops on [$net getName] from [$driver getName], $leaves leaves;\
    [llength $others] other loads behind [$trunk getName]"
  incr branch_index
}
if {$branch_index == 0} {
  error "no capture flop matches $cts_capture_flops"
}

# Hang the link output muxes' selects on a branch of their own
# Each link output, lo_clk included, changes when its mux select follows li_clk, so the skew between the selects
# takes from the output window. On the leaves of a tree balanced for all the link flops they can lie 0.2 ns apart
# at the slow corner. A root beside the link clock mux drives a buffer at the selects' middle, and that buffer
# drives leaves of a few selects in a row. The branch is shorter than the tree, which moves lo_clk and the data
# together and takes the selects earlier against the output registers on the tree, on the side of the mux's clock
# gating check that is short.
set select_pins {}
foreach inst [[block] getInsts] {
  if {[string match $cts_select_muxes [$inst getName]]} {
    lappend select_pins [$inst findITerm S]
  }
}
if {[llength $select_pins] != $cts_select_count} {
  error "[llength $select_pins] mux selects match $cts_select_muxes, not $cts_select_count"
}
set select_nets [lsort -unique [lmap iterm $select_pins {[$iterm getNet] getName}]]
if {[llength $select_nets] != 1} {
  error "the link output mux selects lie on [llength $select_nets] nets: $select_nets"
}
set trunk [[[[block] findNet [lindex $select_nets 0]] getFirstOutput] getInst]
set source_net [[$trunk findITerm A] getNet]
if {$source_net ni $kept_nets} {
  error "the link output mux selects hang behind [$trunk getName], which no link clock mux drives"
}
set middle [odb::dbInst_create [block] [$db findMaster $cts_select_root] link_select_middle_buffer]
set middle_net [odb::dbNet_create [block] link_select_middle]
$middle_net setSigType CLOCK
[$middle findITerm X] connect $middle_net
set root [odb::dbInst_create [block] [$db findMaster $cts_select_root] link_select_buffer]
set root_net [odb::dbNet_create [block] link_select]
$root_net setSigType CLOCK
[$root findITerm A] connect $source_net
[$root findITerm X] connect $root_net
[$middle findITerm A] connect $root_net
place_at $root {*}[center [[$source_net getFirstOutput] getInst]]
lappend kept_nets $root_net $middle_net
set leaf_x {}
set leaf_y {}
set leaves 0
foreach {leaf leaf_net} [hang_leaves $select_pins $cts_select_leaf_size [$db findMaster $cts_select_leaf] link_select \
                           $middle_net] {
  lappend kept_nets $leaf_net
  lassign [center $leaf] x y
  lappend leaf_x $x
  lappend leaf_y $y
  incr leaves
}
place_at $middle [expr {round([mean $leaf_x])}] [expr {round([mean $leaf_y])}]
puts "Select branch: [llength $select_pins] link output mux selects from [[[$source_net getFirstOutput] getInst] getName],\
  $leaves leaves"

# Keep the link clock pad's own short nets, up to the muxes, unbuffered
set pad_net [[[[block] findInst $cts_link_clock_pad] findITerm p2c] getNet]
lappend kept_nets $pad_net
foreach iterm [$pad_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq [lindex $cts_capture_inverter 0]} {
    lappend kept_nets [[$inst findITerm [lindex $cts_capture_inverter 1]] getNet]
  }
}
set_cts_config -skip_nets [lmap net $kept_nets {$net getName}]
foreach net $kept_nets {
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
puts "Kept out of the tree: [llength $kept_nets] nets"

# Clock the memories ahead of the flops around them
# At the slow corner A_DOUT comes 6.3 to 6.6 ns after the clock, and A_DIN and A_ADDR need up to 1.05 ns of
# hold, 0.41 ns at the fast corner, against about 0.35 and 0.13 ns from clock to Q of the flops beside them.
# An offset of 0.6 ns clears the fast corner's hold with 0.3 ns to spare and leaves the slow corner's worst
# case to hold repair. It adds 0.6 ns to the read path (1.1 ns of slack before it) and takes 0.6 ns from
# the inputs, whose flops stand beside the macro with over 5 ns to spare.
set macro_clocks [get_pins $cts_macro_pins]
if {[llength $macro_clocks] == 0} {
  error "no memory clock pin matches $cts_macro_pins"
}
set_clock_latency -$cts_macro_offset $macro_clocks
puts "Memory clock pins: [llength $macro_clocks], $cts_macro_offset ns ahead"

# Clock the status outputs' port registers ahead of the tree
# At the slow corner irq and bist_done take 4.5 ns through their pads into the board's 10 pF, and with
# 2.9 ns of tree and the flop that leaves under 0.1 ns of the period. Their inputs come from a few gates.
set status_clocks {}
foreach instance $cts_status_pads {
  set driver [[[[[[block] findInst $instance] findITerm c2p] getNet] getFirstOutput] getInst]
  while {![[$driver getMaster] isSequential] && [$driver findITerm A] ne "NULL"} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![[$driver getMaster] isSequential]} {
    error "no port register drives $instance"
  }
  lappend status_clocks [get_pins [$driver getName]/CLK]
}
set_clock_latency -$cts_status_offset $status_clocks
puts "Status register clock pins: [llength $status_clocks], $cts_status_offset ns ahead"

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew {*}$::env(CTS_TOOL_OPTIONS)

# Delay the forwarded clock behind its link mux
# The output pads rise about 1 ns slower than they fall at the slow corner, which leaves a rising data bit
# after a falling lo_clk late against its 1.5 ns window. A delay cell ahead of the lo_clk test mux takes lo_clk
# later than the data, which the early side of the window can spare.
set mux_pin [[[block] findInst [lindex $cts_forward_pin 0]] findITerm [lindex $cts_forward_pin 1]]
set forward_net [$mux_pin getNet]
set delay [odb::dbInst_create [block] [$db findMaster $cts_forward_delay] forward_clock_delay]
set delayed [odb::dbNet_create [block] forward_clock_delayed]
[$delay findITerm A] connect $forward_net
[$delay findITerm X] connect $delayed
$mux_pin disconnect
$mux_pin connect $delayed
place_at $delay {*}[center [$mux_pin getInst]]
set_dont_touch [get_cells forward_clock_delay]

# Time the built tree in every mode, from which the constraints take their port budgets
read_modes
estimate_parasitics -placement
report_corners "Clock tree"

# Centre the output window of the forwarded clock on the estimated tree
# The delay cell alone left the window 0.04 to 0.06 ns off centre on the routed release 1.5 layout, with setup
# at the slow corner the side that missed its target.
foreach trim [center_forward_clock $cts_forward_delays $cts_forward_trims $cts_forward_ports \
                $flow_setup_target $flow_hold_target] {
  place_at [[block] findInst $trim] {*}[center [[block] findInst [lindex $cts_forward_pin 0]]]
}
estimate_parasitics -placement

# Repair design rules, setup and hold in every mode at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
repair_design_free
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# Report the clock tree and the timing at both corners
estimate_parasitics -placement
set clock_groups {
  memory u_core.*.u_macro/*
  capture u_core.u_link_rx.capture_*
  link u_core.u_link_*
  spi u_core.u_spi_slave.*
  fifo u_core.u_*_fifo.*
  core *
}
report_clock_groups $clock_groups
report_macro_offsets $macro_clocks
report_clock_gates
report_clock_skew
report_corners "Repaired"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3

save_stage cts
