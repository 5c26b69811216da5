#!/bin/sh
# Revision 2 with the flag's flip-flop left with its clock on the spare tie must fail the bench on its netlist
set -u
build=${BUILD:-build/deskew}
work=${WORK:-build/checks/bad_eco_clock_tie}
mkdir -p "$work"

# Write the patch with the clock pin put back on its tie
python3 - "$work/saturation_flag.tcl" <<'PATCH'
import sys
text = open("eco/saturation_flag.tcl").read()
old = """    if {$net eq "clk"} {
      set target [eco_pin_net [$clock_inst getName] CLK]
"""
new = """    if {$net eq "clk"} {
      set target $clock_tie
"""
keep = """# Free the spares and make the patch's own nets
"""
assert text.count(old) == 1 and text.count(keep) == 1
text = text.replace(old, new).replace(keep, "set clock_tie [eco_pin_net $flop_spare CLK]\n" + keep)
open(sys.argv[1], "w").write(text)
PATCH

echo "Running the change stage with the flag's clock on its tie"
if ! make --no-print-directory eco BUILD="$build" ECO_SCRIPTS="eco/revision_2.tcl $work/saturation_flag.tcl" \
    ECO_BUILD="$work/eco" ECO_GDS=0 >"$work/eco.txt" 2>&1; then
  tail -n 5 "$work/eco.txt"
  echo "bad_eco_clock_tie: the change stage did not run"
  exit 1
fi
grep -E '^ECO: (flag|[0-9]+ edits)' "$work/eco.txt"

python3 scripts/netlist_bench.py --netlist "$work/eco/final.v" --work "$work/bench" --jobs 1 \
  --run "+test=saturation +revision=2" >"$work/bench.log" 2>&1
status=$?
grep -E '^(FAIL|  \| ERROR)' "$work/bench.log" | head -n 5
if [ "$status" -ne 0 ] && grep -q '^FAIL netlist bench' "$work/bench.log" && grep -q '^  | ERROR.*0x07' "$work/bench.log"; then
  echo "bad_eco_clock_tie: the bench failed on the revised netlist, as it must"
  exit 0
fi
echo "bad_eco_clock_tie: the bench did not fail on 0x07 with the flag's clock on its tie (exit $status)"
exit 1
