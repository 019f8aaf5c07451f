#!/bin/bash
# Usage: scripts/flat_timing.sh [--signoff DIR] [--partition NAME] [--top NAME] [--func-sdc FILE] [--shift-sdc FILE] [--out DIR] [--excerpts DIR]
#        scripts/flat_timing.sh --estimate PARTITION_DB TOP_DB [--out DIR] [--excerpts DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

signoff_dir=build/signoff
partition_name=ppm_channel
top_name=cygnus_ppm
func_sdc=constraints/cygnus_ppm_func.sdc
shift_sdc=constraints/cygnus_ppm_shift.sdc
out=build/checks/flat
excerpts=""
estimate=0

stop() {
  echo "FLAT FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --signoff) signoff_dir=${2:?}; shift 2 ;;
    --partition) partition_name=${2:?}; shift 2 ;;
    --top) top_name=${2:?}; shift 2 ;;
    --func-sdc) func_sdc=${2:?}; shift 2 ;;
    --shift-sdc) shift_sdc=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --excerpts) excerpts=${2:?}; shift 2 ;;
    --estimate) estimate=1; partition_db=${2:-}; top_db=${3:-}; shift 3 || stop "--estimate takes two databases" ;;
    *) stop "unknown argument $1" ;;
  esac
done
excerpts=${excerpts:-$out/excerpts}
mkdir -p "$out" "$excerpts" || stop "cannot write $out or $excerpts"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*.rpt.paths "$out"/*.budget "$excerpts"/*.txt

for tool in sta openroad; do
  command -v $tool >/dev/null || stop "$tool not found"
done

declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

# VIEWS
# Sign-off's netlists of the final databases and the SPEF that it extracted
# from them at each corner. A missing view fails the check. Wires estimated
# from placement are used only when asked for with --estimate. --top names
# the top's sign-off run, so that an ECO of the top is timed over the same
# partition run, and --partition with --top name a speed grade's runs. The
# modules are still ppm_channel and cygnus_ppm.
declare -A run_name=([ppm_channel]=$partition_name [cygnus_ppm]=$top_name)
if [ $estimate -eq 0 ]; then
  for level in ppm_channel cygnus_ppm; do
    run_dir=$signoff_dir/${run_name[$level]}
    [ -s "$run_dir/layout/final.v" ] || stop "no sign-off netlist $run_dir/layout/final.v"
    for corner in slow fast; do
      spef=$run_dir/parasitics/${corner_name[$corner]}.spef
      [ -s "$spef" ] || stop "no sign-off SPEF $spef"
      grep -m1 -q "^\*DESIGN \"$level\"" "$spef" || stop "$spef is not an extraction of $level"
    done
  done
  partition_netlist=$signoff_dir/$partition_name/layout/final.v
  top_netlist=$signoff_dir/$top_name/layout/final.v
  tree=1
  parasitics="extracted by sign-off in $signoff_dir"
  kind=extracted
else
  [ -f "$partition_db" ] || stop "no partition database $partition_db"
  [ -f "$top_db" ] || stop "no top database $top_db"
  abstract=$(dirname "$partition_db")/abstract/ppm_channel_slow.lib
  [ -f "$abstract" ] || stop "no partition timing view $abstract"
  mkdir -p "$out/views"
  rm -f "$out"/views/*
  for level in ppm_channel cygnus_ppm; do
    db=$partition_db
    [ $level = cygnus_ppm ] && db=$top_db
    FLAT_LEVEL=$level FLAT_OUT=$out/views FLAT_DB=$db FLAT_ABSTRACT=$abstract \
      timeout 1200 openroad -no_init -no_splash -threads 4 -exit scripts/flat_timing_views.tcl \
      > "$out/views/$level.log" 2>&1 || stop "views of $level could not be written (see $out/views/$level.log)"
    [ -s "$out/views/$level.v" ] && [ -s "$out/views/$level.spef" ] || stop "views of $level are missing in $out/views"
  done
  partition_netlist=$out/views/ppm_channel.v
  top_netlist=$out/views/cygnus_ppm.v
  # A tree exists from the clock tree stage on, at both levels.
  tree=1
  for db in "$partition_db" "$top_db"; do
    case $(basename "$db") in 2_*|3_*|4_*|5_*|6_*) tree=0 ;; esac
  done
  parasitics="ESTIMATED from placement of $partition_db and $top_db, not extracted"
  kind=ESTIMATED
fi
echo "FLAT views: partition $partition_netlist, top $top_netlist, parasitics $parasitics" | tee "$excerpts/summary.txt"

# TIMING
# One session for each mode and corner. Setup is judged at the slow corner,
# hold at both.
verdict=0
for mode in func shift; do
  for corner in slow fast; do
    if [ $estimate -eq 0 ]; then
      partition_spef=$signoff_dir/$partition_name/parasitics/${corner_name[$corner]}.spef
      top_spef=$signoff_dir/$top_name/parasitics/${corner_name[$corner]}.spef
    else
      partition_spef=$out/views/ppm_channel.spef
      top_spef=$out/views/cygnus_ppm.spef
    fi
    checks="setup hold"
    [ $corner = fast ] && checks=hold
    log=$out/${mode}_$corner.log
    sdc=$shift_sdc
    [ $mode = func ] && sdc=$func_sdc
    [ -s "$sdc" ] || stop "no SDC $sdc"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CHECKS=$checks FLAT_PARASITICS="$parasitics" FLAT_TREE=$tree \
    FLAT_PARTITION_NETLIST=$partition_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_PARTITION_SPEF=$partition_spef FLAT_TOP_SPEF=$top_spef \
    FLAT_SDC=$sdc FLAT_REPORT=$out/${mode}_$corner.rpt \
    FLAT_BUDGET=$out/${mode}_$corner.budget FLAT_EXCERPTS=$excerpts \
      timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^FLAT' "$log"
    if [ $status -ne 0 ]; then
      verdict=1
      if ! grep -q '^FLAT FAIL' "$log"; then
        echo "FLAT FAIL $mode $corner: the session ended with status $status (see $log)"
        tail -5 "$log"
      fi
    elif ! grep -q "^FLAT DONE $mode $corner" "$log"; then
      verdict=1
      echo "FLAT FAIL $mode $corner: the session ended before its last step (see $log)"
    fi
  done
done

# BUDGET TABLES
# The rows of the slow and fast sessions of a mode side by side, one row a
# pin of every instance.
for mode in func shift; do
  slow=$out/${mode}_slow.budget
  fast=$out/${mode}_fast.budget
  if [ ! -s "$slow" ] || [ ! -s "$fast" ]; then
    verdict=1
    echo "FLAT FAIL budget table $mode: a session wrote no budget rows"
    continue
  fi
  awk -v mode=$mode -v kind=$kind '
    FNR == 1 { file++ }
    $1 == "period" { period = $2; next }
    file == 1 { order[++count] = $1; slow[$1] = $0; next }
    { fast[$1] = $0 }
    END {
      printf "Partition budgets in %s mode, %s parasitics. Setup at slow_1p08V_125C in %% of the %.3f ns period, hold in ns,\n", mode, kind, period
      printf "both from the mean clock arrival at the instance'"'"'s flops. Inputs arrive by 45%% and outputs by 35%%; at hold, nothing\n"
      printf "arrives before 0 and nothing is needed after it.\n\n"
      printf "%-28s %-6s %9s %9s %10s %10s %10s %10s  %s\n", "pin", "dir", "arrival%", "needed%", "early slow", "hold slow", "early fast", "hold fast", "result"
      for (i = 1; i <= count; i++) {
        pin = order[i]
        split(slow[pin], s, " ")
        if (!(pin in fast)) { printf "%-28s missing in the fast session\n", pin; bad++; continue }
        split(fast[pin], f, " ")
        result = (s[7] == "met" && f[7] == "met") ? "met" : (s[7] == "met" ? f[7] : s[7])
        if (result != "met" && result != "constant" && result != "unread") bad++
        printf "%-28s %-6s %9s %9s %10s %10s %10s %10s  %s\n", pin, s[2], s[3], s[4], s[5], s[6], f[5], f[6], result
      }
      printf "\n%d pins, %d missed\n", count, bad
    }' "$slow" "$fast" > "$excerpts/budget_$mode.txt" || { verdict=1; echo "FLAT FAIL budget table $mode could not be written"; }
done

grep -h '^FLAT' "$out"/*.log >> "$excerpts/summary.txt"
if [ $verdict -eq 0 ]; then
  echo "FLAT PASS every mode and corner ($kind parasitics)" | tee -a "$excerpts/summary.txt"
else
  echo "FLAT FAIL see the lines above ($kind parasitics)" | tee -a "$excerpts/summary.txt"
fi
[ $estimate -eq 0 ] || echo "FLAT note: an estimate run is no sign-off of flat timing" | tee -a "$excerpts/summary.txt"
exit $verdict
