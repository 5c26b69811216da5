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

# Write the routed layout, its netlist and its parasitics by corner
# The layout is written before extraction, which drops the router's patches. Cells without a timing view (fill,
# pad ring fillers, corners, bond pads) stay out of the netlist. The ports sit on the pads' own pins and have no
# wire, which extraction takes for opens. Capacitance is scaled by corner as sign-off reads it.
proc write_routed {} {
  global flow_extraction_rules flow_corner_capacitance
  save_stage route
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
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/$flow_extraction_rules -allow_connection_faults
  write_spef $::env(BUILD)/route.spef
  set channel [open $::env(BUILD)/route.spef]
  set parasitics [read $channel]
  close $channel
  foreach {corner scale} $flow_corner_capacitance {
    set channel [open $::env(BUILD)/route_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF"]
    close $channel
  }
}

# Read a routed layout's parasitics into the scenes of each corner
proc read_parasitics {folder} {
  global flow_corner_capacitance
  foreach {corner scale} $flow_corner_capacitance {
    foreach scene [sta::scenes] {
      if {[string match *$corner [$scene name]]} {
        read_spef -corner [$scene name] $folder/route_$corner.spef
      }
    }
  }
}
