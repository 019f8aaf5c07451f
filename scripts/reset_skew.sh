#!/bin/bash
# Icarus run of the reset-skew bench on the top's RTL, with the kit's SRAM and clock-gate models.
set -uo pipefail
cd "$(dirname "$0")/.."

# SKEW_DESIGN and SKEW_BENCH name the design file and bench, such as those of release 1.3 to show the fault.
out=${SKEW_DIR:-build/checks/reset_skew}
design=${SKEW_DESIGN:-designs/cygnus_ppm_133fix.json}
bench=${SKEW_BENCH:-build/grade133fix/src/tb/cygnus_ppm_reset_skew_tb.v}

fail() {
  echo "SKEW FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out" || fail "cannot write $out"
rm -f "$out/skew.vvp" "$out/compile.log" "$out/sim.log"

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
echo "SKEW design $design, bench $bench"

# COMPILE AND RUN
# SKEW_DEFINES adds macros, such as -DSKEW_RELEASE_13 for release 1.3's sources
timeout 600 iverilog -g2012 -DFUNCTIONAL ${SKEW_DEFINES:-} -o "$out/skew.vvp" -s cygnus_ppm_reset_skew_tb \
  "$bench" $files "${models[@]}" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$out/compile.log"; fail "compilation ended with status $status (see $out/compile.log)"; }

timeout "${SKEW_TIMEOUT:-900}" vvp -n "$out/skew.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^SKEW' "$out/sim.log" | head -40

# SKEW_EXPECT=fault passes only on the faults of release 1.3: in every case an access with no transfer
# running or a pending read ended without apb_pslverr
if [ "${SKEW_EXPECT:-pass}" = fault ]; then
  grep -q '^SKEW FAIL: [0-9]* errors' "$out/sim.log" || fail "the simulation did not end with its error count (status $status)"
  accesses=$(grep -c '^SKEW access to .* with no transfer running' "$out/sim.log")
  answers=$(grep -c '^SKEW pclk side, late [01]: read pending at rst_n ended without pslverr' "$out/sim.log")
  [ "$accesses" -eq 2 ] && [ "$answers" -eq 2 ] || fail "expected 2 phantom accesses and 2 reads without pslverr, found $accesses and $answers"
  echo "SKEW PASS: fault seen, $accesses accesses with no transfer and $answers reads without pslverr"
  exit 0
fi
[ $status -eq 0 ] || fail "simulation ended with status $status (see $out/sim.log)"
grep -q '^SKEW FAIL' "$out/sim.log" && fail "see $out/sim.log"
grep -q '^SKEW PASS' "$out/sim.log" || fail "the simulation gave no verdict (see $out/sim.log)"
