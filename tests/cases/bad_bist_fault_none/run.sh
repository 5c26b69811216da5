#!/bin/sh
# The BIST fault simulation must fail when no fault is injected
set -u
work=${WORK:-build/checks/bad_bist_fault_none}
mkdir -p "$work"

python3 scripts/bist_fault_sim.py --no-fault --work "$work/sim" >"$work/check.log" 2>&1
status=$?
grep -v '^  ' "$work/check.log"

# Every memory must miss on its BIST_FAIL reading 0, from the pins and over SPI
misses=$(grep -c '^u_[a-z0-9_]* *bit [0-8], no fault: .*FAIL (.*pins BIST_FAIL 0x0000, expected 0x0[0-9a-f]*;.*spi BIST_FAIL 0x0000, expected 0x0[0-9a-f]*;' "$work/check.log")
if [ "$status" -eq 1 ] && [ "$misses" -eq 9 ] && grep -q '^FAIL bist fault: 0 of 9 memories' "$work/check.log"; then
  echo "bad_bist_fault_none: the check failed on all nine memories with BIST_FAIL at 0, as it must"
  exit 0
fi
echo "bad_bist_fault_none: the check did not fail as expected (exit $status, $misses of 9 memories missed on BIST_FAIL 0)"
exit 1
