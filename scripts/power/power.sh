#!/usr/bin/env bash
set -euo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cases="workload half_rate idle"

window_skip=16896
window_cycles=33792
while [[ $# -gt 0 ]]; do
  case $1 in
    --window-skip) window_skip=$2; shift 2 ;;
    --window-cycles) window_cycles=$2; shift 2 ;;
    *) break ;;
  esac
done
if [[ $# -lt 1 ]]; then
  echo "usage: power.sh [--window-skip CYCLES] [--window-cycles CYCLES] NETLIST [SPEF]" >&2
  exit 2
fi
netlist=$(realpath -e "$1")
spef=${2:+$(realpath -e "$2")}
work=${POWER_WORK:-$repository/build/power}
mkdir -p "$work"
cd "$repository"

# cell models
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# gate-level harness
sram_models=$kit/sg13g2_sram/verilog
echo "power: building the harness on $netlist"
start=$SECONDS
verilator --cc --exe --build -j 4 --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -O2 \
  --top-module power_harness --Mdir "$work/harness" -o power_harness \
  "$work/cells.v" scripts/power/clock_gate_cells.v \
  $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  "$netlist" "${POWER_BENCH:-tb/amble_dlm_tb.sv}" scripts/power/power_harness.sv scripts/power/power_main.cpp \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
echo "power: harness built in $((SECONDS - start)) s"

# one run per case, in parallel
start=$SECONDS
for case in $cases; do
  "$work/harness/power_harness" +case=$case +saif="$work/$case.saif" \
    +window_skip=$window_skip +window_cycles=$window_cycles > "$work/$case.log" 2>&1 &
done
failed=0
for case in $cases; do
  wait -n || failed=1
done
for case in $cases; do
  if grep -q "BENCH FAIL" "$work/$case.log" || ! grep -q "power_main: activity" "$work/$case.log"; then
    echo "power: the $case run failed, see $work/$case.log"
    grep -m 5 "BENCH FAIL\|power_main\|Error" "$work/$case.log" || true
    failed=1
  fi
done
[[ $failed -eq 0 ]] || exit 1
echo "power: $window_cycles-cycle window after $window_skip cycles, three runs in $((SECONDS - start)) s"

# power at the typical corner
POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_ACTIVITY=$work \
  sta -no_init -exit scripts/power/power.tcl 2>&1 | tee "$work/power.log"
exit "${PIPESTATUS[0]}"
