#!/usr/bin/env bash
# The project's test command: the checks that run at every landing.
set -uo pipefail

cd "$(dirname "$0")/.."

JOBS="${CI_JOBS:-8}"
GRADE_JOBS="${CI_GRADE_JOBS:-4}"
PARTITION_DIR="${ppm_channel_DIR:-build/ppm_channel}"
TOP_DIR="${cygnus_ppm_DIR:-build/cygnus_ppm}"
OUT=build/ci
mkdir -p "$OUT/logs"

# STEPS
passed=0
failed=0

step() {
  local name=$1
  shift
  local log="$OUT/logs/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E '^(SIGNOFF|PASS|FAIL|ERROR) ' "$log" | tail -n 20 || true
}

# GRADES
# The speed grade and its low-power release run beside the released levels,
# in a group of their own with its own threads, which keeps this command near
# 20 minutes. Their steps touch only their own build folders.
grade_steps() {
  # Release 1.2: the grade's sources and its configurations' lock, design and
  # bench, then the grade partition's flow through global placement at 7.5 ns
  # and the early checks of both grade levels. The grade's coverage and mutants
  # run in sign-off only, which keeps this command near 20 minutes.
  GRADE_PARTITION_DIR="${ppm_channel_133_DIR:-build/ppm_channel_133}"
  GRADE_TOP_DIR="${cygnus_ppm_133_DIR:-build/cygnus_ppm_133}"
  step grade_src make grade-src
  step signoff_ppm_channel_133 \
    signoff run signoff/ppm_channel_133.toml -j "$GRADE_JOBS" --only lock,design,bench --out "$OUT/ppm_channel_133"
  step signoff_cygnus_ppm_133 \
    signoff run signoff/cygnus_ppm_133.toml -j "$GRADE_JOBS" --only lock,design,bench --out "$OUT/cygnus_ppm_133"
  step ci_place_133 make ci-place-133 THREADS="$GRADE_JOBS"
  step abstract_ppm_channel_133 make abstract-ppm_channel_133 THREADS="$GRADE_JOBS" ABSTRACT_STAGE=6_place
  step synth_cygnus_ppm_133 make synth-cygnus_ppm_133 THREADS="$GRADE_JOBS" ABSTRACT_STAGE=6_place
  step early_ppm_channel_133 \
    signoff run signoff/ppm_channel_133.toml -j "$GRADE_JOBS" --early "$GRADE_PARTITION_DIR/5_gpl.odb" --out "$OUT/ppm_channel_133.early"
  step early_cygnus_ppm_133 \
    signoff run signoff/cygnus_ppm_133.toml -j "$GRADE_JOBS" -D channel_views="$GRADE_PARTITION_DIR/abstract" \
      --early "$GRADE_TOP_DIR/1_synth.v" --out "$OUT/cygnus_ppm_133.early"
  step floorplan_ppm_channel_133 \
    env FLOORPLAN_DB="$GRADE_PARTITION_DIR/5_gpl.odb" FLOORPLAN_SETTINGS=flow/ppm_channel_133/settings.tcl \
      openroad -no_init -no_splash -threads "$GRADE_JOBS" -exit scripts/check_floorplan.tcl


  # Release 1.3: release 1.2's sources with the low-power patch, and the same
  # checks on its two levels.
  LOWPOWER_PARTITION_DIR="${ppm_channel_133lp_DIR:-build/ppm_channel_133lp}"
  LOWPOWER_TOP_DIR="${cygnus_ppm_133lp_DIR:-build/cygnus_ppm_133lp}"
  step lowpower_src make lowpower-src
  step signoff_ppm_channel_133lp \
    signoff run signoff/ppm_channel_133lp.toml -j "$GRADE_JOBS" --only lock,design,bench --out "$OUT/ppm_channel_133lp"
  step signoff_cygnus_ppm_133lp \
    signoff run signoff/cygnus_ppm_133lp.toml -j "$GRADE_JOBS" --only lock,design,bench --out "$OUT/cygnus_ppm_133lp"
  step ci_place_133lp make ci-place-133lp THREADS="$GRADE_JOBS"
  step abstract_ppm_channel_133lp make abstract-ppm_channel_133lp THREADS="$GRADE_JOBS" ABSTRACT_STAGE=6_place
  step synth_cygnus_ppm_133lp make synth-cygnus_ppm_133lp THREADS="$GRADE_JOBS" ABSTRACT_STAGE=6_place
  step early_ppm_channel_133lp \
    signoff run signoff/ppm_channel_133lp.toml -j "$GRADE_JOBS" --early "$LOWPOWER_PARTITION_DIR/5_gpl.odb" \
      --out "$OUT/ppm_channel_133lp.early"
  step early_cygnus_ppm_133lp \
    signoff run signoff/cygnus_ppm_133lp.toml -j "$GRADE_JOBS" -D channel_views="$LOWPOWER_PARTITION_DIR/abstract" \
      --early "$LOWPOWER_TOP_DIR/1_synth.v" --out "$OUT/cygnus_ppm_133lp.early"
  step floorplan_ppm_channel_133lp \
    env FLOORPLAN_DB="$LOWPOWER_PARTITION_DIR/5_gpl.odb" FLOORPLAN_SETTINGS=flow/ppm_channel_133lp/settings.tcl \
      openroad -no_init -no_splash -threads "$GRADE_JOBS" -exit scripts/check_floorplan.tcl

  # Release 1.4: the repaired partition's flow through global placement, and
  # the early checks of both repaired levels.
  REPAIR_PARTITION_DIR="${ppm_channel_133fix_DIR:-build/ppm_channel_133fix}"
  REPAIR_TOP_DIR="${cygnus_ppm_133fix_DIR:-build/cygnus_ppm_133fix}"
  step ci_place_133fix make ci-place-133fix THREADS="$GRADE_JOBS"
  step abstract_ppm_channel_133fix make abstract-ppm_channel_133fix THREADS="$GRADE_JOBS" ABSTRACT_STAGE=6_place
  step synth_cygnus_ppm_133fix make synth-cygnus_ppm_133fix THREADS="$GRADE_JOBS" ABSTRACT_STAGE=6_place
  step early_ppm_channel_133fix \
    signoff run signoff/ppm_channel_133fix.toml -j "$GRADE_JOBS" --early "$REPAIR_PARTITION_DIR/5_gpl.odb" \
      --out "$OUT/ppm_channel_133fix.early"
  step early_cygnus_ppm_133fix \
    signoff run signoff/cygnus_ppm_133fix.toml -j "$GRADE_JOBS" -D channel_views="$REPAIR_PARTITION_DIR/abstract" \
      --early "$REPAIR_TOP_DIR/1_synth.v" --out "$OUT/cygnus_ppm_133fix.early"
  step floorplan_ppm_channel_133fix \
    env FLOORPLAN_DB="$REPAIR_PARTITION_DIR/5_gpl.odb" FLOORPLAN_SETTINGS=flow/ppm_channel_133fix/settings.tcl \
      openroad -no_init -no_splash -threads "$GRADE_JOBS" -exit scripts/check_floorplan.tcl
}
# The sources of every release, made once before the groups start
step sources make repair-src

(
  passed=0
  failed=0
  grade_steps
  echo "$passed $failed" > "$OUT/grades.count"
) > "$OUT/grades.log" 2>&1 &
grades=$!

# REPAIR TESTS
# Release 1.4, the repair of release 1.3: both configurations' lock, design
# and bench, and the repair's two tests on release 1.4 and on release 1.3,
# where each must show its fault. No step here runs make, so the group runs
# beside the grades, whose make calls share the source stamps.
REPAIR_JOBS="${CI_REPAIR_JOBS:-3}"
repair_steps() {
  step signoff_ppm_channel_133fix \
    signoff run signoff/ppm_channel_133fix.toml -j "$REPAIR_JOBS" --only lock,design,bench --out "$OUT/ppm_channel_133fix"
  step signoff_cygnus_ppm_133fix \
    signoff run signoff/cygnus_ppm_133fix.toml -j "$REPAIR_JOBS" --only lock,design,bench --out "$OUT/cygnus_ppm_133fix"
  step reset_skew env SKEW_DIR="$OUT/reset_skew" scripts/reset_skew.sh
  step reset_skew_fault_13 \
    env SKEW_EXPECT=fault SKEW_DEFINES=-DSKEW_RELEASE_13 SKEW_DIR="$OUT/reset_skew_13" \
      SKEW_DESIGN=designs/cygnus_ppm_133lp.json scripts/reset_skew.sh
  step long_pulse env THREADS="$REPAIR_JOBS" scripts/long_pulse.sh build/grade133fix/src "$OUT/long_pulse"
  step long_pulse_fault_13 \
    env THREADS="$REPAIR_JOBS" LONG_PULSE_EXPECT=fault scripts/long_pulse.sh build/grade133lp/src "$OUT/long_pulse_13" \
      build/grade133fix/src/tb/cygnus_ppm_long_pulse_tb.sv
}
(
  passed=0
  failed=0
  repair_steps
  echo "$passed $failed" > "$OUT/repair.count"
) > "$OUT/repair.log" 2>&1 &
repair=$!

step signoff_ppm_channel \
  signoff run signoff/ppm_channel.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out "$OUT/ppm_channel"
step signoff_cygnus_ppm \
  signoff run signoff/cygnus_ppm.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out "$OUT/cygnus_ppm"
# Release 1.1: the patch applied to a copy of the released sources, and the
# ECO configuration's bench, coverage and mutants on the patched RTL
step eco_src make eco-src
step signoff_cygnus_ppm_eco \
  signoff run signoff/cygnus_ppm_eco.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out "$OUT/cygnus_ppm_eco"
step xprop scripts/run_xprop.sh
step formal_fit_queue formal/run.sh
step ci_place make ci-place THREADS="$JOBS"

# The top's early run reads the partition's Liberty from its abstract, so that paths through the partition's pins are
# judged; without the abstract it still runs, with the partition as a black box.
step abstract_ppm_channel make abstract-ppm_channel THREADS="$JOBS" ABSTRACT_STAGE=6_place
step synth_cygnus_ppm make synth-cygnus_ppm THREADS="$JOBS" ABSTRACT_STAGE=6_place

step early_ppm_channel \
  signoff run signoff/ppm_channel.toml -j "$JOBS" --early "$PARTITION_DIR/5_gpl.odb" --out "$OUT/ppm_channel.early"
step early_cygnus_ppm \
  signoff run signoff/cygnus_ppm.toml -j "$JOBS" -D channel_views="$PARTITION_DIR/abstract" \
    --early "$TOP_DIR/1_synth.v" --out "$OUT/cygnus_ppm.early"
step synth_cygnus_ppm_eco make eco-synth THREADS="$JOBS"
step early_cygnus_ppm_eco \
  signoff run signoff/cygnus_ppm_eco.toml -j "$JOBS" -D channel_views="$PARTITION_DIR/abstract" \
    --early build/cygnus_ppm_eco/synth/1_synth.v --out "$OUT/cygnus_ppm_eco.early"
step floorplan_ppm_channel \
  env FLOORPLAN_DB="$PARTITION_DIR/5_gpl.odb" openroad -no_init -no_splash -threads "$JOBS" -exit scripts/check_floorplan.tcl

wait $grades
cat "$OUT/grades.log"
if [ -s "$OUT/grades.count" ]; then
  read grade_passed grade_failed < "$OUT/grades.count"
  passed=$((passed + grade_passed))
  failed=$((failed + grade_failed))
else
  echo "FAIL  grades: the group ended without its count"
  failed=$((failed + 1))
fi

wait $repair
cat "$OUT/repair.log"
if [ -s "$OUT/repair.count" ]; then
  read repair_passed repair_failed < "$OUT/repair.count"
  passed=$((passed + repair_passed))
  failed=$((failed + repair_failed))
else
  echo "FAIL  repair: the group ended without its count"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
