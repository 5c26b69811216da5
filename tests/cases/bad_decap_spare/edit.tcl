# Put a decap against the first spare cell with room on its right

source [file join [file dirname [info script]] .. read_layout.tcl]

set decap [[ord::get_db] findMaster sg13g2_decap_4]

# Gather the placed cells by row
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find a spare whose right side is free for the width of the decap
set placed 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMax]
  set right [expr {$left + [$decap getWidth]}]
  set free 1
  foreach range [dict get $cells [$box yMin]] {
    if {[lindex $range 0] < $right && [lindex $range 1] > $left} {
      set free 0
      break
    }
  }
  if {$free} {
    set cell [odb::dbInst_create $block $decap decap_rest_1]
    $cell setOrient [$inst getOrient]
    $cell setLocation $left [$box yMin]
    $cell setPlacementStatus FIRM
    puts "placed [$cell getName] against [$inst getName] at [expr {double($left) / [$block getDbUnitsPerMicron]}]"
    set placed 1
    break
  }
}
if {!$placed} {
  error "no spare cell with room on its right"
}

write_def $::env(OUTPUT)
