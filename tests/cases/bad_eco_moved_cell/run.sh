#!/bin/sh
# The frozen layer check must fail on the layout of a change that moves one cell
set -u
here=$(dirname "$0")
build=${BUILD:-build/deskew}
work=${WORK:-build/checks/bad_eco_moved_cell}
mkdir -p "$work"

echo "Running the change stage with $here/eco.tcl"
if ! make --no-print-directory eco BUILD="$build" ECO_SCRIPTS="$here/eco.tcl" ECO_BUILD="$work/eco" ECO_REVISION=0 \
    >"$work/eco.txt" 2>&1; then
  tail -n 5 "$work/eco.txt"
  echo "bad_eco_moved_cell: the change stage did not run"
  exit 1
fi
grep '^ECO' "$work/eco.txt"

python3 scripts/check_frozen_layers.py --threads "${NUM_THREADS:-4}" "$build/final.gds" "$work/eco/final.gds" \
  >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|FROZEN)' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FROZEN LAYERS FAIL$' "$work/check.log" && grep -q '^FAIL Activ.drawing 1/0' "$work/check.log"; then
  echo "bad_eco_moved_cell: the check failed on the moved cell, as it must"
  exit 0
fi
echo "bad_eco_moved_cell: the check did not fail on the moved cell (exit $status)"
exit 1
