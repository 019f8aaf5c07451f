#!/bin/bash
# Four-state Icarus simulation of the top after reset, with the kit's SRAM and clock-gate models.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

command -v iverilog >/dev/null || { echo "XPROP FAIL: iverilog not found"; exit 1; }
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cygnus_ppm.json'))['files']))")

iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s cygnus_ppm_xprop_tb \
  tb/cygnus_ppm_xprop_tb.v $files \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $cells 2>&1 | tee "$out/compile.log"

vvp -n "$out/xprop.vvp" | tee "$out/sim.log"
grep -q "^XPROP PASS" "$out/sim.log"
