#!/bin/sh
# The bench must fail on RTL whose accepted ANALYSIS leaves SATURATION set
set -u
work=${WORK:-build/checks/bad_saturation_clear}
rm -rf "$work/rtl"
mkdir -p "$work/rtl"

# Copy the RTL and take the clear out of the flag
cp rtl/*.sv "$work/rtl/"
sed -e "1a // Changed by tests/cases/bad_saturation_clear/run.sh: an accepted ANALYSIS leaves the flag" \
  -e "s/end else if (pass_state == OPEN_STATE) begin/end else if (1'b0) begin/" \
  rtl/saturation_flag.sv >"$work/rtl/saturation_flag.sv"
if ! grep -q "end else if (1'b0) begin" "$work/rtl/saturation_flag.sv"; then
  echo "bad_saturation_clear: cannot take the clear out of $work/rtl/saturation_flag.sv"
  exit 1
fi

echo "Running +test=bist and +test=saturation on $work/rtl, where ANALYSIS does not clear SATURATION"
python3 scripts/netlist_bench.py --rtl "$work/rtl" --run "+test=bist" --run "+test=saturation" --jobs 1 --timeout 600 \
  --work "$work/sim" >"$work/check.log" 2>&1
status=$?
grep -E '^(\+test|FAIL|  \| ERROR)' "$work/check.log"

# Expect both runs to read the flag still set right after the ANALYSIS that follows the saturating page
missed=""
for run in test_bist test_saturation; do
  grep -q '^ERROR .*: SATURATION right after ANALYSIS was accepted (0x07) reads 0x0001, expected 0x0000' \
    "$work/sim/$run/sim.log" 2>/dev/null || missed="$missed $run"
done
if [ "$status" -eq 1 ] && [ -z "$missed" ]; then
  echo "bad_saturation_clear: both runs failed on SATURATION left set by the saturating page, as they must"
  exit 0
fi
echo "bad_saturation_clear: the bench did not fail on SATURATION left set (exit $status, not seen in:$missed)"
exit 1
