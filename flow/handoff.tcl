# Hand-off views

source $::env(FLOW_DIR)/common.tcl

open_stage final
set handoff $::env(HANDOFF)
file mkdir $handoff
set top [[block] getName]

# Copy the sealed and filled layout
file copy -force $::env(BUILD)/final.gds $handoff/$top.gds
puts "GDS: $handoff/$top.gds"

# Copy the netlist, and write it again with the supply connections
# Cells without a timing view are left out of both, as the routing stage leaves them out of its netlist.
file copy -force $::env(BUILD)/final.v $handoff/$top.v
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/${top}_power.v
puts "Netlists: $handoff/$top.v, $handoff/${top}_power.v"

# Write each mode's constraints as the routed chip's timing reads them
set ::clock_tree_built 1
foreach mode [list func {*}$flow_test_modes] {
  set_mode $mode
  read_sdc [file join [file dirname $::env(SDC)] $mode.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $handoff/${top}_$mode.sdc
  puts "Constraints of $mode: $handoff/${top}_$mode.sdc"
}

# Put every port on its bond pads, one pin on each
# The routed design has the core supply ports where the pad straps land and the signal ports on Metal5 alone,
# so the abstract would show VDD and VSS inside the ring. The bond pads themselves are taken out, because the
# abstract would otherwise cover each pin with an obstruction on every layer. This session is not saved.
set bond_pads {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $pads_bond_master} {
    lappend bond_pads $inst
  }
}
foreach port [[block] getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
foreach inst $bond_pads {
  set iterm [$inst findITerm pad]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "bond pad [$inst getName] is on no net"
  }
  set port [[block] findBTerm [$net getName]]
  if {$port eq "NULL"} {
    error "bond pad [$inst getName] is on [$net getName], which is no port"
  }
  set pin [odb::dbBPin_create $port]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    odb::dbBox_create $pin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  $pin setPlacementStatus FIRM
}
foreach inst $bond_pads {
  odb::dbInst_destroy $inst
}
foreach port [[block] getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    error "port [$port getName] has no bond pad"
  }
}
write_abstract_lef $handoff/$top.lef
puts "Abstract: $handoff/$top.lef, [llength $bond_pads] bond pads on [llength [[block] getBTerms]] ports"
