# Move one input capture flop 400 um away from its pad

source [file join [file dirname [info script]] .. read_layout.tcl]

# Take the flop that the li_valid pad feeds
set net [[[$block findInst u_pad_li_valid] findITerm p2c] getNet]
set flop NULL
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D" && [string match *u_link_rx* [[$iterm getInst] getName]]} {
    set flop [$iterm getInst]
  }
}
if {$flop eq "NULL"} {
  error "no capture flop behind u_pad_li_valid"
}
lassign [$flop getLocation] x y
set shift [expr {400 * [$block getDbUnitsPerMicron]}]
$flop setLocation [expr {$x + $shift}] $y
puts "moved [$flop getName] 400 um east"

write_def $::env(OUTPUT)
