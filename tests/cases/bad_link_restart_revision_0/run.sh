#!/bin/sh
# The link restart run must fail on revision 0, whose li_ready keeps its level through a core reset with li_clk stopped
set -u
work=${WORK:-build/checks/bad_link_restart_revision_0}
rm -rf "$work"
mkdir -p "$work"

echo "Running +test=link_restart on the RTL with DESKEW_REVISION_0, where only the link reset clears li_ready"
python3 scripts/netlist_bench.py --rtl rtl --define DESKEW_REVISION_0 --run "+test=link_restart" --jobs 1 \
  --timeout 600 --work "$work/sim" >"$work/check.log" 2>&1
status=$?
grep -E '^(\+test|FAIL|  \| ERROR)' "$work/check.log" | head -n 8
if [ "$status" -eq 1 ] \
    && grep -q '^  | ERROR .*li_ready is high with li_clk stopped' "$work/check.log" \
    && grep -q '^  | ERROR .*PROTOCOL_ERROR after the restart of li_clk' "$work/check.log"; then
  echo "bad_link_restart_revision_0: the run failed on li_ready and on the lost pixel, as it must"
  exit 0
fi
echo "bad_link_restart_revision_0: the run did not fail on li_ready and on the lost pixel (exit $status)"
exit 1
