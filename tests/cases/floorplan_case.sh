#!/bin/sh
# Floorplan check on the edited layout of a bad case
# Arguments: the case's name, then each line (a grep pattern) that the failing check must print
set -u
name=$1
shift
here=$(dirname "$0")/$name
build=${BUILD:-build/deskew}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${WORK:-build/checks/$name}
mkdir -p "$work"

echo "Editing $build/detail_place.def"
if ! INPUT=$build/detail_place.def OUTPUT=$work/detail_place.def ${OPENROAD:-openroad} -no_splash -exit "$here/edit.tcl" >"$work/edit.log" 2>&1; then
  tail -n 5 "$work/edit.log"
  echo "$name: cannot make the bad layout"
  exit 1
fi
grep -v '^\[' "$work/edit.log"

python3 scripts/check_floorplan.py --floorplan "$build/floorplan.def" --placed "$work/detail_place.def" >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|ok)' "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "$name: the check did not fail (exit $status)"
  exit 1
fi
for pattern in "$@"; do
  if ! grep -q "$pattern" "$work/check.log"; then
    echo "$name: the check did not print $pattern"
    exit 1
  fi
done
echo "$name: the check failed, as it must"
exit 0
