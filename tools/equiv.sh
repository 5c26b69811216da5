#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -uo pipefail

build=${BUILD:-build/deskew}
layout=${EQUIV_DEF:-$build/detail_place.def}
work=${EQUIV_WORK:-$(dirname "$build")/checks/equiv}
threads=${NUM_THREADS:-6}
budget=${EQUIV_BUDGET_S:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
top=${TOP:-deskew_chip}
read -r -a sta <<< "${STA:-openroad -no_splash -exit}"
read -r -a rtl <<< "${RTL_FILES:-$(ls rtl/*.sv | sort | tr '\n' ' ')}"
# The base layers are built at revision 0; an empty RTL_DEFINES gives the revised design
read -r -a defines <<< "${RTL_DEFINES-DESKEW_REVISION_0}"
export RTL_DEFINES="${defines[*]}"
define_flags=()
for define in "${defines[@]}"; do
  define_flags+=(-D "$define")
done
pads=$PWD/tools/equiv_pads.v
supply_pads=$PWD/tools/equiv_supply_pads.v

give_up() {
  echo "FAIL equivalence: $1"
  exit 2
}

for file in "$layout" "$build/synth.v" "${rtl[@]}"; do
  [ -f "$file" ] || give_up "missing $file"
done
layout=$(realpath "$layout")

# Work in the real folder, with the inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Synthesize again with stages, and hold the netlist to the flow's
echo "Synthesizing $top with stages"
if ! SYNTH_NETLIST=$work/synth.v SYNTH_CELLS=$work/synth.cells.txt EQUIV_STAGES=$work/in/stages \
    gatesyn tools/equiv_synth.tcl >"$work/synth.log" 2>&1; then
  tail -n 20 "$work/synth.log"
  give_up "synthesis with stages failed, see $work/synth.log"
fi
if ! cmp -s "$work/synth.v" "$build/synth.v"; then
  give_up "the netlist synthesized with stages differs from $build/synth.v"
fi

# Append the pad models to each stage, which eqcheck reads with the pads' Liberty left out
for stage in "$work"/in/stages/*.v; do
  cat "$pads" >>"$stage"
done

# Write the references, one without lo_data
# The test job leaves test_mode free, and lo_data[7:0] then carry the scan chains, which the RTL lacks.
# Its reference drops the whole bus, because only whole ports can be removed.
libs=(
  --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib"
)
for job in func test; do
  options=()
  if [ "$job" = test ]; then
    options=(--remove-port lo_data)
  fi
  echo "Writing the $job reference"
  if ! gatesyn ref --top "$top" "${libs[@]}" "${options[@]}" --findings "$work/ref_$job.findings" \
      -o "$work/in/ref_$job.v" "${define_flags[@]}" "${rtl[@]}" "$pads" "$supply_pads" >"$work/ref_$job.log" 2>&1; then
    tail -n 20 "$work/ref_$job.log"
    give_up "cannot write the $job reference, see $work/ref_$job.log"
  fi
done
echo "Reference findings: $(awk '{ print $1 }' "$work/ref_func.findings" | sort | uniq -c | awk '{ printf "%s %s, ", $1, $2 }' | sed 's/, $//')"

# Write the layout out as netlists without cells that hold no logic
cat >"$work/netlist.tcl" <<'EOF'
foreach lef {
  sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_io/lef/sg13g2_io.lef
  sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
} {
  read_lef $::env(KIT)/$lef
}
source flow/settings.tcl
if {[info exists pads_bond_lef]} {
  read_lef $::env(FLOW_HOME)/$pads_bond_lef
}
read_def $::env(INPUT)

# List fillers, corners, decaps, supply pads and bond pads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      $mterm getName
    }]
    if {[llength $signals] == 0 || [string match COVER* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT)

# Take lo_data off a copy of the layout
# write_verilog keeps the ports it read, so the copy goes out as DEF and is read anew.
if {[info exists ::env(CUT)]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {lo_data\[*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_def $::env(CUT)
}
EOF
echo "Writing $layout out as netlists"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if ! KIT=$kit INPUT=$layout OUTPUT=$work/in/net_func.v CUT=$work/cut.def \
    "${sta[@]}" "$work/netlist.tcl" >"$work/netlist_func.log" 2>&1 \
    || ! KIT=$kit INPUT=$work/cut.def OUTPUT=$work/in/net_test.v \
    "${sta[@]}" "$work/netlist.tcl" >"$work/netlist_test.log" 2>&1; then
  give_up "cannot write the netlists, see $work/netlist_*.log"
fi
rm -f "$work/cut.def"
cp "$pads" "$work/in/pads.v"

# Write the jobs: func with both mode pins low and every port, test with scan_en low and no lo_data
write_job() {
  local job=$1 constants=$2
  cat >"$work/$job.yaml" <<EOF
input_paths:
  - ['in/ref_$job.v', 'in/pads.v', 'in/ref_$job.v.boxes']
  - ['in/net_$job.v', 'in/pads.v', 'in/ref_$job.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'li_clk', 'spi_sclk']
control_rule: off
constants: {$constants}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: $job.json
log_file: $job.log
EOF
}
write_job func "scan_en: 0, test_mode: 0"
write_job test "scan_en: 0"

# Prove each job, the test job first
# On a changed gate the func job ended without an answer after 8 minutes, where the test job proved the
# difference in under one. A proven difference settles the verdict, so the other job is not run.
worst=0
for job in test func; do
  echo "Proving the $job job"
  start=$(date +%s)
  (cd "$work" && eqcheck --config "$job.yaml") >"$work/$job.out" 2>&1
  status=$?
  verdict=$(grep -o 'Verdict: .*' "$work/$job.out" | tail -n 1 | cut -c1-300)
  echo "  $job: exit $status in $(( $(date +%s) - start )) s, ${verdict:-no verdict}"
  if [ "$status" -ne 0 ]; then
    grep -E 'diagnosis|Found difference' "$work/$job.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /    /' | head -n 6 | cut -c1-300
    if [ "$status" -eq 1 ]; then
      worst=1
      break
    elif [ "$worst" -eq 0 ]; then
      worst=2
    fi
  fi
done

# Exit 0 when both jobs prove equal, 1 on a proven difference, 2 when a job can't run or gives no answer
case $worst in
  0) echo "Equivalence passed: $(basename "$layout") equals the RTL in both jobs" ;;
  1) echo "FAIL equivalence: $(basename "$layout") differs from the RTL, see $work" ;;
  *) echo "FAIL equivalence: no proof for $(basename "$layout"), see $work" ;;
esac
exit $worst
