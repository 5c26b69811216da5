#!/bin/sh
# The BIST checkers must fail on the release 1.3 schedule, every memory in the first session with both pass trees
# clocked
set -u
work=${WORK:-build/checks/bad_bist_schedule}
mkdir -p "$work"
sh scripts/bist_schedule.sh "$work" -D "BIST_SECOND_SESSION=9'h000" >"$work/check.log" 2>&1
status=$?
grep '^FAIL' "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^ERROR.*with the other pass tree clocked on' "$work/bist.log"; then
  echo "bad_bist_schedule: the BIST checkers did not fail on the release 1.3 schedule (exit $status)"
  exit 1
fi
echo "bad_bist_schedule: the BIST checkers failed on the release 1.3 schedule, as they must"
exit 0
