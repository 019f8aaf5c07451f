#!/bin/bash
# Usage: scripts/long_pulse.sh SRC_DIR OUT_DIR [TB_FILE]
set -uo pipefail

stop() {
  echo "FAIL long_pulse $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || stop "usage: scripts/long_pulse.sh SRC_DIR OUT_DIR [TB_FILE]"
root=$(cd "$(dirname "$0")/.." && pwd)
src=$(cd "$1" 2>/dev/null && pwd) || stop "no source folder '$1'"
mkdir -p "$2" || stop "cannot write '$2'"
out=$(cd "$2" && pwd)
tb=${3:-$root/build/grade133fix/src/tb/cygnus_ppm_long_pulse_tb.sv}
[ -f "$tb" ] || stop "no testbench '$tb'"
tb=$(cd "$(dirname "$tb")" && pwd)/$(basename "$tb")

threads=${THREADS:-2}
limit=${LONG_PULSE_TIMEOUT:-900}
command -v verilator >/dev/null || stop "verilator not found"
command -v python3 >/dev/null || stop "python3 not found"
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"

# SOURCES
# The top level's file list, with release 1.3's source folder replaced by SRC_DIR
files=$(python3 - "$root/designs/cygnus_ppm_133lp.json" "$src" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
prefix = "build/grade133lp/src/"
for name in design["files"]:
    if not name.startswith(prefix):
        sys.exit("file outside the source folder: " + name)
    print(sys.argv[2] + "/" + name[len(prefix):])
PY
) || stop "cannot read the file list of designs/cygnus_ppm_133lp.json"
[ -n "$files" ] || stop "empty file list"
for file in $files; do
  [ -f "$file" ] || stop "missing source $file"
done

# MODELS
# The kit's SRAM models and the clock gate model of the formal build
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/formal/sg13g2_slgcp_1.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || stop "missing model $model"
done

# BUILD
rm -rf "$out/obj" "$out/build.log" "$out/run.log"
start=$SECONDS
# Two build jobs and one simulation thread; a second simulation thread doubled the run time
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= -O3 --x-assign fast --x-initial fast \
  --threads 1 --build-jobs "$threads" -CFLAGS -O2 \
  --top-module cygnus_ppm_long_pulse_tb -Mdir "$out/obj" -o long_pulse \
  $files "${models[@]}" "$tb" > "$out/build.log" 2>&1
status=$?
build_time=$((SECONDS - start))
[ $status -eq 0 ] && [ -x "$out/obj/long_pulse" ] || {
  tail -n 20 "$out/build.log"
  stop "build failed (status $status), see $out/build.log"
}
echo "long_pulse build: $build_time s"

# RUN
start=$SECONDS
# A failing bench ends in $fatal, which aborts; the subshell keeps the shell's notice off the output
(timeout "$limit" "$out/obj/long_pulse" > "$out/run.log" 2>&1) 2>/dev/null
status=$?
run_time=$((SECONDS - start))
grep -E '^(ERROR|TRIG_TIME|long pulse|short pulse|STOP)' "$out/run.log" | head -n 40
echo "long_pulse run: $run_time s, status $status"
[ $status -ne 124 ] || stop "run timed out after $limit s"
verdict=$(grep -E '^(PASS|FAIL) long_pulse' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || stop "no verdict in $out/run.log (status $status)"

# LONG_PULSE_EXPECT=fault passes only on the fault of release 1.3: every channel's stamp exactly 2^25 late
if [ "${LONG_PULSE_EXPECT:-pass}" = fault ]; then
  echo "$verdict"
  late=$(grep -c '^ERROR .*long pulse: channel [0-3] stamp .*actual minus expected 33554432)' "$out/run.log")
  others=$(grep '^ERROR ' "$out/run.log" | grep -vc 'actual minus expected 33554432)')
  [[ "$verdict" == "FAIL long_pulse"* ]] && [ "$late" -eq 4 ] && [ "$others" -eq 0 ] \
    || stop "expected the four stamps 2^25 late and nothing else, found $late late and $others other errors"
  echo "PASS long_pulse fault seen: all four stamps 2^25 cycles late"
  exit 0
fi
[[ "$verdict" == "PASS long_pulse"* ]] || { echo "$verdict"; exit 1; }
grep -q '^FAIL ' "$out/run.log" && stop "a FAIL line was printed before the PASS line"
[ $status -eq 0 ] || stop "run ended with status $status after its PASS line"
echo "$verdict"
