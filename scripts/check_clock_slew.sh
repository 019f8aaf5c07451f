#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

stop() {
  echo "SLEW FAIL $*"
  exit 1
}

odb=""
spef_dir=""
sdc_func=""
sdc_shift=""
views=""
out=""
threads=4
declare -A bound=([slow]=0.165 [typ]=0.150 [fast]=0.165)
usage="usage: $0 --odb FILE --spef-dir DIR --sdc-func FILE --sdc-shift FILE --out DIR [--views DIR]
       [--bound-slow NS] [--bound-typ NS] [--bound-fast NS] [--threads N]"

# ARGUMENTS
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || stop "$1 takes a value; $usage"
  case $1 in
    --odb) odb=$2 ;;
    --spef-dir) spef_dir=$2 ;;
    --sdc-func) sdc_func=$2 ;;
    --sdc-shift) sdc_shift=$2 ;;
    --views) views=$2 ;;
    --out) out=$2 ;;
    --bound-slow) bound[slow]=$2 ;;
    --bound-typ) bound[typ]=$2 ;;
    --bound-fast) bound[fast]=$2 ;;
    --threads) threads=$2 ;;
    *) stop "unknown argument $1; $usage" ;;
  esac
  shift 2
done
for name in odb spef_dir sdc_func sdc_shift out; do
  [ -n "${!name}" ] || stop "--${name/_/-} is missing; $usage"
done
for corner in slow typ fast; do
  [[ ${bound[$corner]} =~ ^[0-9]*\.?[0-9]+$ ]] || stop "--bound-$corner ${bound[$corner]} is no slew in ns"
done
[[ $threads =~ ^[1-9][0-9]*$ ]] || stop "--threads $threads is no thread count"

# INPUTS
command -v openroad >/dev/null || stop "openroad not found"
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
[ -s "$odb" ] || stop "no database $odb"
declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for corner in slow typ fast; do
  [ -s "$spef_dir/${corner_name[$corner]}.spef" ] || stop "no SPEF $spef_dir/${corner_name[$corner]}.spef"
done
declare -A sdc=([func]=$sdc_func [shift]=$sdc_shift)
for mode in func shift; do
  [ -s "${sdc[$mode]}" ] || stop "no $mode SDC ${sdc[$mode]}"
done
[ -z "$views" ] || [ -d "$views" ] || stop "no views folder $views"
mkdir -p "$out" || stop "cannot write $out"
rm -f "$out"/{func,shift}_{slow,typ,fast}.{log,txt}

# The sessions run from the repository's root, as sign-off reads the SDCs
# there.
odb=$(realpath -s "$odb")
spef_dir=$(realpath -s "$spef_dir")
sdc[func]=$(realpath -s "$sdc_func")
sdc[shift]=$(realpath -s "$sdc_shift")
[ -z "$views" ] || views=$(realpath -s "$views")
out=$(realpath -s "$out")
cd "$root"

# SESSIONS
# One session for each mode and corner, each with the extraction of its
# corner. The session's own lines all begin with SLEW, so any other line in
# the log is a message of the tool that this check has not judged, and fails.
verdict=0
for mode in func shift; do
  for corner in slow typ fast; do
    label="$mode $corner"
    log=$out/${mode}_$corner.log
    table=$out/${mode}_$corner.txt
    start=$SECONDS
    status=0
    SLEW_ODB=$odb SLEW_SPEF=$spef_dir/${corner_name[$corner]}.spef SLEW_SDC=${sdc[$mode]} SLEW_VIEWS=$views \
    SLEW_MODE=$mode SLEW_CORNER=$corner SLEW_BOUND=${bound[$corner]} SLEW_TABLE=$table \
      timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit scripts/check_clock_slew.tcl \
      > "$log" 2>&1 || status=$?
    seconds=$((SECONDS - start))

    failed=0
    unparsed=$(grep -v -E "^SLEW (parasitics|pins|worst|PASS|FAIL) $label: |^SLEW DONE $label\$" "$log" || true)
    if [ -n "$unparsed" ]; then
      failed=1
      echo "SLEW FAIL $label: $(wc -l <<< "$unparsed") unparsed lines in $log, the first: $(head -1 <<< "$unparsed")"
    fi
    grep '^SLEW' "$log" | grep -v '^SLEW DONE' || true

    # The session exits with 1 after a FAIL line of its own; any other ending
    # is a crash.
    judged=0
    grep -q "^SLEW FAIL $label: " "$log" && judged=1
    done_line=0
    grep -q "^SLEW DONE $label\$" "$log" && done_line=1
    if [ $status -eq 124 ]; then
      failed=1
      echo "SLEW FAIL $label: the session timed out after $seconds s (see $log)"
    elif [ $status -ne 0 ] && { [ $status -ne 1 ] || [ $judged -eq 0 ]; }; then
      failed=1
      echo "SLEW FAIL $label: the session ended with status $status (see $log)"
      tail -3 "$log"
    elif [ $judged -eq 1 ]; then
      failed=1
    elif [ $done_line -eq 0 ]; then
      failed=1
      echo "SLEW FAIL $label: the session ended before its last step (see $log)"
    fi

    # The table must hold every pin that the session reported, each judged
    # against the bound.
    if [ $done_line -eq 1 ]; then
      reported=$(sed -n -E "s/^SLEW pins $label: ([0-9]+) read, .*/\1/p" "$log")
      counted=$(awk -v bound="${bound[$corner]}" '
        /^#/ || $1 == "pin" { next }
        NF != 8 || ($8 != "met" && $8 != "over") || (($7 > bound) != ($8 == "over")) { bad++; next }
        { rows++ }
        END { print bad ? "unread" : rows + 0 }' "$table")
      if [ -z "$reported" ] || [ "$counted" != "$reported" ]; then
        failed=1
        echo "SLEW FAIL $label: $table holds ${counted:-no} judged rows for ${reported:-no} pins reported"
      fi
    fi
    [ $failed -eq 0 ] || verdict=1
    if [ -s "$table" ]; then
      echo "SLEW $label: $seconds s, table $table"
    else
      echo "SLEW $label: $seconds s, no table"
    fi
  done
done

if [ $verdict -eq 0 ]; then
  echo "SLEW PASS every corner and mode of $odb (bounds slow ${bound[slow]}, typ ${bound[typ]}, fast ${bound[fast]} ns)"
else
  echo "SLEW FAIL see the lines above ($odb)"
fi
exit $verdict
