#!/bin/sh
# SATURATION's set and clear against an accepted ANALYSIS, on the register file and pass control alone
set -u
work=${WORK:-build/checks/saturation_clear_timing}
mkdir -p "$work"
: "${SIM:?give SIM, the simulator command that the Makefile exports}"

# List the kit's cell models and the RTL that the two units need
python3 -c 'import os, sys; sys.path.insert(0, "scripts"); import kit_models; \
  kit_models.write_file_list(sys.argv[1], kit_models.model_files() + [os.path.abspath(path) for path in sys.argv[2:]])' \
  "$work/files.f" tests/cases/saturation_clear_timing/flag_timing_tb.sv rtl/regfile.sv rtl/pass_ctrl.sv \
  rtl/saturation_flag.sv rtl/clock_gate.sv rtl/sync_2ff.sv

echo "Simulating the flag's timing"
$SIM -f "$work/files.f" --top flag_timing_tb >"$work/sim.log" 2>&1
grep -E "^(Case|  |ERROR)" "$work/sim.log"
if grep -qx "FLAG TIMING PASS" "$work/sim.log"; then
  echo "saturation_clear_timing: pass"
  exit 0
fi
echo "saturation_clear_timing: FAIL, see $work/sim.log"
exit 1
