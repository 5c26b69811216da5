#!/bin/sh
# Revision 1 drawn from a flag without the clear on an accepted ANALYSIS must fail the bench on its netlist
set -u
build=${BUILD:-build/deskew}
work=${WORK:-build/checks/bad_eco_no_clear}
mkdir -p "$work"

# Write the flag's module without its clear
python3 - "$work/saturation_flag.sv" <<'PATCH'
import sys
text = open("rtl/saturation_flag.sv").read()
old = """    end else if (pass_state == OPEN_STATE) begin
      saturated <= 1'b0;
"""
assert text.count(old) == 1
open(sys.argv[1], "w").write(text.replace(old, ""))
PATCH

echo "Running the change stage with the flag's clear left out"
if ! make --no-print-directory eco BUILD="$build" PATCH_FILES="$work/saturation_flag.sv eco/saturation_patch.sv" \
    ECO_BUILD="$work/eco" ECO_GDS=0 >"$work/eco.txt" 2>&1; then
  tail -n 5 "$work/eco.txt"
  echo "bad_eco_no_clear: the change stage did not run"
  exit 1
fi
grep -E '^ECO: (flag|[0-9]+ edits)' "$work/eco.txt"

python3 scripts/netlist_bench.py --netlist "$work/eco/final.v" --work "$work/bench" --jobs 1 \
  --run "+test=saturation +revision=2" >"$work/bench.log" 2>&1
status=$?
grep -E '^(FAIL|  \| ERROR)' "$work/bench.log" | head -n 5
if [ "$status" -ne 0 ] && grep -q '^FAIL netlist bench' "$work/bench.log" && grep -q '^  | ERROR.*0x07' "$work/bench.log"; then
  echo "bad_eco_no_clear: the bench failed on the revised netlist, as it must"
  exit 0
fi
echo "bad_eco_no_clear: the bench did not fail on 0x07 without the clear (exit $status)"
exit 1
