#!/bin/sh
# The BIST static drop must fail on a trace in which one cycle accesses both sessions, and on a report without the
# drop figure
set -u
work=${WORK:-build/checks/bad_bist_ir}
mkdir -p "$work/judge/first" "$work/judge/second"

# A BIST with a strip memory accessed in the first session
cat >"$work/both.trace" <<'TRACE'
gate 0 tb.dut.u_core.u_bist_ctrl.u_sequence_gate
memory 0 tb.dut.u_core.u_strip_ram0.u_macro
memory 1 tb.dut.u_core.u_profile_ram0.u_macro
0 4.167 10 0
10 87.497 5000 0 w1
5010 41754.497 1 0 w0 w1
5011 41762.830 5000 0 w0
10011 83429.830 10 0
end 10021
TRACE
python3 scripts/bist_ir.py --trace "$work/both.trace" --out "$work/both" --judge-only >"$work/both.log" 2>&1
status=$?
grep '^FAIL' "$work/both.log"
if [ "$status" -ne 1 ] || ! grep -q '^FAIL BIST static drop: .*cycle 5,010 accesses memories of both sessions' "$work/both.log"; then
  echo "bad_bist_ir: the check did not fail on a cycle of both sessions (exit $status)"
  exit 1
fi

# Reports of both sessions, the second without its drop figure
grep -v ' 0 w0 w1$' "$work/both.trace" | sed 's/^5011 41762.830 5000 0 w0$/5010 41754.497 5001 0 w0/' >"$work/good.trace"
echo '{"figures": {"power_mw": 58.9, "ir_drop_pct": 0.53, "ir_drop_mv": 6.35}}' >"$work/judge/first/report.json"
echo '{"figures": {"power_mw": 62.1, "ir_drop_mv": 8.59}}' >"$work/judge/second/report.json"
python3 scripts/bist_ir.py --trace "$work/good.trace" --out "$work/judge" --judge-only >"$work/judge.log" 2>&1
status=$?
grep -E '^(FAIL|first)' "$work/judge.log"
if [ "$status" -ne 1 ] || ! grep -q '^FAIL BIST static drop: .*second/report.json has no figure ir_drop_pct' "$work/judge.log"; then
  echo "bad_bist_ir: the check did not fail on a report without the drop figure (exit $status)"
  exit 1
fi
echo "bad_bist_ir: the check failed on a cycle of both sessions and on a report without the drop figure, as it must"
exit 0
