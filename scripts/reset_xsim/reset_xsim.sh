#!/usr/bin/env bash
set -euo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${XSIM_WORK:-$repository/build/reset_xsim}
mkdir -p "$work"
cd "$repository"

design=${XSIM_DESIGN:-design.json}
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Icarus 13 rejects a variable index on the outer dimension of a packed 2-D
# array (window_table in log2_level and window_sum) and concurrent assertions,
# so the RTL is elaborated by Yosys into one plain Verilog module first. Kit
# cells and SRAM macros stay instances and are simulated with the kit's models.
srams=(RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
       RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
libraries="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for sram in "${srams[@]}"; do
  libraries+="; read_liberty -lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib"
done
TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$work/convert.log" -p "$libraries
read_slang ${sources[*]} --top amble_dlm
hierarchy -top amble_dlm
proc
chformal -remove
bwmuxmap
write_verilog -noattr $work/amble_dlm.v" \
  || { tail -20 "$work/convert.log"; exit 1; }

cells=$kit/sg13g2_stdcell/verilog
models=()
for sram in "${srams[@]}"; do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
iverilog -g2012 -DFUNCTIONAL -s reset_xsim_tb -o "$work/reset_xsim.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${models[@]}" "$work/amble_dlm.v" scripts/reset_xsim/reset_xsim_tb.sv \
  > "$work/compile.log" 2>&1 || { grep -v "ifnone" "$work/compile.log" | tail -20; exit 1; }

vvp -n "$work/reset_xsim.vvp" | tee "$work/reset_xsim.log"
grep -q "^XSIM PASS" "$work/reset_xsim.log"
