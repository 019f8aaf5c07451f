#!/bin/bash
# Usage: scripts/handoff.sh LEVEL
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
handoff_dir=${HANDOFF_DIR:-build/handoff}
signoff_out=${SIGNOFF_OUT:-build/signoff}
signoff_name=${SIGNOFF_NAME:-$level}
threads=${THREADS:-4}
# A speed grade names its own settings, func SDC and sources.
settings=${HANDOFF_LEVEL_SETTINGS:-flow/$level/settings.tcl}
func_sdc=${HANDOFF_FUNC_SDC:-constraints/${level}_func.sdc}
shift_sdc=${HANDOFF_SHIFT_SDC:-constraints/${level}_shift.sdc}
[ -s "$settings" ] || { echo "HANDOFF FAIL $level: no settings $settings"; exit 1; }
[ -s "$func_sdc" ] || { echo "HANDOFF FAIL $level: no SDC $func_sdc"; exit 1; }
out=$handoff_dir/$level
work=$handoff_dir/work/$level

stop() {
  echo "HANDOFF FAIL $level: $*"
  exit 1
}

for tool in openroad signoff python3; do
  command -v $tool >/dev/null || stop "$tool not found"
done

# FINAL DATABASE
level_dir=${LEVEL_DIR:-build/$level}
database=$level_dir/final.odb
gds=$level_dir/final.gds
[ -s "$database" ] || stop "final database $database is missing or empty"
[ -s "$gds" ] || stop "GDS $gds is missing or empty"
digest=$(sha256sum < "$database" | cut -d' ' -f1)

# Whether a sign-off run read this very database.
read_database() {
  python3 -c '
import json, sys
try:
    inputs = json.load(open(sys.argv[1]))["inputs"]
except (OSError, ValueError, KeyError):
    sys.exit(1)
sys.exit(sys.argv[2] not in inputs.values())
' "$1/report.json" "$digest"
}

# EXTRACTION
# Sign-off's parasitics where its last run read this very database. Otherwise
# sign-off's extraction is run alone into a folder of its own.
source_run=$signoff_out/$signoff_name
if ! read_database "$source_run" || [ -n "${HANDOFF_EXTRACT:-}" ]; then
  source_run=$handoff_dir/extraction/$level
  echo "HANDOFF $level: extracting $database with sign-off into $source_run"
  signoff run signoff/$signoff_name.toml --only parasitics -j "$threads" --out "$source_run" \
    || stop "sign-off's extraction failed (see $source_run)"
  read_database "$source_run" || stop "sign-off's extraction did not read $database"
fi
extraction=$source_run/parasitics
echo "HANDOFF $level: parasitics from $extraction"

# Sign-off scales every capacitance by the SPEF's C_UNIT, so the maximum RC
# file has the largest unit and the minimum RC file the smallest.
declare -A spef=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A unit
for corner in slow typ fast; do
  file=$extraction/${spef[$corner]}.spef
  [ -s "$file" ] || stop "sign-off's SPEF $file is missing or empty"
  unit[$corner]=$(sed -n 's/^\*C_UNIT \([0-9.]*\) PF$/\1/p' "$file" | head -1)
  [ -n "${unit[$corner]}" ] || stop "no C_UNIT in PF in $file"
done
python3 -c "import sys; s, t, f = map(float, sys.argv[1:]); sys.exit(not s > t > f)" \
  "${unit[slow]}" "${unit[typ]}" "${unit[fast]}" \
  || stop "C_UNIT is ${unit[slow]} at slow, ${unit[typ]} at typ, ${unit[fast]} at fast: slow must be the largest"
echo "HANDOFF $level: C_UNIT ${unit[slow]} (slow, maximum), ${unit[typ]} (typ), ${unit[fast]} (fast, minimum)"

rm -rf "$out" "$work"
mkdir -p "$out" "$work"

# SESSIONS
# One session for each view. Each Liberty view has its corner alone loaded.
session() {
  local name=$1
  shift
  env "$@" HANDOFF_LEVEL=$level HANDOFF_SETTINGS=$settings HANDOFF_BLOCKS=$handoff_dir \
    HANDOFF_DB=$database HANDOFF_OUT=$out HANDOFF_WORK=$work HANDOFF_EXTRACTION=$extraction \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff.tcl > "$work/$name.log" 2>&1 \
    || { tail -20 "$work/$name.log"; stop "session $name failed (see $work/$name.log)"; }
  if grep -q '^\[ERROR' "$work/$name.log"; then
    grep '^\[ERROR' "$work/$name.log" | head -5
    stop "session $name reported errors"
  fi
  echo "HANDOFF $level: $name written"
}

session physical HANDOFF_VIEW=physical

# ANTENNA VALUES
# Each signal pin of the LEF view gets the gate and diffusion areas on its net
# inside, from the cells' own LEFs. A partition's values come from its own
# hand-off view, so the partition is handed off first.
cell_lefs=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
for master in $(sed -n 's/^set macro_masters {\(.*\)}.*/\1/p' $settings); do
  cell_lefs="$cell_lefs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef"
done
for block in $(sed -n 's/^set block_masters {\(.*\)}.*/\1/p' $settings); do
  cell_lefs="$cell_lefs $handoff_dir/$block/$block.lef"
done
ANTENNA_DB=$database ANTENNA_LEF=$work/$level.bare.lef ANTENNA_OUT=$out/$level.lef ANTENNA_CELL_LEFS="$cell_lefs" \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/antenna_lef.tcl > "$work/antenna.log" 2>&1 \
  || { tail -5 "$work/antenna.log"; stop "antenna values failed (see $work/antenna.log)"; }
grep '^ANTENNA ' "$work/antenna.log"
for corner in slow typ fast; do
  session liberty_$corner HANDOFF_VIEW=liberty HANDOFF_CORNER=$corner HANDOFF_SDC=$func_sdc
done
session sdc_func HANDOFF_VIEW=sdc HANDOFF_MODE=func HANDOFF_SDC=$func_sdc
session sdc_shift HANDOFF_VIEW=sdc HANDOFF_MODE=shift HANDOFF_SDC=$shift_sdc

# COPIES
cp "$gds" "$out/$level.gds"
for corner in slow typ fast; do
  cp "$extraction/${spef[$corner]}.spef" "$out/${level}_$corner.spef"
done

# The netlist must be the one that sign-off extracted, or the SPEF names
# nets that it does not have.
cmp -s "$out/$level.v" "$source_run/layout/final.v" \
  || stop "$out/$level.v differs from the netlist that sign-off extracted ($source_run/layout/final.v)"

# VIEWS
views="$level.gds $level.lef $level.v ${level}_physical.v"
for corner in slow typ fast; do
  views="$views ${level}_$corner.lib ${level}_$corner.spef"
done
views="$views ${level}_func.sdc ${level}_shift.sdc"
missing=0
for view in $views; do
  if [ ! -s "$out/$view" ]; then
    echo "HANDOFF $level: $view is missing or empty"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || stop "$missing view(s) missing or empty"

# A Liberty view carries its own corner's voltage.
declare -A volts=([slow]=1.08 [typ]=1.20 [fast]=1.32)
for corner in slow typ fast; do
  grep -q "nom_voltage *: *${volts[$corner]};" "$out/${level}_$corner.lib" \
    || stop "${level}_$corner.lib is not at ${volts[$corner]} V"
done
grep -q "^MACRO $level\$" "$out/$level.lef" || stop "$level.lef has no MACRO $level"
grep -q "^ *ANTENNAGATEAREA " "$out/$level.lef" || stop "$level.lef has no antenna values"
for net in VDD VSS; do
  grep -q "^  PIN $net\$" "$out/$level.lef" || stop "$level.lef has no supply pin $net"
done

# ORIGIN
# Only a change to what the views are built from marks the commit modified,
# since other files of the tree change while a build runs.
sources="constraints flow/$level flow/scripts signoff/$signoff_name.toml scripts/handoff.sh scripts/handoff.tcl scripts/antenna_lef.tcl Makefile"
[ "$signoff_name" = "$level" ] || sources="$sources eco designs/$signoff_name.json"
sources="$sources $(dirname "$settings") ${HANDOFF_SOURCES:-}"
{
  echo "commit $(git rev-parse HEAD)$(git diff --quiet HEAD -- $sources || echo ' modified')"
  echo "database $database $digest"
  echo "extraction $source_run"
} > "$work/origin.txt"

echo "HANDOFF PASS $level: $(echo $views | wc -w) views in $out"
