# Decap fill of a routed layout

source tests/cases/read_layout.tcl

# Refill the rows with decap, as a fill step after routing does
if {$::env(PROBE_MODE) eq "refill"} {
  remove_fillers
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
}

# List every core cell with its place and orientation
set channel [open $::env(PROBE_CELLS) w]
set units [$block getDbUnitsPerMicron]
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decaps
  }
  set box [$inst getBBox]
  puts $channel [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
close $channel
puts "Decap cells: $decaps"

# Check the layout against the router's own rules, which read the cells' LEF shapes
drt::check_drc -output_file $::env(PROBE_ROUTER_REPORT)

write_def $::env(OUTPUT)
