#!/bin/sh
# The frozen layer check must fail on a copy of the chip with one logic cell moved by one placement site
set -u
here=$(dirname "$0")
build=${BUILD:-build/deskew}

# Take the base GDS from the first argument, else BASE_GDS, else the build
base=${1:-${BASE_GDS:-$build/final.gds}}

work=${WORK:-build/checks/bad_frozen_moved_cell}
threads=${NUM_THREADS:-4}
mkdir -p "$work"

echo "Editing $base"
if [ ! -s "$base" ]; then
  echo "bad_frozen_moved_cell: no base GDS $base"
  exit 1
fi
if ! python3 "$here/move_cell.py" "$base" "$work/moved.gds" >"$work/edit.log" 2>&1; then
  tail -n 5 "$work/edit.log"
  echo "bad_frozen_moved_cell: cannot make the bad layout"
  exit 1
fi
cat "$work/edit.log"

python3 scripts/check_frozen_layers.py --threads "$threads" "$base" "$work/moved.gds" >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|ok|FROZEN)' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FROZEN LAYERS FAIL$' "$work/check.log" \
    && grep -q '^FAIL GatPoly.drawing 5/0: .* XOR polygons\? within' "$work/check.log" \
    && ! grep -Eq '^FAIL (input|frozen):' "$work/check.log"; then
  echo "bad_frozen_moved_cell: the check failed on the moved cell, as it must"
  exit 0
fi
echo "bad_frozen_moved_cell: the check did not fail on the moved cell (exit $status)"
exit 1
