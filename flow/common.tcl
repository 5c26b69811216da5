# Shared steps of the layout stages

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(NUM_THREADS)

proc read_libraries {} {
  global flow_kit
  read_lef $flow_kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $flow_kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $flow_kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $flow_kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $flow_kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
  read_timing_libraries
}

proc read_timing_libraries {} {
  global flow_kit
  read_liberty $flow_kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $flow_kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $flow_kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $flow_kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
}

proc open_stage {stage} {
  read_db $::env(BUILD)/$stage.odb
  read_timing_libraries
}

# Read a stage with the slow and fast corners, each with its cells, pads and memories
proc open_stage_corners {stage} {
  global flow_kit flow_corners
  read_db $::env(BUILD)/$stage.odb
  define_corners {*}[dict keys $flow_corners]
  dict for {corner files} $flow_corners {
    foreach file $files {
      read_liberty -corner $corner $flow_kit/$file
    }
  }
}

# Estimate wires from the kit's extraction rules
# Wire values from the technology LEF gave 0.58 of the capacitance that extraction found on a routed run.
proc read_constraints {} {
  global flow_extraction_rules
  read_sdc $::env(SDC)
  estimate_from_rules $::env(PDK_ROOT)/$flow_extraction_rules
}

# Read the built tree's constraints of every mode, each timed at both corners
# The first mode named takes the place of the default one and its corners, and the test modes come in as
# scenes of their own. Commands then go to the functional mode.
proc read_modes {} {
  global flow_corners flow_kit flow_test_modes flow_extraction_rules
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach mode $flow_test_modes {
    set_mode $mode
    read_sdc [file join [file dirname $::env(SDC)] $mode.sdc]
    dict for {corner files} $flow_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [lmap file $files {string cat $flow_kit/$file}]
    }
    set_propagated_clock [all_clocks]
  }
  set_mode func
  estimate_from_rules $::env(PDK_ROOT)/$flow_extraction_rules
}

proc save_stage {stage} {
  write_db $::env(BUILD)/$stage.odb
  write_def $::env(BUILD)/$stage.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Read the pad list as {edge instance cell} triples in the order of the file
proc read_pad_list {} {
  set channel [open $::env(FLOW_DIR)/pads.csv]
  set pads {}
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] edge instance cell
    lappend pads [list [string trim $edge] [string trim $instance] [string trim $cell]]
  }
  close $channel
  return $pads
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Give the clock latency at a register or memory clock pin at a corner, or nothing
# A latency is the mean of early and late arrival after the clock edge that triggers the pin, every clock
# having its falling edge at half its period.
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\((\S+) (\^|v)\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock edge early late]} {
    return {}
  }
  set edge_time 0.0
  if {$edge eq "v"} {
    set edge_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
  }
  return [list $clock [expr {($early + $late) / 2.0 - $edge_time}]]
}

# Give the centre of an instance in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report the clock latency at register and memory clock pins, by group, at each corner
proc report_clock_groups {groups} {
  set sums {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set group ""
    foreach {label pattern} $groups {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group eq ""} {
      continue
    }
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      set found [clock_latency $pin $corner]
      if {[llength $found]} {
        dict lappend sums "$group [lindex $found 0] $corner" [lindex $found 1]
      }
    }
  }
  puts [format "%-10s %-10s %-6s %6s %8s %8s %8s" Group Clock Corner Pins Mean Min Max]
  foreach key [lsort [dict keys $sums]] {
    set values [dict get $sums $key]
    puts [format "%-10s %-10s %-6s %6d %8.3f %8.3f %8.3f" {*}$key [llength $values] \
      [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Report the worst slack and the total negative slack of setup and hold at each corner
proc report_corners {title} {
  foreach scene [sta::scenes] {
    puts [format "%s, %s: setup worst %.3f TNS %.3f, hold worst %.3f TNS %.3f" $title [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# Report how far each memory is clocked ahead of the flops that drive it or take its data
proc report_macro_offsets {clock_pins} {
  foreach pin $clock_pins {
    if {![string match */A_CLK [get_full_name $pin]]} {
      continue
    }
    set inst [[block] findInst [get_full_name [$pin instance]]]
    set flops {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master isSequential] && [$master isCore] && [[$other getMTerm] getName] in {Q D}} {
          lappend flops [get_pins [[$other getInst] getName]/CLK]
        }
      }
    }
    set line [format "%-36s %4d flops" [$inst getName] [llength $flops]]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      set own [lindex [clock_latency $pin $corner] 1]
      set others [lmap flop [lsort -unique $flops] {lindex [clock_latency $flop $corner] 1}]
      append line [format ", %s %.3f ns ahead" $corner [expr {[mean $others] - $own}]]
    }
    puts $line
  }
}

# Repair design rules with the scan enable free
# Every mode holds the scan enable constant, and the timer then gives the nets behind it no slew, which
# sign-off still judges. Timing repair also shrinks the cells on them, so this comes after it.
proc repair_design_free {args} {
  global scan_enable_pad
  set net [[[[block] findInst $scan_enable_pad] findITerm pad] getNet]
  set port [get_ports [[lindex [$net getBTerms] 0] getName]]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}

# Gather the register clock pins below a clock net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || ![$master isCore]} {
      lappend sinks $iterm
    } elseif {[$master getName] ni $::flow_clock_gate_cells} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Report each clock gate's registers, its distance from them, its clock lead and its enable slack
proc report_clock_gates {} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $::flow_clock_gate_cells} {
      continue
    }
    set name [$inst getName]
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      error "clock gate $name drives no register"
    }
    lassign [center $inst] gate_x gate_y
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [center [$sink getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set units [[[block] getDb] getDbuPerMicron]
    set distance [expr {hypot($x / [llength $sinks] - $gate_x, $y / [llength $sinks] - $gate_y) / $units}]
    set line [format "%-48s %4d registers, %6.1f um from their centre" $name [llength $sinks] $distance]
    foreach corner $corners {
      set own [lindex [clock_latency [get_pins $name/CLK] $corner] 1]
      set others [lmap sink $sinks {lindex [clock_latency [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] $corner] 1}]
      append line [format ", %s %.3f ns ahead" $corner [expr {[mean $others] - $own}]]
    }
    set path [lindex [find_timing_paths -to [get_pins $name/GATE] -path_delay max] 0]
    if {$path ne ""} {
      append line [format ", enable slack %.3f ns" [get_property $path slack]]
    }
    puts $line
  }
}

# Write a routed stage with its parasitics by corner, and for the last stage the final layout and netlist
# The layout is written before extraction, which drops the router's patches. Cells without a timing view (fill,
# pad ring fillers, corners, bond pads) stay out of the netlist. The ports sit on the pads' own pins and have no
# wire, which extraction takes for opens. Capacitance is scaled by corner as sign-off reads it.
proc write_routed {stage views} {
  global flow_extraction_rules flow_corner_capacitance
  save_stage $stage
  if {$views eq "final"} {
    write_db $::env(BUILD)/final.odb
    write_def $::env(BUILD)/final.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(BUILD)/final.v
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/$flow_extraction_rules -allow_connection_faults
  write_spef $::env(BUILD)/$views.spef
  set channel [open $::env(BUILD)/$views.spef]
  set parasitics [read $channel]
  close $channel
  foreach {corner scale} $flow_corner_capacitance {
    set channel [open $::env(BUILD)/${views}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF"]
    close $channel
  }
}

# Read a routed layout's parasitics into the scenes of each corner
proc read_parasitics {folder views} {
  global flow_corner_capacitance
  foreach {corner scale} $flow_corner_capacitance {
    foreach scene [sta::scenes] {
      if {[string match *$corner [$scene name]]} {
        read_spef -corner [$scene name] $folder/${views}_$corner.spef
      }
    }
  }
}

# Check the static drop of the grid at the budgeted core power
# Pads draw their current from their own supplies, so their power is left out. The drop scales with the core's
# power, so the drop at the timer's default activity is brought to the budget.
proc check_static_drop {} {
  global pdn_core_power_mw pdn_supply_volts pdn_drop_pct
  with_output_to_variable power {report_power -corner slow -format json}
  if {![regexp {"Pad": \{[^\}]*"total": ([-0-9.e+]+)} $power -> pad_power] ||
      ![regexp {"Total": \{[^\}]*"total": ([-0-9.e+]+)} $power -> all_power]} {
    error "no power figures in the report"
  }
  set core_power [expr {$all_power - $pad_power}]
  set pads {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [string match COVER* [$master getType]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0 -corner slow
      dict set pads [$inst getName] 1
    }
  }
  set budget [expr {$pdn_core_power_mw / 1000.0}]
  set scale [expr {$budget / $core_power}]
  puts [format "Core power at the default activity: %.1f mW, scaled to %.0f mW" [expr {$core_power * 1000}] $pdn_core_power_mw]
  set worst_pct 0.0
  foreach {net nominal} [list VDD $pdn_supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $nominal -corner slow
    analyze_power_grid -net $net -corner slow -voltage_file $::env(BUILD)/ir_$net.csv
    set channel [open $::env(BUILD)/ir_$net.csv]
    gets $channel
    set drop 0.0
    set where ""
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] inst pin layer x y volts
      if {[dict exists $pads $inst]} {
        continue
      }
      if {abs($volts - $nominal) > $drop} {
        set drop [expr {abs($volts - $nominal)}]
        set where "$inst at ($x, $y)"
      }
    }
    close $channel
    set drop_pct [expr {100.0 * $drop * $scale / $pdn_supply_volts}]
    set worst_pct [expr {max($worst_pct, $drop_pct)}]
    puts [format "Static drop on %s: %.1f mV (%.2f%% of %.2f V) at %.0f mW, worst at %s" $net \
      [expr {$drop * $scale * 1000}] $drop_pct $pdn_supply_volts $pdn_core_power_mw $where]
  }
  if {$worst_pct > $pdn_drop_pct} {
    error "the static drop exceeds $pdn_drop_pct% of the supply"
  }
}

# Time the output window of the forwarded link clock: the least margin over setup at the slow corner and hold at
# both corners, each against its target
proc window_margin {ports setup_target hold_target} {
  set margin 1e9
  foreach {delay scene target} [list max slow $setup_target min slow $hold_target min fast $hold_target] {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to [get_ports $ports] -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no path to $ports at $scene"
    }
    foreach path $paths {
      set margin [expr {min($margin, [get_property $path slack] - $target)}]
    }
  }
  return $margin
}

# Centre the forwarded clock's output window
# Each size of the delay cell is tried alone and with each trim cell behind it, and taken back. The choice that
# leaves the most margin on both sides of the window stays, unless it gains under 5 ps on the current one.
proc center_forward_clock {delays trims ports setup_target hold_target} {
  global cts_forward_pin
  set mux [[block] findInst [lindex $cts_forward_pin 0]]
  set delay [[block] findInst forward_clock_delay]
  if {$mux eq "NULL" || $delay eq "NULL"} {
    error "no forwarded clock delay ahead of [lindex $cts_forward_pin 0]"
  }
  set current [window_margin $ports $setup_target $hold_target]
  set best [list [[$delay getMaster] getName] {} $current]
  puts [format "Forwarded clock window: %s, margin %.3f ns" [lindex $best 0] $current]
  unset_dont_touch [get_cells forward_clock_delay]
  foreach master $delays {
    foreach trim [list {} {*}$trims] {
      trial_begin
      replace_cell forward_clock_delay $master
      if {$trim ne ""} {
        trim_forward_clock $trim
      }
      set margin [window_margin $ports $setup_target $hold_target]
      trial_undo
      puts [format "Forwarded clock window: %s%s, margin %.3f ns" $master [expr {$trim eq "" ? "" : " and $trim"}] $margin]
      if {$margin > [lindex $best 2] + 0.005} {
        set best [list $master $trim $margin]
      }
    }
  }
  lassign $best master trim margin
  replace_cell forward_clock_delay $master
  set added {}
  if {$trim ne ""} {
    set added [trim_forward_clock $trim]
  }
  set_dont_touch [get_cells forward_clock_delay]
  puts [format "Forwarded clock window kept: %s%s, margin %.3f ns (was %.3f ns)" $master \
    [expr {$trim eq "" ? "" : " and $trim"}] $margin $current]
  return $added
}

# Put a trim cell between the forwarded clock's delay cell and the test mux, beside the mux
proc trim_forward_clock {master} {
  global cts_forward_pin
  set mux [[block] findInst [lindex $cts_forward_pin 0]]
  set pin [$mux findITerm [lindex $cts_forward_pin 1]]
  lassign [center $mux] x y
  set trim [insert_buffer -buffer_cell $master -load_pins [get_pins [$mux getName]/[lindex $cts_forward_pin 1]] \
    -location [list [microns $x] [microns $y]] -buffer_name forward_clock_trim -net_name forward_clock_trimmed]
  set_dont_touch $trim
  return [get_full_name $trim]
}

# Give a path's class by the first pattern that its start or end pin matches
proc path_class {path} {
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach {class patterns} $::repair_path_classes {
    foreach pattern $patterns {
      foreach name $ends {
        if {[string match $pattern $name]} {
          return $class
        }
      }
    }
  }
  return logic
}

# Gather the endpoints under the setup and hold targets by class, check and scene
# Setup counts at the slow corner of every mode, hold at both corners. Each entry holds the endpoint count and the
# worst path's slack, start and end.
proc path_classes {setup_target hold_target} {
  set classes {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set checks [list hold min $hold_target]
    if {[string match *slow $scene]} {
      lappend checks setup max $setup_target
    }
    foreach {check delay target} $checks {
      set seen {}
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target] {
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $end]} {
          continue
        }
        dict set seen $end 1
        set key [list [path_class $path] $check $scene]
        set slack [get_property $path slack]
        if {![dict exists $classes $key]} {
          dict set classes $key [list 0 $slack [get_full_name [get_property $path startpoint]] $end]
        }
        set entry [dict get $classes $key]
        lset entry 0 [expr {[lindex $entry 0] + 1}]
        if {$slack < [lindex $entry 1]} {
          set entry [list [lindex $entry 0] $slack [get_full_name [get_property $path startpoint]] $end]
        }
        dict set classes $key $entry
      }
    }
  }
  return $classes
}

proc report_path_classes {title classes setup_target hold_target} {
  puts [format "%s: endpoints under %.3f ns of setup (slow) and %.3f ns of hold, by class" $title $setup_target $hold_target]
  puts [format "%-8s %-6s %-11s %9s %8s  %s" Class Check Scene Endpoints Worst Path]
  foreach key [lsort [dict keys $classes]] {
    lassign [dict get $classes $key] count slack start end
    puts [format "%-8s %-6s %-11s %9d %8.3f  %s to %s" {*}$key $count $slack $start $end]
  }
  if {[dict size $classes] == 0} {
    puts "none"
  }
}

# Count the markers of a router's rule report, and fail on a missing report
proc count_drc_markers {path} {
  if {![file exists $path]} {
    error "no rule report $path"
  }
  set channel [open $path]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $markers
}
