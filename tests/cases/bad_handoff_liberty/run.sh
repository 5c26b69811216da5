#!/bin/sh
# The hand-off check must fail on a timing model whose clock-to-output at spi_miso is 100 ps late
set -u
here=$(dirname "$0")
build=${BUILD:-build/deskew}
handoff=${HANDOFF:-build/handoff}
work=${WORK:-build/checks/bad_handoff_liberty}
top=deskew_chip
corner=slow_1p08V_125C
mkdir -p "$work/handoff"
if [ -z "${STA:-}" ]; then
  echo "bad_handoff_liberty: STA is not set"
  exit 1
fi

echo "Editing $handoff/${top}_$corner.lib"
if [ ! -s "$handoff/${top}_$corner.lib" ]; then
  echo "bad_handoff_liberty: no hand-off views in $handoff"
  exit 1
fi
for view in "$handoff"/$top*; do
  ln -sf "$(cd "$(dirname "$view")" && pwd)/$(basename "$view")" "$work/handoff/"
done
rm -f "$work/handoff/${top}_$corner.lib"
if ! python3 "$here/edit.py" "$handoff/${top}_$corner.lib" "$work/handoff/${top}_$corner.lib" spi_miso 0.1; then
  echo "bad_handoff_liberty: cannot make the bad model"
  exit 1
fi

python3 scripts/check_handoff.py --handoff "$work/handoff" --build "$build" --work "$work/check" --only liberty \
  --corners $corner >"$work/check.log" 2>&1
status=$?
grep -E '^(FAIL|ok)' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q "^FAIL liberty: $corner: spi_miso setup: .*, output arrival +1[0-9][0-9] ps$" "$work/check.log" \
    && [ "$(grep -c '^FAIL' "$work/check.log")" -eq "$(grep -c "^FAIL liberty: $corner: spi_miso " "$work/check.log")" ]; then
  echo "bad_handoff_liberty: the check failed, as it must"
  exit 0
fi
echo "bad_handoff_liberty: the check did not fail on the late spi_miso alone"
exit 1
