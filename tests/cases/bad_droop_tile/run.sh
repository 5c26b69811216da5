#!/bin/sh
# The droop estimate must fail on a heavy tile far from the supply pair, pass once the pair stands below it, and
# fail that layout again on a design margin that its worst tile exceeds
set -u
here=$(dirname "$0")
work=${WORK:-build/checks/bad_droop_tile}
inputs=$work/inputs
sh "$here/inputs.sh" "$inputs" || exit 1

# Take the package as ideal and the budget as 10 mV, so that the grid between the two small tiles decides
estimate() {
  def=$1
  shift
  python3 scripts/droop_estimate.py --table "$inputs/instances.tsv" --activity "$inputs/activity.tcl" \
    --def "$def" --netlist "$inputs/netlist.v" --spef "$inputs/parasitics.spef" \
    --trace "$inputs/gates.trace" --caps "$inputs/caps.csv" --columns 2 --rows 1 --package-nh 0.001 \
    --budget-mv 10 --margin-mv 0 --work "$work/decks" "$@"
}
margin() {
  awk -F, -v tile="$1" '$1 == tile { print $19 }' "$2"
}

echo "Estimating the droop of $inputs/layout.def"
estimate "$inputs/layout.def" --csv "$work/tiles.csv" >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|DROOP)' "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^DROOP FAIL worst tile x0y0 ' "$work/check.log" \
    || ! awk -F, '$1 == "x1y0" && $19 > 0 { found = 1 } END { exit !found }' "$work/tiles.csv"; then
  echo "bad_droop_tile: the estimate did not fail on x0y0 alone (exit $status)"
  exit 1
fi

# Leave the decap of x1y0 out, which must lower its margin
echo "Estimating again without the decap of x1y0"
estimate "$inputs/layout.def" --without-decap x1y0 --csv "$work/without.csv" >"$work/without.log" 2>&1
grep -E '^(FAIL|DROOP)' "$work/without.log"
if ! awk -v with="$(margin x1y0 "$work/tiles.csv")" -v without="$(margin x1y0 "$work/without.csv")" \
    'BEGIN { exit !(with != "" && without != "" && without < with) }'; then
  echo "bad_droop_tile: x1y0 did not lose margin without its decap"
  exit 1
fi

# Move the supply pair below x0y0, which must then pass
echo "Estimating again with the supply pair below x0y0"
sed -e 's/u_pad_vdd0 \(.*\)( 110000 /u_pad_vdd0 \1( 0 /' -e 's/u_pad_vss0 \(.*\)( 190000 /u_pad_vss0 \1( 80000 /' \
  "$inputs/layout.def" >"$inputs/moved.def"
estimate "$inputs/moved.def" --csv "$work/moved.csv" >"$work/moved.log" 2>&1
status=$?
grep -E '^(FAIL|DROOP)' "$work/moved.log"
if [ "$status" -ne 0 ] || ! grep -q '^DROOP PASS ' "$work/moved.log"; then
  echo "bad_droop_tile: the estimate did not pass with the supply pair below x0y0 (exit $status)"
  exit 1
fi
# Judge the moved layout with a design margin that leaves 1 mV, which its worst tile exceeds within the budget
echo "Estimating again with the supply pair below x0y0 and a design margin of 9 mV"
estimate "$inputs/moved.def" --margin-mv 9 --csv "$work/margin.csv" >"$work/margin.log" 2>&1
status=$?
grep -E '^(FAIL|Budget|Design|DROOP)' "$work/margin.log"
if [ "$status" -ne 1 ] || ! grep -q '^Budget: .* met$' "$work/margin.log" \
    || ! grep -q '^Design margin: .* against 1.0 mV per rail (10.0 mV less 9.0 mV), missed$' "$work/margin.log" \
    || ! grep -q '^DROOP FAIL ' "$work/margin.log"; then
  echo "bad_droop_tile: the estimate did not fail on the design margin alone (exit $status)"
  exit 1
fi
echo "bad_droop_tile: the estimate failed on x0y0, passed with the supply pair moved below it and failed that layout on the design margin alone, as it must"
exit 0
