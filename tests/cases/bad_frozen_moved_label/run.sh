#!/bin/sh
# The frozen layer check must fail on a copy of the chip with one label on a frozen layer moved by one grid step
set -u
here=$(dirname "$0")
build=${BUILD:-build/deskew}

# Take the base GDS from the first argument, else BASE_GDS, else the build
base=${1:-${BASE_GDS:-$build/final.gds}}

work=${WORK:-build/checks/bad_frozen_moved_label}
threads=${NUM_THREADS:-4}
mkdir -p "$work"

# Write both copies, because a chip with no frozen label gets the same added label in each
echo "Editing $base"
if [ ! -s "$base" ]; then
  echo "bad_frozen_moved_label: no base GDS $base"
  exit 1
fi
if ! python3 "$here/move_label.py" "$base" "$work/base.gds" "$work/moved.gds" >"$work/edit.log" 2>&1; then
  tail -n 5 "$work/edit.log"
  echo "bad_frozen_moved_label: cannot make the bad layout"
  exit 1
fi
cat "$work/edit.log"

# Expect the moved label on both sides and no other failure
python3 scripts/check_frozen_layers.py --threads "$threads" "$work/base.gds" "$work/moved.gds" >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|ok|FROZEN| )' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FROZEN LAYERS FAIL$' "$work/check.log" \
    && [ "$(grep -Ec '^FAIL .+ [0-9]+/[0-9]+: 2 labels differ,' "$work/check.log")" -eq 1 ] \
    && [ "$(grep -c '^FAIL' "$work/check.log")" -eq 1 ]; then
  echo "bad_frozen_moved_label: the check failed on the moved label alone, as it must"
  exit 0
fi
echo "bad_frozen_moved_label: the check did not fail on the moved label alone (exit $status)"
exit 1
