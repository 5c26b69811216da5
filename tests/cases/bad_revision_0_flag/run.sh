#!/bin/sh
# The revision 0 check must fail on base layers that already hold the saturation flag of metal revision 1
set -u
work=${WORK:-build/checks/bad_revision_0_flag}
rm -rf "$work/rtl"
mkdir -p "$work/rtl"

# Copy the RTL and keep the flag at revision 0, with REVISION still reading 0x0700
for file in rtl/*.sv; do
  if [ "$file" = rtl/revision.sv ]; then
    cp "$file" "$work/rtl/"
  else
    sed "s/ifn*def DESKEW_REVISION_0/&_NEVER/" "$file" >"$work/rtl/$(basename "$file")"
  fi
done
if ! grep -q 'ifndef DESKEW_REVISION_0_NEVER' "$work/rtl/regfile.sv"; then
  echo "bad_revision_0_flag: cannot build the flag into $work/rtl at revision 0"
  exit 1
fi

echo "Running +test=bist on $work/rtl with DESKEW_REVISION_0, where address 0x07 still reads the flag"
python3 scripts/netlist_bench.py --rtl "$work/rtl" --define DESKEW_REVISION_0 --run "+test=bist" --jobs 1 \
  --timeout 600 --work "$work/sim" >"$work/check.log" 2>&1
status=$?
grep -E '^(\+test|FAIL|  \| ERROR)' "$work/check.log"
if [ "$status" -eq 1 ] \
    && grep -q '^  | ERROR .*saturation_set: SATURATION after the pass (0x07) reads 0x0001, expected 0x0000' "$work/check.log"; then
  echo "bad_revision_0_flag: the revision 0 check failed on SATURATION at address 0x07, as it must"
  exit 0
fi
echo "bad_revision_0_flag: the revision 0 check did not fail on SATURATION at address 0x07 (exit $status)"
exit 1
