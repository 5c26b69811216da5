# Saturation flag of metal revision 1

# The change stage maps the flag's module and the OR in front of the answer register onto the spare cell types
# (eco/saturation_patch.sv). This script draws that netlist into spare cells of the base: its inputs are base
# registers found by name, each cell takes the free spare of its type nearest to the pins it joins, and the flag's
# flip-flop takes the clock and reset branches that the revised netlist gives the RTL's register.
set patch_netlist $::env(BUILD)/patch/saturation_patch.v
set revised_netlist $::env(BUILD)/synth.v
set patch_register u_core.u_regfile.u_saturation_flag.saturated
set answer_register {u_core.u_regfile.rdata[0]}

# Registers of the base that feed each input of the patch, a bit of a bus by %d
set patch_inputs {
  write_valid {u_core.u_profile_acc.token_valid[4]}
  bin_value   {u_core.u_profile_acc.bin_value[%d]}
  add_weight  {u_core.u_profile_acc.add_weight[%d]}
  pass_state  {u_core.u_pass_ctrl.state[%d]}
  op_addr     {u_core.u_regfile.op_addr[%d]}
  op_write    {u_core.u_regfile.op_write}
}

# Spare types of a patch cell; the plain flip-flop is the spare scan flip-flop with its scan pins in the chain
set spare_types {
  sg13g2_inv_2 inv_2 sg13g2_buf_2 buf_2 sg13g2_nand2_1 nand2_1 sg13g2_nor2_1 nor2_1 sg13g2_a21oi_1 a21oi_1
  sg13g2_a22oi_1 a22oi_1 sg13g2_o21ai_1 o21ai_1 sg13g2_xor2_1 xor2_1 sg13g2_mux2_1 mux2_1
  sg13g2_dlygate4sd3_1 dlygate4sd3_1 sg13g2_sdfrbpq_1 sdfrbpq_1 sg13g2_dfrbpq_1 sdfrbpq_1
}

# Read a flat netlist's cells: name, type and the net on each pin
proc read_cells {path} {
  set file [open $path]
  set cells {}
  set name ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(} $line -> type name]} {
      set name [string trimleft $name \\]
      dict set cells $name type $type
      dict set cells $name pins {}
    }
    if {$name ne ""} {
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $line] {
        dict set cells $name pins $pin [string trimleft $net \\]
      }
    }
    if {[string match *\;* $line]} {
      set name ""
    }
  }
  close $file
  return $cells
}

# Instance of a register by its name in the RTL, whatever suffix synthesis gave it
proc eco_register {name} {
  if {![info exists ::registers]} {
    foreach inst [[block] getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      regsub {\$_[A-Z0-9_]+_$} $plain {} plain
      dict set ::registers $plain $inst
    }
  }
  if {![dict exists $::registers $name]} {
    error "no register $name in the base"
  }
  return [dict get $::registers $name]
}

proc input_loads {net} {
  return [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cell or port that starts a branch, through buffers and inverters, with the number of inversions
proc branch_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "[join [lmap bterm [$net getBTerms] {$bterm getName}] ,]/$inversions"
    }
    set inst [$driver getInst]
    set type [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$} $type -> kind]} {
      return "[$inst getName]/$inversions"
    }
    if {[string match *inv $kind]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no source of a branch within 64 buffers"
}

# Net of the named register's pin in the revised netlist, and a base register on the same net
proc revised_branch {cells register pin} {
  set own ""
  dict for {name cell} $cells {
    if {[regsub {\$_[A-Z0-9_]+_$} $name {} plain] == 1 && $plain eq $register} {
      set own [dict get $cell pins $pin]
    }
  }
  if {$own eq ""} {
    error "no register $register in the revised netlist"
  }
  dict for {name cell} $cells {
    if {[regsub {\$_[A-Z0-9_]+_$} $name {} plain] == 1 && $plain ne $register && [dict exists $cell pins $pin] && [dict get $cell pins $pin] eq $own &&
        ![catch {eco_register $plain} inst]} {
      return [branch_source [[$inst findITerm $pin] getNet]]
    }
  }
  error "no register of the base shares $register/$pin in the revised netlist"
}

# Nearest base register whose pin lies on a net of the given branch with room for one more pin under the fanout
# limit
proc nearest_on_branch {pin source location} {
  set best ""
  foreach inst [[block] getInsts] {
    if {![string match *dfrbpq* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [input_loads [$iterm getNet]] >= $::eco_fanout} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {[branch_source [$iterm getNet]] eq $source} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no register of the base on branch $source with room under a fanout of $::eco_fanout"
  }
  return [lindex $best 1]
}

# Name of a patch net in the layout
proc patch_net {net} {
  return eco_saturation_[string map {. _ \$ _ [ _ ] {}} [string trim $net _]]
}

# Read the patch and sort its pins into base registers, patch nets and the answer register's data
set cells [read_cells $patch_netlist]
set revised [read_cells $revised_netlist]
set flop ""
set fixed [dict create]
dict for {name cell} $cells {
  set type [dict get $cell type]
  if {![dict exists $spare_types $type]} {
    error "patch cell $name is a $type, which is no spare type"
  }
  if {[string match *dfrbpq* $type]} {
    if {$flop ne ""} {
      error "the patch has more than one register"
    }
    set flop $name
  }
  dict for {pin net} [dict get $cell pins] {
    if {[regexp {^\d*'} $net]} {
      error "patch cell $name has the constant $net on $pin, which no spare input takes"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $net -> port bit] || [regexp {^(\w+)$} $net -> port]} {
      if {[dict exists $patch_inputs $port]} {
        set register [format [dict get $patch_inputs $port] [expr {[info exists bit] ? $bit : 0}]]
        dict set fixed $net [eco_register $register]
      }
    }
    unset -nocomplain bit
  }
}
if {$flop eq ""} {
  error "the patch has no register"
}
set answer [eco_register $answer_register]
dict set fixed answer_base $answer
dict set fixed answer $answer

# Take spares in logic order from the inputs, each at the middle of its drivers and of the fixed pins it drives
# A spare next to its drivers keeps the deep set path short. The flip-flop follows the cell that drives its data.
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc free_spare {type location taken} {
  lassign $location x y
  set best ""
  foreach inst [[block] getInsts] {
    set spare [$inst getName]
    if {![regexp "^spare_g\\d+_${type}_\\d+$" $spare] || [lsearch -exact $taken $spare] >= 0} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      continue
    }
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    error "no free spare $type"
  }
  return $best
}

set drivers [dict create]
dict for {name cell} $cells {
  dict for {pin net} [dict get $cell pins] {
    if {$pin in {Y X Q}} {
      dict set drivers $net $name
    }
  }
}
set taken {}
set spare_of [dict create]
set place_of [dict create]
set left [lsort [dict keys $cells]]
while {[llength $left] > 0} {
  set progress 0
  foreach name $left {
    set cell [dict get $cells $name]
    set points {}
    set ready 1
    dict for {pin net} [dict get $cell pins] {
      if {$net in {clk rst_n}} {
        continue
      }
      if {$pin in {Y X Q}} {
        if {$net eq "answer"} {
          lappend points [inst_center $answer]
        }
      } elseif {[dict exists $fixed $net]} {
        lappend points [inst_center [dict get $fixed $net]]
      } elseif {[dict exists $drivers $net] && [dict get $drivers $net] ne $name} {
        set driver [dict get $drivers $net]
        if {[dict exists $place_of $driver]} {
          lappend points [dict get $place_of $driver]
        } elseif {![string match *dfrbpq* [dict get $cells $driver type]]} {
          set ready 0
        }
      }
    }
    if {!$ready || [llength $points] == 0} {
      continue
    }
    set type [dict get $spare_types [dict get $cell type]]
    lassign [free_spare $type [centroid $points] $taken] distance spare
    lappend taken $spare
    dict set spare_of $name $spare
    dict set place_of $name [inst_center [eco_instance $spare]]
    set left [lsearch -all -inline -exact -not $left $name]
    set progress 1
    if {!$::eco_dry} {
      puts [format "ECO: patch cell %-40s %-16s on %-28s %6.1f um from its wanted place" $name \
        [dict get $cell type] $spare [expr {$distance / 1000.0}]]
    }
  }
  if {$progress} {
    continue
  }

  # Break a loop through the flip-flop at the cell with the most placed neighbours
  set best ""
  foreach name $left {
    set points {}
    foreach net [dict values [dict get $cells $name pins]] {
      dict for {other other_cell} $cells {
        if {$other ne $name && [dict exists $place_of $other] &&
            [lsearch -exact [dict values [dict get $other_cell pins]] $net] >= 0} {
          lappend points [dict get $place_of $other]
        }
      }
    }
    if {[llength $points] > 0 && ($best eq "" || [llength $points] > [llength [lindex $best 1]])} {
      set best [list $name $points]
    }
  }
  if {$best eq ""} {
    error "patch cells without a place: $left"
  }
  lassign $best name points
  set type [dict get $spare_types [dict get $cells $name type]]
  lassign [free_spare $type [centroid $points] $taken] distance spare
  lappend taken $spare
  dict set spare_of $name $spare
  dict set place_of $name [inst_center [eco_instance $spare]]
  set left [lsearch -all -inline -exact -not $left $name]
  if {!$::eco_dry} {
    puts [format "ECO: patch cell %-40s %-16s on %-28s %6.1f um from its wanted place" $name \
      [dict get $cells $name type] $spare [expr {$distance / 1000.0}]]
  }
}

# Find the flip-flop's clock and reset branches from the revised netlist, and its nearest scan flip-flop
set flop_spare [dict get $spare_of $flop]
set flop_place [inst_center [eco_instance $flop_spare]]
set clock_source [revised_branch $revised $patch_register CLK]
set reset_source [revised_branch $revised $patch_register RESET_B]
set clock_inst [nearest_on_branch CLK $clock_source $flop_place]
set reset_inst [nearest_on_branch RESET_B $reset_source $flop_place]
set chain_inst ""
set chain_distance ""
foreach inst [[block] getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]] ||
      [[$inst findITerm SCD] getNet] eq "NULL"} {
    continue
  }
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - [lindex $flop_place 0]) + abs($y - [lindex $flop_place 1])}]
  if {$chain_inst eq "" || $distance < $chain_distance} {
    set chain_inst $inst
    set chain_distance $distance
  }
}
if {!$::eco_dry} {
  puts "ECO: flag register on $flop_spare, clock from [$clock_inst getName] (branch $clock_source),\
    reset from [$reset_inst getName] (branch $reset_source), scan ahead of [$chain_inst getName]"
}

# Free the spares and make the patch's own nets
foreach name [dict keys $cells] {
  eco_use_spare [dict get $spare_of $name]
}
set patch_nets {}
dict for {name cell} $cells {
  dict for {pin net} [dict get $cell pins] {
    if {![dict exists $fixed $net] && $net ni {clk rst_n} && $net ni $patch_nets} {
      lappend patch_nets $net
    }
  }
}
foreach net $patch_nets {
  eco_create_net [patch_net $net]
}
eco_create_net eco_saturation_answer

# Give a base register's output a spare buffer where the patch's pins would take it past the fanout limit
# The buffer takes the patch's pins and the scan input that the register drives, whose shift path has time to
# spare, so that the register's own net gains only the buffer.
set patch_loads [dict create]
dict for {name cell} $cells {
  dict for {pin net} [dict get $cell pins] {
    if {[dict exists $fixed $net] && $net ni {answer answer_base}} {
      dict incr patch_loads [[dict get $fixed $net] getName]
    }
  }
}
set taps [dict create]
dict for {register count} $patch_loads {
  set net [[[eco_instance $register] findITerm Q] getNet]
  set loads [input_loads $net]
  if {$loads + $count <= $eco_fanout} {
    continue
  }
  set moved [lmap pin [$net getITerms] {expr {[[$pin getMTerm] getName] eq "SCD" ? $pin : [continue]}}]
  if {[llength $moved] == 0 || $loads - [llength $moved] + 1 > $eco_fanout || [llength $moved] + $count > $eco_fanout} {
    error "$register drives $loads pins and the patch $count more, which no buffer behind its scan input brings under\
      a fanout of $eco_fanout"
  }
  lassign [free_spare buf_2 [inst_center [eco_instance $register]] $taken] distance tap
  lappend taken $tap
  eco_use_spare $tap
  set tap_net eco_saturation_tap_[dict size $taps]
  eco_create_net $tap_net
  eco_connect $tap A [$net getName]
  eco_connect $tap X $tap_net
  foreach pin $moved {
    set name [[$pin getInst] getName]
    eco_disconnect $name SCD
    eco_connect $name SCD $tap_net
  }
  dict set taps $register $tap_net
  if {!$::eco_dry} {
    puts "ECO: $register drives $loads pins and the patch $count more: $tap takes the patch's pins and\
      [llength $moved] scan input behind it, [format %.1f [expr {$distance / 1000.0}]] um from the register"
  }
}

# Put the answer register's data behind the patch
set answer_data [eco_pin_net [$answer getName] D]
eco_disconnect [$answer getName] D
eco_connect [$answer getName] D eco_saturation_answer

# Wire every patch cell
dict for {name cell} $cells {
  set spare [dict get $spare_of $name]
  dict for {pin net} [dict get $cell pins] {
    if {$net eq "clk"} {
      set target [eco_pin_net [$clock_inst getName] CLK]
    } elseif {$net eq "rst_n"} {
      set target [eco_pin_net [$reset_inst getName] RESET_B]
    } elseif {$net eq "answer_base"} {
      set target $answer_data
    } elseif {$net eq "answer"} {
      set target eco_saturation_answer
    } elseif {[dict exists $fixed $net] && [dict exists $taps [[dict get $fixed $net] getName]]} {
      set target [dict get $taps [[dict get $fixed $net] getName]]
    } elseif {[dict exists $fixed $net]} {
      set target [eco_pin_net [[dict get $fixed $net] getName] Q]
    } else {
      set target [patch_net $net]
    }
    eco_connect $spare $pin $target
  }
}

# Stitch the flag's flip-flop into the chain ahead of its nearest scan flip-flop
set chain_name [$chain_inst getName]
set chain_data [eco_pin_net $chain_name SCD]
# Take the scan enable from the nearest scan flip-flop on the chain neighbour's branch with room under the fanout
# limit
set scan_source [branch_source [[eco_iterm $chain_name SCE] getNet]]
set scan_inst [nearest_on_branch SCE $scan_source $flop_place]
eco_connect $flop_spare SCE [eco_pin_net [$scan_inst getName] SCE]
if {!$::eco_dry} {
  puts "ECO: flag scan enable from [$scan_inst getName] (branch $scan_source)"
}

# Put a spare delay cell ahead of the flag's scan input
# The flag sits on the ungated core clock branch and its chain neighbour mostly on a gated one, whose earlier
# launch left the scan input's hold 51 ps short at the slow corner without it.
lassign [free_spare dlygate4sd3_1 $flop_place $taken] distance scan_delay
lappend taken $scan_delay
eco_use_spare $scan_delay
eco_create_net eco_saturation_scan
eco_connect $scan_delay A $chain_data
eco_connect $scan_delay X eco_saturation_scan
eco_connect $flop_spare SCD eco_saturation_scan
eco_disconnect $chain_name SCD
eco_connect $chain_name SCD [patch_net [dict get $cells $flop pins Q]]

# Record the chain with the new flip-flop in it
if {!$::eco_dry} {
  set file [open $::env(ECO_BASE)/scan_chains.txt]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set out [open $::env(BUILD)/scan_chains.txt w]
  set placed 0
  foreach line $lines {
    if {![regexp {^(\d+) (\S+)$} $line -> chain member]} {
      error "cannot read the chain record line '$line'"
    }
    if {[string map {\\ {}} $member] eq [string map {\\ {}} $chain_name]} {
      puts $out "$chain $flop_spare"
      set placed 1
      puts "ECO: chain $chain takes $flop_spare ahead of $chain_name"
    }
    puts $out $line
  }
  close $out
  if {!$placed} {
    error "$chain_name is in no chain of $::env(ECO_BASE)/scan_chains.txt"
  }

  # Record the spares taken, for the floorplan check of the revised layout
  set out [open $::env(BUILD)/spares_used.txt w]
  puts $out [join [lsort $taken] \n]
  close $out

  # Report the spares used by type and group, and those left in each group
  set used [dict create]
  set left [dict create]
  foreach inst [[block] getInsts] {
    if {![regexp {^spare_g(\d+)_(.+)_\d+$} [$inst getName] -> group type] || $type eq "tie"} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" } {
      continue
    }
    if {[lsearch -exact $taken [$inst getName]] >= 0} {
      dict lappend used $group $type
    } elseif {[$output getNet] eq "NULL"} {
      dict incr left $group
    }
  }
  foreach group [lsort -dictionary [dict keys $used]] {
    puts "ECO: spares used in group $group: [lsort [dict get $used $group]], [dict get $left $group] left"
  }
  set types [dict create]
  foreach name [dict keys $cells] {
    dict incr types [dict get $spare_types [dict get $cells $name type]]
  }
  dict incr types dlygate4sd3_1
  if {[dict size $taps] > 0} {
    dict incr types buf_2 [dict size $taps]
  }
  puts "ECO: spares used by type: $types, [llength $taken] cells in [dict size $used] groups"
}
