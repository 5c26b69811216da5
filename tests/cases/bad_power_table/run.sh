#!/bin/sh
# The power breakdown must fail on a table with a row whose last two values lost their tab
set -u
here=$(dirname "$0")
work=${WORK:-build/checks/bad_power_table}
mkdir -p "$work"

echo "Reading $here/instances.tsv"
python3 scripts/power_breakdown.py "$here/instances.tsv" >"$work/check.log" 2>&1
status=$?
grep '^FAIL' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FAIL power breakdown: .*/instances.tsv line 4: 5 fields where the header has 6$' "$work/check.log" \
    && ! grep -q 'Power by kind' "$work/check.log"; then
  echo "bad_power_table: the breakdown failed on the malformed row, as it must"
  exit 0
fi
echo "bad_power_table: the breakdown did not fail on the malformed row (exit $status)"
exit 1
