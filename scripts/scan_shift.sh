#!/bin/bash
# Usage: scripts/scan_shift.sh PARTITION_DB TOP_DB
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_DIR:-build/checks/scan}
verdict=0

fail() {
  echo "SCAN FAIL $*"
  verdict=1
}

stop() {
  echo "SCAN FAIL $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || stop "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"

partition_db=${1:-}
top_db=${2:-}
[ -f "$partition_db" ] || stop "no partition database '$partition_db'"
[ -f "$top_db" ] || [ "${SCAN_LEVELS:-}" = ppm_channel ] || stop "no top database '$top_db'"
mkdir -p "$out/ppm_channel" "$out/cygnus_ppm" || stop "cannot write $out"
rm -f "$out"/ppm_channel/* "$out"/cygnus_ppm/*

# CELL MODELS
# In a zero-delay simulation a flop behind more clock buffers or a clock gate
# than its neighbour can see its edge a few delta cycles late and take the bit
# that the neighbour has just shifted. The kit's flop models therefore get
# 100 ps on Q here, in a copy under the build folder.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
awk '
  /^module / { inside = 1; text = ""; flop = 0 }
  !inside { print; next }
  { text = text $0 "\n" }
  /ihp_dff/ { flop = 1 }
  /^endmodule/ {
    if (flop) { gsub(/buf \(Q, /, "buf #0.1 (Q, ", text); gsub(/buf \(Q_N, /, "buf #0.1 (Q_N, ", text) }
    printf "%s", text
    inside = 0
  }
' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_q_delay.v")
[ "$delayed" -gt 0 ] || stop "no flop model was given a Q delay"
models=("$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_q_delay.v"
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Chain lengths of a level as plusargs, and as {chain {length inversions}}.
plusargs() {
  awk '$1 == "chain" { printf "+length%d=%d +invert%d=%d ", $2, $3, $2, $4 }' "$1/chains.txt"
}
block_chains() {
  awk '$1 == "chain" { printf "%d {%d %d} ", $2, $3, $4 }' "$1/chains.txt"
}

# Trace a level's chains and write its netlist.
trace() {
  local level=$1 db=$2
  echo "SCAN $level: $db"
  SCAN_DB=$db SCAN_OUT=$out/$level SCAN_BLOCK_CHAINS=${3:-} \
    timeout 1200 openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl \
    > "$out/$level/trace.log" 2>&1
  local status=$?
  grep -E '^(Chain|Flops|SCAN TRACE)' "$out/$level/trace.log"
  [ $status -eq 0 ] && grep -q '^chain ' "$out/$level/chains.txt" || return 1
  local scan_flops unchained plain
  scan_flops=$(awk '$1 == "scan_flops" { print $2 }' "$out/$level/chains.txt")
  unchained=$(awk '$1 == "unchained" { print $2 }' "$out/$level/chains.txt")
  plain=$(awk '$1 == "plain_flops" { print $2 }' "$out/$level/chains.txt")
  [[ "$scan_flops $unchained $plain" =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]] || {
    echo "SCAN FAIL $level: the flop counts in $out/$level/chains.txt cannot be read"
    return 1
  }
  if [ "$scan_flops" -gt 0 ] && [ "$unchained" -eq 0 ] && [ "$plain" -eq 0 ]; then
    echo "SCAN PASS $level flops: $scan_flops scan flops, all on a chain"
  else
    fail "$level flops: $unchained scan flops on no chain, $plain flops without scan ($(grep -E '^(unchained|plain_flops)' "$out/$level/chains.txt" | tr '\n' ' '))"
  fi

  # The longest chain sets the shift time, so the chains of one clock may
  # differ by at most 2% of the longest.
  local clock count shortest longest clocks=0
  while read -r clock count shortest longest; do
    clocks=$((clocks + 1))
    local line="$level balance on $clock: $count chains of $shortest to $longest flops"
    if [ "$clock" != none ] && [ $((50 * (longest - shortest))) -le "$longest" ]; then
      echo "SCAN PASS $line"
    else
      fail "$line"
    fi
  done < <(awk '$1 == "clock" {
      count[$3]++
      if (!($3 in longest) || $4 > longest[$3]) longest[$3] = $4
      if (!($3 in shortest) || $4 < shortest[$3]) shortest[$3] = $4
    }
    END { for (clock in count) print clock, count[clock], shortest[clock], longest[clock] }' "$out/$level/chains.txt")
  [ $clocks -gt 0 ] || fail "$level balance: no chain has a clock in $out/$level/chains.txt"
}

# Compile and shift one level, then judge each chain.
shift_level() {
  local level=$1 top=$2
  shift 2
  timeout 1200 iverilog -g2012 -DFUNCTIONAL -o "$out/$level/shift.vvp" -s scan_shift_tb -P scan_shift_tb.TOP=$top \
    tb/scan_shift_tb.sv "$@" "${models[@]}" > "$out/$level/compile.log" 2>&1 \
    || { tail -20 "$out/$level/compile.log"; return 1; }
  timeout 3600 vvp -n "$out/$level/shift.vvp" $(plusargs "$out/$level") > "$out/$level/shift.log" 2>&1 \
    || { tail -20 "$out/$level/shift.log"; return 1; }
  grep -q '^SCAN DONE' "$out/$level/shift.log" || { tail -20 "$out/$level/shift.log"; return 1; }

  # One line for each traced chain, in the bench's exact format.
  local expected judged=0
  expected=$(grep -c '^chain ' "$out/$level/chains.txt")
  while read -r line; do
    if [[ ! "$line" =~ ^SCAN\ CHAIN\ ([0-9]+)\ length\ ([0-9]+)\ measured\ (-?[0-9]+)\ checked\ ([0-9]+)\ mismatches\ ([0-9]+)\ unknown\ ([0-9]+)$ ]]; then
      fail "$level: unparsed line in $out/$level/shift.log: $line"
      continue
    fi
    local chain=${BASH_REMATCH[1]} length=${BASH_REMATCH[2]} measured=${BASH_REMATCH[3]}
    local checked=${BASH_REMATCH[4]} mismatches=${BASH_REMATCH[5]} unknown=${BASH_REMATCH[6]}
    judged=$((judged + 1))
    local text="$level chain $chain: length $length, pattern out after $measured cycles, $checked bits checked, $mismatches wrong, $unknown unknown"
    if [ "$measured" = "$length" ] && [ "$checked" -gt 0 ] && [ "$mismatches" = 0 ] && [ "$unknown" = 0 ]; then
      echo "SCAN PASS $text"
    else
      fail "$text"
    fi
  done < <(grep '^SCAN CHAIN' "$out/$level/shift.log")
  [ "$judged" -eq "$expected" ] || fail "$level: $judged chains judged in the simulation, $expected traced"
}

# PARTITION
trace ppm_channel "$partition_db" || stop "ppm_channel chains could not be traced (see $out/ppm_channel/trace.log)"
started=$SECONDS
shift_level ppm_channel 0 "$out/ppm_channel/netlist.v" \
  || stop "ppm_channel shift simulation did not run (see $out/ppm_channel)"
echo "SCAN ppm_channel simulated in $((SECONDS - started)) s"

# TOP
# Chains 0 to 3 pass through the partitions, which are simulated as their own
# netlist inside the top's. SCAN_LEVELS=ppm_channel stops after the partition.
if [ "${SCAN_LEVELS:-ppm_channel cygnus_ppm}" = ppm_channel ]; then
  echo "SCAN cygnus_ppm not run (SCAN_LEVELS=ppm_channel)"
  exit $verdict
fi
trace cygnus_ppm "$top_db" "$(block_chains "$out/ppm_channel")" \
  || stop "cygnus_ppm chains could not be traced (see $out/cygnus_ppm/trace.log)"
started=$SECONDS
shift_level cygnus_ppm 1 "$out/cygnus_ppm/netlist.v" "$out/ppm_channel/netlist.v" \
  || stop "cygnus_ppm shift simulation did not run (see $out/cygnus_ppm)"
echo "SCAN cygnus_ppm simulated in $((SECONDS - started)) s"

if [ $verdict -eq 0 ]; then
  echo "SCAN PASS every chain of both levels"
else
  echo "SCAN FAIL see the lines above"
fi
exit $verdict
