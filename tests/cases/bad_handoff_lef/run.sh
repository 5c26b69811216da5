#!/bin/sh
# The hand-off check must fail on an abstract with a supply port taken off its bond pad and a signal pin renamed
set -u
build=${BUILD:-build/deskew}
handoff=${HANDOFF:-build/handoff}
work=${WORK:-build/checks/bad_handoff_lef}
top=deskew_chip
mkdir -p "$work/handoff"

echo "Editing $handoff/$top.lef"
if [ ! -s "$handoff/$top.lef" ]; then
  echo "bad_handoff_lef: no hand-off views in $handoff"
  exit 1
fi
for view in "$handoff"/$top*; do
  ln -sf "$(cd "$(dirname "$view")" && pwd)/$(basename "$view")" "$work/handoff/"
done
rm -f "$work/handoff/$top.lef"
awk '
  /^  PIN VDD$/ { supply = 1 }
  supply && !dropped && /^    PORT$/ { skipping = 1 }
  skipping { if (/^    END$/) { skipping = 0; dropped = 1 } next }
  /^  END VDD$/ { supply = 0 }
  /^  (PIN|END) irq$/ { sub(/irq$/, "irq_n") }
  { print }
' "$handoff/$top.lef" >"$work/handoff/$top.lef"
diff "$handoff/$top.lef" "$work/handoff/$top.lef" | grep -c '^[<>]' | sed 's/^/Lines changed: /'

python3 scripts/check_handoff.py --handoff "$work/handoff" --build "$build" --work "$work/check" --only lef >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|ok)' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FAIL lef: pin VDD has no port on the bond pad of u_pad_vdd[0-9]$' "$work/check.log" \
    && grep -q '^FAIL lef: pin irq_n is on no pad of the pad list$' "$work/check.log" \
    && grep -q '^FAIL lef: no pin irq (pads u_pad_irq)$' "$work/check.log"; then
  echo "bad_handoff_lef: the check failed, as it must"
  exit 0
fi
echo "bad_handoff_lef: the check did not fail on the missing supply port and the renamed pin"
exit 1
