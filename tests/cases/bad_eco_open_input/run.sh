#!/bin/sh
# The change stage must stop on a change that leaves a spare's input open
set -u
here=$(dirname "$0")
work=${WORK:-build/checks/bad_eco_open_input}
mkdir -p "$work"

echo "Running the change stage with $here/eco.tcl"
make --no-print-directory eco ECO_SCRIPTS="$here/eco.tcl" ECO_BUILD="$work/eco" ECO_REVISION=0 >"$work/eco.txt" 2>&1
status=$?
grep -E '^(ECO|Error)' "$work/eco.txt"
if [ "$status" -ne 0 ] && grep -q 'the change leaves inputs open: spare_g00_nand2_1_0/B has no net' "$work/eco.txt"; then
  echo "bad_eco_open_input: the stage stopped on the open input, as it must"
  exit 0
fi
echo "bad_eco_open_input: the stage did not stop on the open input (exit $status)"
exit 1
