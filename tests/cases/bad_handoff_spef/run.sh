#!/bin/sh
# The hand-off check must fail on parasitics that lack the first net of the fast corner
set -u
build=${BUILD:-build/deskew}
handoff=${HANDOFF:-build/handoff}
work=${WORK:-build/checks/bad_handoff_spef}
top=deskew_chip
corner=fast_1p32V_m40C
mkdir -p "$work/handoff"
if [ -z "${STA:-}" ]; then
  echo "bad_handoff_spef: STA is not set"
  exit 1
fi

echo "Editing $handoff/${top}_$corner.spef"
if [ ! -s "$handoff/${top}_$corner.spef" ]; then
  echo "bad_handoff_spef: no hand-off views in $handoff"
  exit 1
fi
for view in "$handoff"/$top*; do
  ln -sf "$(cd "$(dirname "$view")" && pwd)/$(basename "$view")" "$work/handoff/"
done
rm -f "$work/handoff/${top}_$corner.spef"

# Drop the first net's parasitics, from its *D_NET line to its *END line
awk 'BEGIN { dropped = 0 } /^\*D_NET/ && !dropped { skip = 1; dropped = 1; print "dropped " $2 > "/dev/stderr" }
  skip && /^\*END/ { skip = 0; next } !skip { print }' "$handoff/${top}_$corner.spef" >"$work/handoff/${top}_$corner.spef"

python3 scripts/check_handoff.py --handoff "$work/handoff" --build "$build" --work "$work/check" --only spef \
  --corners $corner >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|ok)' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q "^FAIL spef: $corner: 1 drivers on a net without parasitics and 0 in part$" "$work/check.log"; then
  echo "bad_handoff_spef: the check failed, as it must"
  exit 0
fi
echo "bad_handoff_spef: the check did not fail on the missing net alone"
exit 1
