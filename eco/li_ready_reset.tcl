# li_ready reset of metal revision 2

# Clear li_ready with the input FIFO's write side rather than the link reset alone, as the revised netlist does.
# The register takes the branch of the write-side reset tree nearest to it that has room for one more load,
# found from a base register of the FIFO that shares the net in the revised netlist. Its old reset net keeps the
# buffer that drove it.
# The procs and the revised netlist's cells come from the saturation flag's script, which runs first.
set ready_register u_core.u_link_rx.li_ready
set ready [eco_register $ready_register]

# Find the write-side reset branch
set ready_source [revised_branch $revised $ready_register RESET_B]
if {![string match u_core.u_in_fifo.u_wr_reset.* $ready_source]} {
  error "li_ready's reset in the revised netlist starts at $ready_source, not at the input FIFO's write-side reset"
}

# Take the FIFO register nearest to li_ready on a net of that branch with room under the Liberty fanout limit
lassign [inst_center $ready] ready_x ready_y
set ready_best ""
foreach inst [[block] getInsts] {
  set iterm [expr {[string match u_core.u_in_fifo.* [$inst getName]] ? [$inst findITerm RESET_B] : "NULL"}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set loads [llength [lmap pin [[$iterm getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $ready_x) + abs($y - $ready_y)}]
  if {$loads >= $eco_fanout || ($ready_best ne "" && $distance >= [lindex $ready_best 0])} {
    continue
  }
  if {[branch_source [$iterm getNet]] eq $ready_source} {
    set ready_best [list $distance $inst $loads]
  }
}
if {$ready_best eq ""} {
  error "no net of the branch $ready_source has room for li_ready under a fanout of $eco_fanout"
}
lassign $ready_best -> ready_neighbour ready_loads
set ready_net [eco_pin_net [$ready_neighbour getName] RESET_B]
if {!$::eco_dry} {
  puts "li_ready reset: branch $ready_net of $ready_source with $ready_loads loads, shared with [$ready_neighbour getName]"
}

# Move the reset pin
eco_disconnect [$ready getName] RESET_B
eco_connect [$ready getName] RESET_B $ready_net
