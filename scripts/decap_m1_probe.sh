#!/bin/sh
# Metal1 check of a routed layout with decap
# Usage: scripts/decap_m1_probe.sh ROUTED_DEF WORK [refill|as-is]
set -eu
def=$1
work=$2
mode=${3:-refill}
top=${TOP:-deskew_chip}
threads=${NUM_THREADS:-8}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
mkdir -p "$work"
test -s "$def" || { echo "FAIL probe: no routed layout $def"; exit 1; }
# Refill the rows with decap as a fill step after routing would, or keep the layout as routed
case $mode in
  refill|as-is) ;;
  *) echo "FAIL probe: mode must be refill or as-is, not $mode"; exit 1 ;;
esac

echo "== decap fill ($mode) of $def"
start=$(date +%s)
if ! INPUT=$def OUTPUT=$work/probe.def PROBE_MODE=$mode PROBE_CELLS=$work/cells.txt PROBE_ROUTER_REPORT=$work/router_drc.rpt \
  ${OPENROAD:-openroad} -no_splash -threads "$threads" -exit scripts/decap_m1_probe.tcl >"$work/fill.log" 2>&1; then
  tail -n 20 "$work/fill.log"
  echo "FAIL probe: decap fill"
  exit 1
fi
grep -E "^Decap cells|DPL-0001" "$work/fill.log" || true
echo "Router rule violations by type and layer:"
test -f "$work/router_drc.rpt" || { echo "FAIL probe: no router rule report"; exit 1; }
test -s "$work/router_drc.rpt" || echo "  none"
awk '/^violation type:/ { sub(/^violation type: /, ""); kind = $0 } /bbox =/ { print "  " kind " on " $NF }' \
  "$work/router_drc.rpt" | sort | uniq -c
echo "fill $(( $(date +%s) - start )) s"

echo "== GDS"
start=$(date +%s)
klayout -b -r flow/gds.py -rd layout_def="$work/probe.def" -rd output="$work/probe.gds" >"$work/gds.log" 2>&1 &&
  ! grep -q "^FAIL" "$work/gds.log" || { tail -n 20 "$work/gds.log"; echo "FAIL probe: GDS"; exit 1; }
echo "gds $(( $(date +%s) - start )) s"

# Run the kit's Metal1 table alone
echo "== Metal1 rules"
start=$(date +%s)
rm -rf "$work/drc"
python3 "$drc/run_drc.py" --path="$work/probe.gds" --topcell="$top" --table=metal1 --run_dir="$work/drc" \
  --density_thr="$threads" --run_mode=deep >"$work/drc.log" 2>&1 || true
report=$(ls "$work"/drc/*.lyrdb 2>/dev/null | head -n 1)
if [ -z "$report" ] || ! grep -q "run for tables 'metal1' completed" "$work"/drc/*metal1.log; then
  tail -n 20 "$work/drc.log"
  echo "FAIL probe: the kit's deck did not complete"
  exit 1
fi
echo "drc $(( $(date +%s) - start )) s"

echo "== markers"
klayout -b -r scripts/decap_m1_probe.py -rd gds="$work/probe.gds" -rd report="$report" -rd cells="$work/cells.txt" \
  -rd top="$top" | tee "$work/markers.txt"
grep -q "^Markers by rule" "$work/markers.txt" || { echo "FAIL probe: markers not read"; exit 1; }
