#!/bin/sh
# The floorplan check must fail on a placed design with the irq port register 400 um from its pad
set -u
here=$(dirname "$0")
build=${BUILD:-build/deskew}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${WORK:-build/checks/bad_status_flop}
mkdir -p "$work"

echo "Editing $build/detail_place.def"
if ! INPUT=$build/detail_place.def OUTPUT=$work/detail_place.def ${OPENROAD:-openroad} -no_splash -exit "$here/edit.tcl" >"$work/edit.log" 2>&1; then
  tail -n 5 "$work/edit.log"
  echo "bad_status_flop: cannot make the bad layout"
  exit 1
fi
grep -v '^\[' "$work/edit.log"

python3 scripts/check_floorplan.py --floorplan "$build/floorplan.def" --placed "$work/detail_place.def" >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|ok)' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FAIL status flops:' "$work/check.log"; then
  echo "bad_status_flop: the check failed, as it must"
  exit 0
fi
echo "bad_status_flop: the check did not fail on status flops"
exit 1
