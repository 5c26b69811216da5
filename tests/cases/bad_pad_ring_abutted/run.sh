#!/bin/sh
# The kit's decks on the pad ring must fail where an IOVdd pad abuts an IOVss pad, on the contact spacing, and
# pass with the narrowest I/O filler between them
set -u
here=$(dirname "$0")
work=${WORK:-build/checks/bad_pad_ring_abutted}
mkdir -p "$work/abutted" "$work/spaced"

python3 "$here/pair.py" "$work/abutted/final.gds" || { echo "bad_pad_ring_abutted: cannot write the pads"; exit 1; }
make --no-print-directory check-pad-ring BUILD="$work/abutted" TOP=pair PAD_RING="$work/abutted/ring" \
  PAD_RING_THREADS=2 >"$work/abutted/check.log" 2>&1
status=$?
grep -E '^(FAIL|MISS|  )' "$work/abutted/check.log"
if [ "$status" -eq 0 ]; then
  echo "bad_pad_ring_abutted: the decks passed abutting pads"
  exit 1
fi
if ! grep -q "^  Cnt.b: " "$work/abutted/check.log"; then
  echo "bad_pad_ring_abutted: the decks did not fail on Cnt.b"
  exit 1
fi

python3 "$here/pair.py" "$work/spaced/final.gds" --spacer || { echo "bad_pad_ring_abutted: cannot write the pads"; exit 1; }
if ! make --no-print-directory check-pad-ring BUILD="$work/spaced" TOP=pair PAD_RING="$work/spaced/ring" \
  PAD_RING_THREADS=2 >"$work/spaced/check.log" 2>&1; then
  tail -n 8 "$work/spaced/check.log"
  echo "bad_pad_ring_abutted: the decks failed the pads with a filler between them"
  exit 1
fi
echo "bad_pad_ring_abutted: the decks failed the abutting pads on Cnt.b and passed them with a filler between, as they must"
