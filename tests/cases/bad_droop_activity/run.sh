#!/bin/sh
# The droop estimate must fail on an activity value that has lost its probability
set -u
here=$(dirname "$0")
work=${WORK:-build/checks/bad_droop_activity}
inputs=$work/inputs
sh "$here/../bad_droop_tile/inputs.sh" "$inputs" || exit 1
sed -i 's/^\(set "::so::activity(u_logic.Y)" {6e+06\) 0.9}$/\1}/' "$inputs/activity.tcl"

echo "Reading $inputs/activity.tcl, whose line 19 has one value"
python3 scripts/droop_estimate.py --table "$inputs/instances.tsv" --activity "$inputs/activity.tcl" \
  --def "$inputs/layout.def" --netlist "$inputs/netlist.v" --spef "$inputs/parasitics.spef" \
  --trace "$inputs/gates.trace" --caps "$inputs/caps.csv" --columns 2 --rows 1 >"$work/check.log" 2>&1
status=$?
grep '^FAIL' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FAIL droop estimate: .*/activity.tcl line 19: cannot read .*{6e+06}.$' "$work/check.log" \
    && ! grep -q -e 'Dynamic droop by tile' -e '^DROOP' "$work/check.log"; then
  echo "bad_droop_activity: the estimate failed on the malformed line, as it must"
  exit 0
fi
echo "bad_droop_activity: the estimate did not fail on the malformed line (exit $status)"
exit 1
