#!/bin/sh
# The droop estimate must fail on a trace that names a memory the netlist lacks, and on a trace cut short
set -u
here=$(dirname "$0")
work=${WORK:-build/checks/bad_droop_trace}
inputs=$work/inputs
sh "$here/../bad_droop_tile/inputs.sh" "$inputs" || exit 1

estimate() {
  python3 scripts/droop_estimate.py --table "$inputs/instances.tsv" --activity "$inputs/activity.tcl" \
    --def "$inputs/layout.def" --netlist "$inputs/netlist.v" --spef "$inputs/parasitics.spef" \
    --trace "$1" --caps "$inputs/caps.csv" --columns 2 --rows 1 --work "$work/decks"
}

# Name a memory and access it, in a design without memories
sed -e 's/^gate 0 tb.dut.u_gate_a$/&\nmemory 0 tb.dut.u_core.u_strip_ram0.u_macro/' -e 's/^70 587.477 10 0$/& r0/' \
  "$inputs/gates.trace" >"$inputs/memory.trace"
echo "Reading $inputs/memory.trace, which reads u_strip_ram0"
estimate "$inputs/memory.trace" >"$work/memory.log" 2>&1
status=$?
grep '^FAIL' "$work/memory.log"
if [ "$status" -ne 1 ] || ! grep -q '^FAIL droop estimate: the traced memory tb.dut.u_core.u_strip_ram0.u_macro matches no' \
    "$work/memory.log" || grep -q '^DROOP' "$work/memory.log"; then
  echo "bad_droop_trace: the estimate did not fail on the unknown memory (exit $status)"
  exit 1
fi

# Cut the trace before its end line
grep -v '^end ' "$inputs/gates.trace" >"$inputs/cut.trace"
echo "Reading $inputs/cut.trace, which has no end line"
estimate "$inputs/cut.trace" >"$work/cut.log" 2>&1
status=$?
grep '^FAIL' "$work/cut.log"
if [ "$status" -ne 1 ] || ! grep -q '^FAIL droop estimate: .*cut.trace has no end line for its 200 cycles' "$work/cut.log" \
    || grep -q '^DROOP' "$work/cut.log"; then
  echo "bad_droop_trace: the estimate did not fail on the trace cut short (exit $status)"
  exit 1
fi
echo "bad_droop_trace: the estimate failed on the unknown memory and on the trace cut short, as it must"
exit 0
