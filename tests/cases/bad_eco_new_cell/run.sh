#!/bin/sh
# Revision 2 with one patch cell drawn as a new cell in place of a spare must fail sign-off's frozen check
set -u
build=${BUILD:-build/deskew}
work=${WORK:-build/checks/bad_eco_new_cell}
mkdir -p "$work"

# Write the patch with the flag's first inverter drawn as a new cell on the nearest fill site, not on a spare
python3 - "$work/saturation_flag.tcl" <<'PATCH'
import sys
text = open("eco/saturation_flag.tcl").read()
old = """foreach name [dict keys $cells] {
  eco_use_spare [dict get $spare_of $name]
}
"""
new = """foreach name [dict keys $cells] {
  set spare [dict get $spare_of $name]
  if {!$::eco_dry && [string match *inv_2* $spare] && ![info exists new_cell]} {
    set new_cell eco_saturation_new_[dict get $spare_types [dict get $cells $name type]]
    set master [[eco_instance $spare] getMaster]
    lassign [[eco_instance $spare] getLocation] x y
    set site ""
    foreach other [[block] getInsts] {
      if {[regexp {^sg13g2_(fill|decap)_[48]$} [[$other getMaster] getName]] &&
          [[$other getMaster] getWidth] >= [$master getWidth]} {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$site eq "" || $distance < [lindex $site 0]} {
          set site [list $distance $other]
        }
      }
    }
    set filler [lindex $site 1]
    set location [$filler getLocation]
    set orient [$filler getOrient]
    puts "ECO: new cell $new_cell in place of $spare, on the site of [$filler getName]"
    $filler setDoNotTouch 0
    odb::dbInst_destroy $filler
    set inst [odb::dbInst_create [block] $master $new_cell]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    global_connect
    dict set spare_of $name $new_cell
    continue
  }
  eco_use_spare $spare
}
"""
assert text.count(old) == 1
open(sys.argv[1], "w").write(text.replace(old, new))
PATCH

echo "Running the change stage with a new cell in place of a spare"
if ! make --no-print-directory eco BUILD="$build" ECO_SCRIPTS="eco/revision_2.tcl $work/saturation_flag.tcl" \
    ECO_BUILD="$work/eco" ECO_GDS=0 >"$work/eco.txt" 2>&1; then
  tail -n 5 "$work/eco.txt"
  echo "bad_eco_new_cell: the change stage did not run"
  exit 1
fi
grep -E '^ECO: (new cell|.* was added|[0-9]+ edits)' "$work/eco.txt"

signoff run signoff/deskew.toml --only frozen -D build="$work/eco" -D base="$build" --out "$work/signoff" \
  >"$work/signoff.log" 2>&1
status=$?
grep -E '^(FAIL|SIGNOFF)' "$work/signoff.log"
if [ "$status" -eq 1 ] && grep -q '^SIGNOFF FAIL' "$work/signoff.log"; then
  echo "bad_eco_new_cell: sign-off's frozen check failed on the new cell, as it must"
  exit 0
fi
echo "bad_eco_new_cell: sign-off's frozen check did not fail on the new cell (exit $status)"
exit 1
