#!/bin/sh
# BIST runs of the chip bench with the schedule checkers
# Options after the work folder go to the simulator, such as -D BIST_SECOND_SESSION=9'h000.
set -u
work=${1:-build/checks/bist_schedule}
shift 2>/dev/null
sim=${SIM:?SIM is not set}
mkdir -p "$work/tests"
ln -sfn "$(pwd)/tests/cases" "$work/tests/cases"

# List the kit models, the RTL, the bench and the checkers
python3 -c 'import json, os, sys; sys.path.insert(0, "scripts"); import kit_models; import glob; \
  files = sorted(glob.glob("rtl/*.sv")) + json.load(open("design.json"))["bench"]["files"] + ["tb/bist_checks.sv"]; \
  kit_models.write_file_list(sys.argv[1], kit_models.model_files() + [os.path.abspath(path) for path in files])' \
  "$work/files.f" || { echo "FAIL BIST schedule: cannot list the sources"; exit 1; }

# Run each BIST test and count the complete March C- runs on each memory
status=0
for test in bist bist_reset; do
  echo "Running +test=$test with the BIST checkers"
  (cd "$work" && $sim -f files.f "$@" --top deskew_tb +test=$test +period_ns=8.333 +bist_checks_summary \
    >"$test.log" 2>&1)
  code=$?
  errors=$(grep -c '^ERROR' "$work/$test.log")
  memories=$(grep -c '^BIST checks: [1-9][0-9]* complete March C- runs on memory' "$work/$test.log")
  if [ "$code" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -qx 'BENCH PASS' "$work/$test.log" || [ "$memories" -ne 9 ]; then
    grep '^ERROR' "$work/$test.log" | head -n 5
    echo "FAIL BIST schedule: +test=$test exit $code, $errors error lines, $memories of 9 memories with a complete run"
    status=1
  else
    grep '^BIST checks:' "$work/$test.log" | sed 's/^/  /'
  fi
done
[ "$status" -eq 0 ] && echo "BIST schedule passed: March C- order and pass trees apart in +test=bist and +test=bist_reset"
exit $status
