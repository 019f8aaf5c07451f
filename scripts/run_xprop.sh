#!/bin/bash
# Four-state Icarus simulation of the top after reset, with the kit's SRAM and clock-gate models.
set -uo pipefail
cd "$(dirname "$0")/.."

# XPROP_DESIGN and XPROP_BENCH name another design file and bench, such as
# those of an ECO's patched copy.
out=${XPROP_DIR:-build/xprop}
design=${XPROP_DESIGN:-designs/cygnus_ppm.json}
bench=${XPROP_BENCH:-tb/cygnus_ppm_xprop_tb.v}

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out" || fail "cannot write $out"
rm -f "$out/xprop.vvp" "$out/compile.log" "$out/sim.log"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done
[ -f "$bench" ] || fail "missing bench $bench"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "$design cannot be read"
for file in $files; do
  [ -f "$file" ] || fail "$design lists $file, which is missing"
done
echo "XPROP design $design, bench $bench"

# COMPILE AND RUN
timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s cygnus_ppm_xprop_tb \
  "$bench" $files "${models[@]}" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$out/compile.log"; fail "compilation ended with status $status (see $out/compile.log)"; }

timeout "${XPROP_TIMEOUT:-1800}" vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^XPROP' "$out/sim.log" | head -20
[ $status -eq 0 ] || fail "simulation ended with status $status (see $out/sim.log)"
grep -q '^XPROP FAIL' "$out/sim.log" && fail "see $out/sim.log"
grep -q '^XPROP PASS' "$out/sim.log" || fail "the simulation gave no verdict (see $out/sim.log)"
