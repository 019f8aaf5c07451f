#!/bin/bash
# Usage: scripts/flat_timing.sh [--estimate]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_DIR:-build/checks/flat}
signoff_dir=${FLAT_SIGNOFF_DIR:-build/signoff}
estimate=0
[ "${1:-}" = "--estimate" ] && estimate=1
verdict=0
mkdir -p "$out"

stop() {
  echo "FLAT FAIL $*"
  exit 1
}

for tool in sta openroad; do
  command -v $tool >/dev/null || stop "$tool not found"
done

latest_db() {
  for stage in final 9_route 8_grt 7_cts 6_place; do
    if [ -f "build/$1/$stage.odb" ]; then
      echo "build/$1/$stage.odb"
      return
    fi
  done
}

# The SPEF that sign-off extracted for a level at a corner, if any.
signoff_spef() {
  ls "$signoff_dir/$1/parasitics/"*"$2"*.spef 2>/dev/null | head -1
}

# VIEWS
# Sign-off's netlists and extracted SPEF where both levels have them, else the
# flow's latest databases with wires estimated from placement.
mode_of_views=extracted
for level in ppm_channel cygnus_ppm; do
  for corner in slow fast; do
    [ -f "$signoff_dir/$level/layout/final.v" ] && [ -n "$(signoff_spef $level $corner)" ] || mode_of_views=estimated
  done
done
[ $estimate -eq 1 ] && mode_of_views=estimated

if [ $mode_of_views = extracted ]; then
  partition_netlist=$signoff_dir/ppm_channel/layout/final.v
  top_netlist=$signoff_dir/cygnus_ppm/layout/final.v
  tree=1
  parasitics="extracted by sign-off"
else
  partition_db=$(latest_db ppm_channel)
  top_db=$(latest_db cygnus_ppm)
  [ -n "$partition_db" ] || stop "no partition database (build/ppm_channel/6_place.odb or later)"
  [ -n "$top_db" ] || stop "no top database (build/cygnus_ppm/6_place.odb or later)"
  abstract=build/ppm_channel/abstract/ppm_channel_slow.lib
  [ -f "$abstract" ] || stop "no partition timing view $abstract"
  mkdir -p "$out/views"
  for level in ppm_channel cygnus_ppm; do
    db=$partition_db
    [ $level = cygnus_ppm ] && db=$top_db
    FLAT_LEVEL=$level FLAT_OUT=$out/views FLAT_DB=$db FLAT_ABSTRACT=$abstract \
      timeout 1200 openroad -no_init -no_splash -threads 4 -exit scripts/flat_timing_views.tcl \
      > "$out/views/$level.log" 2>&1 || stop "views of $level could not be written (see $out/views/$level.log)"
  done
  partition_netlist=$out/views/ppm_channel.v
  top_netlist=$out/views/cygnus_ppm.v
  # A tree exists from the clock tree stage on, at both levels.
  tree=1
  for db in "$partition_db" "$top_db"; do
    case $(basename "$db") in 6_place.odb) tree=0 ;; esac
  done
  parasitics="ESTIMATED from placement, not extracted ($partition_db, $top_db)"
fi
echo "FLAT views: $mode_of_views; partition $partition_netlist, top $top_netlist"

# TIMING
# One session for each mode and corner.
for mode in func shift; do
  for corner in slow fast; do
    if [ $mode_of_views = extracted ]; then
      partition_spef=$(signoff_spef ppm_channel $corner)
      top_spef=$(signoff_spef cygnus_ppm $corner)
    else
      partition_spef=$out/views/ppm_channel.spef
      top_spef=$out/views/cygnus_ppm.spef
    fi
    log=$out/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PARASITICS="$parasitics" FLAT_TREE=$tree \
    FLAT_PARTITION_NETLIST=$partition_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_PARTITION_SPEF=$partition_spef FLAT_TOP_SPEF=$top_spef \
    FLAT_SDC=constraints/cygnus_ppm_$mode.sdc FLAT_REPORT=$out/${mode}_$corner.rpt \
      timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^FLAT' "$log"
    if [ $status -ne 0 ]; then
      verdict=1
      grep -q '^FLAT FAIL' "$log" || echo "FLAT FAIL $mode $corner: the session ended with status $status (see $log)"
    fi
  done
done

if [ $verdict -eq 0 ]; then
  echo "FLAT PASS every mode and corner ($mode_of_views parasitics)"
else
  echo "FLAT FAIL see the lines above ($mode_of_views parasitics)"
fi
exit $verdict
