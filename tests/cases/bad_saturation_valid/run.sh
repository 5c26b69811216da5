#!/bin/sh
# The bench must fail on RTL whose saturation flag sets without the write stage's valid
set -u
work=${WORK:-build/checks/bad_saturation_valid}
rm -rf "$work/rtl"
mkdir -p "$work/rtl"

# Copy the RTL and drop the valid from the set term
cp rtl/*.sv "$work/rtl/"
sed -e "1a // Changed by tests/cases/bad_saturation_valid/run.sh: the set ignores write_valid" \
  -e "s/assign saturate = write_valid & (/assign saturate = (/" \
  rtl/saturation_flag.sv >"$work/rtl/saturation_flag.sv"
if ! grep -q "assign saturate = ((" "$work/rtl/saturation_flag.sv"; then
  echo "bad_saturation_valid: cannot drop the valid in $work/rtl/saturation_flag.sv"
  exit 1
fi

echo "Running +test=bist on $work/rtl, where SATURATION sets on stale write stage data"
python3 scripts/netlist_bench.py --rtl "$work/rtl" --run "+test=bist" --jobs 1 --timeout 600 --work "$work/sim" \
  >"$work/check.log" 2>&1
status=$?
grep -E '^(\+test|FAIL|  \| ERROR)' "$work/check.log"

# Expect the first error after the exact page, whose ANALYSIS still cleared the flag before the scorer's
# reads set it, and another right after the next ANALYSIS, which the stale full bin sets in the profile clear
log=$work/sim/test_bist/sim.log
first=$(grep -m 1 '^ERROR' "$log" 2>/dev/null)
if [ "$status" -eq 1 ] \
    && echo "$first" | grep -q '^ERROR .*: saturation_exact: SATURATION after the pass (0x07) reads 0x0001, expected 0x0000' \
    && grep -q '^ERROR .*: SATURATION right after ANALYSIS was accepted (0x07) reads 0x0001, expected 0x0000' "$log"; then
  echo "bad_saturation_valid: the bench failed on SATURATION set by stale write stage data, as it must"
  exit 0
fi
echo "bad_saturation_valid: the bench did not fail on SATURATION set by stale write stage data (exit $status)"
exit 1
